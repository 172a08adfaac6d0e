#!/usr/bin/env python3
"""Long east-west wires across a stretch of the top, by region and by row-bus source."""
import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True)
parser.add_argument("--nets", required=True, help="net, source and part of the plan, as the route stage writes them")
parser.add_argument("--from-x", type=float, default=125.0)
parser.add_argument("--to-x", type=float, default=145.0)
arguments = parser.parse_args()

# gcell size and regions of the top in database units
GCELL = 570
REGIONS = {"spine": (65340, 90180), "upper band": (90180, 110470), "lower band": (45050, 65340)}
LONG = 20000

source_of = {}
for line in open(arguments.nets):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit(f"{arguments.nets}: unread line {line!r}")
    source_of[fields[0]] = fields[1]
if not source_of:
    sys.exit(f"{arguments.nets}: no row-bus nets")

low = int(arguments.from_x * 1000) // GCELL
high = int(arguments.to_x * 1000) // GCELL
columns = high - low
counts = collections.Counter()
nets_read = 0


def place_of(y):
    return next((name for name, (bottom, top) in REGIONS.items() if bottom <= y < top), "elsewhere")


def count(net, shapes):
    span = max(shape[2] for shape in shapes) - min(shape[0] for shape in shapes)
    if span <= LONG:
        return
    owner = source_of.get(net.replace("\\", ""), source_of.get(net, "other"))
    for x1, y1, x2, y2, layer in shapes:
        if layer not in ("M2", "M4", "M6") or x2 - x1 <= GCELL:
            continue
        crossed = sum(1 for column in range(x1 // GCELL, x2 // GCELL - 1) if low <= column < high)
        if crossed:
            counts[(place_of((y1 + y2) // 2), owner)] += crossed


net = None
shapes = []
with open(arguments.guides) as guides:
    for line in guides:
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 5:
            shapes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif fields == ["("]:
            shapes = []
        elif fields == [")"]:
            if shapes:
                count(net, shapes)
            nets_read += 1
        elif len(fields) == 1:
            net = fields[0]
        else:
            sys.exit(f"{arguments.guides}: unread line {line!r}")
if not nets_read:
    sys.exit(f"{arguments.guides}: no nets")

owners = sorted({owner for _, owner in counts}, key=lambda name: (name == "other", name))
places = ["upper band", "spine", "lower band", "elsewhere"]
print(f"wires longer than 20 um across x = {arguments.from_x} to {arguments.to_x} um, mean over {columns} gcell columns")
print(f"{'source':8s}" + "".join(f"{place:>12s}" for place in places))
for owner in owners:
    print(f"{owner:8s}" + "".join(f"{counts[(place, owner)] / columns:12.1f}" for place in places))
print(f"{'all':8s}" + "".join(f"{sum(v for (p, _), v in counts.items() if p == place) / columns:12.1f}" for place in places))
