#!/usr/bin/env python3
"""Long east-west wires of a routed DEF across a stretch of the top, by region and by row-bus source."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="net, source and part of the plan, as the route stage writes them")
parser.add_argument("--from-x", type=float, default=125.0)
parser.add_argument("--to-x", type=float, default=145.0)
arguments = parser.parse_args()

# regions of the top and the gcell pitch of the global route, in database units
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

# one line across the stretch in every gcell column, as the guide count
low = int(arguments.from_x * 1000) // GCELL
high = int(arguments.to_x * 1000) // GCELL
lines = [column * GCELL + GCELL // 2 for column in range(low, high)]

segment = re.compile(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)")
counts = collections.Counter()
nets_read = 0


def place_of(y):
    return next((name for name, (bottom, top) in REGIONS.items() if bottom <= y < top), "elsewhere")


def count(net, wires):
    xs = [x for x1, x2, _, _ in wires for x in (x1, x2)]
    if not xs or max(xs) - min(xs) <= LONG:
        return
    owner = source_of.get(net.replace("\\", ""), source_of.get(net, "other"))
    for x1, x2, y, layer in wires:
        if layer not in ("M2", "M4", "M6"):
            continue
        crossed = sum(1 for x in lines if x1 <= x < x2)
        if crossed:
            counts[(place_of(y), owner)] += crossed


with open(arguments.def_file) as design:
    inside = False
    net = None
    wires = []
    for line in design:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            wires = []
        for match in segment.finditer(stripped):
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if y1 == y2 and x1 != x2:
                wires.append((min(x1, x2), max(x1, x2), y1, layer))
        if stripped.endswith(";") and net is not None:
            count(net, wires)
            nets_read += 1
            net = None
if not nets_read:
    sys.exit(f"{arguments.def_file}: no routed nets")

owners = sorted({owner for _, owner in counts}, key=lambda name: (name == "other", name))
places = ["upper band", "spine", "lower band", "elsewhere"]
print(f"routed wires of nets longer than 20 um across x = {arguments.from_x} to {arguments.to_x} um, mean over {len(lines)} lines")
print(f"{'source':8s}" + "".join(f"{place:>12s}" for place in places))
for owner in owners:
    print(f"{owner:8s}" + "".join(f"{counts[(place, owner)] / len(lines):12.1f}" for place in places))
print(f"{'all':8s}" + "".join(f"{sum(v for (p, _), v in counts.items() if p == place) / len(lines):12.1f}" for place in places))
