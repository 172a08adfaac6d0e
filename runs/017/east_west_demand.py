#!/usr/bin/env python3
"""East-west wires across a stretch of the spine, by the source that drives them."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True)
parser.add_argument("--drivers", required=True)
parser.add_argument("--from-x", type=float, default=125.0)
parser.add_argument("--to-x", type=float, default=145.0)
arguments = parser.parse_args()

GCELL = 570
SPINE = (65340, 90180)
BANDS = {"upper band": (90180, 110470), "lower band": (45050, 65340)}
LONG = 20000

driver = {}
buffered_from = {}
for line in open(arguments.drivers):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit(f"{arguments.drivers}: unread line {line!r}")
    driver[fields[0]] = fields[1]
    buffered_from[fields[0]] = fields[2]


def source(net):
    for _ in range(64):
        if not buffered_from.get(net):
            break
        net = buffered_from[net]
    name = driver.get(net, "").replace("\\", "")
    match = re.match(r"g_rep\[(\d)\]", name)
    if match:
        return f"row bus of source {match.group(1)}"
    return "other"


low = int(arguments.from_x * 1000) // GCELL
high = int(arguments.to_x * 1000) // GCELL
columns = high - low
counts = collections.Counter()
places = collections.Counter()
net = None
shapes = []
with open(arguments.guides) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5:
            shapes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif fields == [")"]:
            across = [shape for shape in shapes if shape[4] in ("M2", "M4", "M6") and shape[2] - shape[0] > GCELL]
            span = max(shape[2] for shape in shapes) - min(shape[0] for shape in shapes) if shapes else 0
            for x1, y1, x2, y2, layer in across:
                middle = (y1 + y2) // 2
                crossed = sum(1 for column in range(x1 // GCELL, x2 // GCELL - 1) if low <= column < high)
                if not crossed:
                    continue
                if SPINE[0] <= middle < SPINE[1]:
                    place = "spine"
                else:
                    place = next((name for name, (bottom, top) in BANDS.items() if bottom <= middle < top), "elsewhere")
                places[place] += crossed
                if place == "spine" and span > LONG:
                    counts[source(net)] += crossed
            shapes = []
        elif len(fields) == 1 and fields[0] != "(":
            net = fields[0]

print(f"wires across x = {arguments.from_x} to {arguments.to_x} um, mean over {columns} gcell columns")
for place in sorted(places):
    print(f"  {place:12s} {places[place] / columns:7.1f}")
print("longer than 20 um, in the spine, by source:")
for name in sorted(counts):
    print(f"  {name:22s} {counts[name] / columns:7.1f}")
print(f"  {'all':22s} {sum(counts.values()) / columns:7.1f}")
