#!/usr/bin/env python3
"""Band sources' long routed wires in the spine across a stretch of the top, split by whether they lie in their own guides."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--guides", required=True, help="guides that the detailed route was given")
parser.add_argument("--nets", required=True, help="net, source and part of the plan, as the route stage writes them")
parser.add_argument("--from-x", type=float, default=125.0)
parser.add_argument("--to-x", type=float, default=145.0)
arguments = parser.parse_args()

# as in runs/020/routed_wires.py, in database units
GCELL = 570
SPINE = (65340, 90180)
LONG = 20000

part_of = {}
for line in open(arguments.nets):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit(f"{arguments.nets}: unread line {line!r}")
    part_of[fields[0]] = fields[2]
if not part_of:
    sys.exit(f"{arguments.nets}: no row-bus nets")

guides = {}
net = None
for line in open(arguments.guides):
    words = line.split()
    if len(words) == 1 and words[0] not in ("(", ")"):
        net = words[0].replace("\\", "")
        guides[net] = []
    elif len(words) == 5:
        guides[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    elif words not in (["("], [")"]):
        sys.exit(f"{arguments.guides}: unread line {line!r}")
if not guides:
    sys.exit(f"{arguments.guides}: no guides")

low = int(arguments.from_x * 1000) // GCELL
high = int(arguments.to_x * 1000) // GCELL
lines = [column * GCELL + GCELL // 2 for column in range(low, high)]

segment = re.compile(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)")
counts = collections.Counter()
nets_read = 0


def count(net, wires):
    xs = [x for x1, x2, _, _ in wires for x in (x1, x2)]
    if not xs or max(xs) - min(xs) <= LONG or part_of.get(net, "spine") == "spine":
        return
    if net not in guides:
        sys.exit(f"{net}: no guide")
    for x1, x2, y, layer in wires:
        if layer not in ("M2", "M4", "M6") or not SPINE[0] <= y < SPINE[1]:
            continue
        crossed = sum(1 for x in lines if x1 <= x < x2)
        if not crossed:
            continue
        # a wire lies in its guides when one box, on any layer and widened
        # by a gcell, holds the whole of it
        inside = any(gx1 - GCELL <= x1 and x2 <= gx2 + GCELL and gy1 - GCELL <= y <= gy2 + GCELL
                     for gx1, gy1, gx2, gy2, _ in guides[net])
        counts["in its guides" if inside else "off its guides"] += crossed


with open(arguments.def_file) as design:
    inside_nets = False
    net = None
    wires = []
    for line in design:
        if line.startswith("NETS "):
            inside_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1].replace("\\", "")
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

print(f"band sources' long wires in the spine across x = {arguments.from_x} to {arguments.to_x} um, mean over {len(lines)} lines")
for kind in ("in its guides", "off its guides"):
    print(f"{kind:16s} {counts[kind] / len(lines):6.1f}")
