#!/usr/bin/env python3
"""East-west use of a tile's gcell rows, from the guides of a global route."""
import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True)
parser.add_argument("--rows", type=int, default=20)
parser.add_argument("--from-x", type=float, default=20.0)
parser.add_argument("--to-x", type=float, default=70.0)
arguments = parser.parse_args()

GCELL = 570
LAYERS = ("M2", "M4", "M6")

use = collections.Counter()
guides = 0
for line in open(arguments.guides):
    words = line.split()
    if len(words) != 5:
        continue
    try:
        x1, y1, x2, y2 = (int(word) for word in words[:4])
    except ValueError:
        sys.exit(f"{arguments.guides}: unread line {line!r}")
    guides += 1
    if words[4] not in LAYERS or y2 - y1 > GCELL:
        continue
    for column in range(x1 // GCELL, (x2 - 1) // GCELL):
        edge = (column + 1) * GCELL
        if arguments.from_x * 1000 <= edge <= arguments.to_x * 1000:
            use[(words[4], y1 // GCELL)] += 1
if guides == 0:
    sys.exit(f"{arguments.guides}: no guides")

edges = sum(1 for column in range(1000)
            if arguments.from_x * 1000 <= (column + 1) * GCELL <= arguments.to_x * 1000)
print(f"mean east-west use of a gcell edge, x = {arguments.from_x:g} to {arguments.to_x:g} um")
print("row  y (um)   " + "  ".join(f"{layer:>4}" for layer in LAYERS) + "  total")
for row in range(arguments.rows):
    values = [use[(layer, row)] / edges for layer in LAYERS]
    print(f"{row:3d}  {row * GCELL / 1000:6.2f}   " + "  ".join(f"{value:4.1f}" for value in values)
          + f"  {sum(values):5.1f}")
