#!/usr/bin/env python3
"""Routing guides of the band sources' row-bus nets, drawn from the row-bus plan.

Each planned net gets a trunk of one gcell row on M6 over its band, and from
every pin column an M7 riser or drop between the pin and the trunk, as the
global router would draw them. Trunk rows are chosen net by net, longest
first, where the band's M6 is least used, counting the other nets' guides.
"""
import argparse
import collections
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# gcells by which a riser or drop in the spine may leave its pin's column
SHIFT = 3

parser = argparse.ArgumentParser()
parser.add_argument("--guides", required=True, help="guides of the global route")
parser.add_argument("--pins", required=True, help="net, part, pin x and y in database units and pin layer")
parser.add_argument("--straps", required=True, help="x1 y1 x2 y2 of each supply shape on M7")
parser.add_argument("--bands", required=True, help="upper and lower band, bottom and top in database units")
parser.add_argument("--gcell", type=int, required=True, help="gcell size in database units")
parser.add_argument("--tracks", required=True, help="origin and pitch of the tracks of M5, M6 and M7, as 'M5 ORIGIN PITCH ...'")
parser.add_argument("--long", type=int, default=20000, help="least east-west pin span of a planned net")
parser.add_argument("--spine-m6-share", type=float, required=True, help="share of the spine's M6 tracks that the global route keeps open")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
gcell = arguments.gcell

# gcell rows wholly inside each band
fields = arguments.bands.split()
if len(fields) != 6 or fields[0] != "upper" or fields[3] != "lower":
    sys.exit(f"--bands: expected 'upper BOTTOM TOP lower BOTTOM TOP', got {arguments.bands!r}")
bands = {}
for part, bottom, top in ((fields[0], fields[1], fields[2]), (fields[3], fields[4], fields[5])):
    bands[part] = ((int(bottom) + gcell - 1) // gcell, int(top) // gcell)
    if bands[part][1] <= bands[part][0]:
        sys.exit(f"--bands: the {part} band holds no whole gcell row")

# pins of the band sources' nets
pins = collections.defaultdict(list)
part_of = {}
for line in open(arguments.pins):
    words = line.split()
    if len(words) != 5 or words[1] not in bands or words[4] not in LAYERS:
        sys.exit(f"{arguments.pins}: unread line {line!r}")
    net, part, x, y, layer = words
    pins[net].append((int(x) // gcell, int(y) // gcell, layer))
    part_of[net] = part
if not pins:
    sys.exit(f"{arguments.pins}: no pins")
planned = {net for net, net_pins in pins.items()
           if (max(p[0] for p in net_pins) - min(p[0] for p in net_pins)) * gcell > arguments.long}

# guides of the global route
guides = {}
order = []
net = None
with open(arguments.guides) as guide_file:
    for line in guide_file:
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in ("(", ")"):
            net = words[0]
        elif words == ["("]:
            shapes = []
        elif words == [")"]:
            guides[net] = shapes
            order.append(net)
        elif len(words) == 5 and words[4] in LAYERS:
            shapes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
        else:
            sys.exit(f"{arguments.guides}: unread line {line!r}")
if not guides:
    sys.exit(f"{arguments.guides}: no nets")
missing = [net for net in planned if net not in guides and net.replace("[", "\\[").replace("]", "\\]") not in guides]
if missing:
    sys.exit(f"{len(missing)} planned nets have no guide in {arguments.guides}, such as {missing[0]}")

# use of M6 (east-west) and M7 (north-south) by the nets that keep their guides
columns = max(shape[2] for shapes in guides.values() for shape in shapes) // gcell + 1
rows = max(shape[3] for shapes in guides.values() for shape in shapes) // gcell + 1
use = {layer: numpy.zeros((rows, columns)) for layer in ("M5", "M6", "M7")}
for net, shapes in guides.items():
    if net.replace("\\", "") in planned:
        continue
    for x1, y1, x2, y2, layer in shapes:
        if layer == "M6" and x2 - x1 > gcell:
            use["M6"][y1 // gcell, x1 // gcell:x2 // gcell] += 1
        elif layer in ("M5", "M7") and y2 - y1 > gcell:
            use[layer][y1 // gcell:y2 // gcell, x1 // gcell] += 1

# tracks of each gcell, less those that the M7 straps cover
words = arguments.tracks.split()
if len(words) != 9 or words[0::3] != ["M5", "M6", "M7"]:
    sys.exit(f"--tracks: expected 'M5 ORIGIN PITCH M6 ORIGIN PITCH M7 ORIGIN PITCH', got {arguments.tracks!r}")
PITCH = {layer: int(pitch) for layer, pitch in zip(words[0::3], words[2::3])}
ORIGIN = {layer: int(origin) for layer, origin in zip(words[0::3], words[1::3])}


def tracks(layer, index):
    """Tracks of a layer within gcell row or column index."""
    start = max(index * gcell - ORIGIN[layer] + PITCH[layer] - 1, 0) // PITCH[layer]
    end = max((index + 1) * gcell - ORIGIN[layer] + PITCH[layer] - 1, 0) // PITCH[layer]
    return end - start


capacity = {
    "M5": numpy.tile(numpy.array([tracks("M5", c) for c in range(columns)], dtype=float), (rows, 1)),
    "M6": numpy.tile(numpy.array([[tracks("M6", r)] for r in range(rows)], dtype=float), (1, columns)),
    "M7": numpy.tile(numpy.array([tracks("M7", c) for c in range(columns)], dtype=float), (rows, 1)),
}
straps = 0
for line in open(arguments.straps):
    words = line.split()
    if len(words) != 4:
        sys.exit(f"{arguments.straps}: unread line {line!r}")
    x1, y1, x2, y2 = (int(word) for word in words)
    for column in range(x1 // gcell, min(x2 // gcell + 1, columns)):
        covered = min(x2, (column + 1) * gcell) - max(x1, column * gcell)
        capacity["M7"][y1 // gcell:y2 // gcell + 1, column] -= covered / PITCH["M7"]
    straps += 1
if not straps:
    sys.exit(f"{arguments.straps}: no M7 straps")
capacity["M7"] = numpy.maximum(capacity["M7"], 0)

# The spine lies between the bands. Over the tiles M5 is theirs, and in the
# spine the jogs get only the share of M6 that the global route leaves open.
spine = (bands["lower"][1], bands["upper"][0])
capacity["M5"][:spine[0]] = 0
capacity["M5"][spine[1]:] = 0
capacity["M6"][spine[0]:spine[1]] = numpy.floor(capacity["M6"][spine[0]:spine[1]] * arguments.spine_m6_share)


def spare(layer, column, low, high):
    """Free tracks of a column, fewest over its rows low to high."""
    return (capacity[layer][low:high + 1, column] - use[layer][low:high + 1, column]).min()


def spare_row(layer, row, first, last):
    """Free tracks of a row, fewest over its columns first to last."""
    return (capacity[layer][row, first:last + 1] - use[layer][row, first:last + 1]).min()


def draw(net):
    """Trunk row of least use over the net's span, then the pin stacks, the
    risers and drops, and the trunk. In the spine a riser or drop takes M5
    or M7 in the pin's column or one of the next few, whichever is least
    used along it, and changes to M7 at the spine's edge."""
    bottom, top = bands[part_of[net]]
    upper = part_of[net] == "upper"
    edge = spine[1] - 1 if upper else spine[0]
    net_pins = pins[net]
    first = min(p[0] for p in net_pins)
    last = max(p[0] for p in net_pins)
    free = capacity["M6"][bottom:top, first:last + 1] - use["M6"][bottom:top, first:last + 1]
    distance = numpy.arange(top - bottom) if upper else numpy.arange(top - bottom)[::-1]
    row = bottom + int(numpy.argmax(free.min(axis=1) - 0.01 * distance))
    boxes = []
    band_rows = {}
    for column, pin_row, layer in net_pins:
        for name in LAYERS[LAYERS.index(layer):]:
            boxes.append((column, pin_row, column + 1, pin_row + 1, name))
        start = pin_row
        if (pin_row < edge) if upper else (pin_row > edge):
            low, high = (pin_row, edge) if upper else (edge, pin_row)
            # A jog runs in the spine's first whole row, not in a band.
            jog = min(max(pin_row, spine[0] + 1), spine[1] - 2)
            choices = [(spare(name, shifted, low, high) - 0.1 * abs(shifted - column), shifted, name)
                       for shifted in range(max(column - SHIFT, 0), min(column + SHIFT + 1, columns))
                       for name in ("M5", "M7")
                       if shifted == column or spare_row("M6", jog, min(column, shifted), max(column, shifted)) >= 1]
            _, shifted, name = max(choices)
            if shifted != column:
                if jog != pin_row:
                    for step in ("M5", "M6", "M7"):
                        boxes.append((column, min(jog, pin_row), column + 1, max(jog, pin_row) + 1, step))
                west, east = sorted((column, shifted))
                boxes.append((west, jog, east + 1, jog + 1, "M6"))
                use["M6"][jog, west:east + 1] += 1
            boxes.append((shifted, low, shifted + 1, high + 1, name))
            use[name][low:high + 1, shifted] += 1
            if name == "M5":
                boxes.append((shifted, edge, shifted + 1, edge + 1, "M6"))
            column = shifted
            start = edge
        reach = band_rows.setdefault(column, [start, start])
        reach[0] = min(reach[0], start)
        reach[1] = max(reach[1], start)
    for column, (near, far) in band_rows.items():
        low, high = (min(near, row), max(far, row))
        boxes.append((column, low, column + 1, high + 1, "M7"))
        use["M7"][low:high + 1, column] += 1
    first = min(band_rows)
    last = max(band_rows)
    boxes.append((first, row, last + 1, row + 1, "M6"))
    use["M6"][row, first:last + 1] += 1
    return [(x1 * gcell, y1 * gcell, x2 * gcell, y2 * gcell, layer) for x1, y1, x2, y2, layer in boxes]


spans = sorted(planned, key=lambda net: (min(p[0] for p in pins[net]) - max(p[0] for p in pins[net]), net))
drawn = {net: draw(net) for net in spans}

with open(arguments.out, "w") as out:
    for net in order:
        shapes = drawn.get(net.replace("\\", ""), guides[net])
        out.write(f"{net}\n(\n")
        for shape in shapes:
            out.write("{} {} {} {} {}\n".format(*shape))
        out.write(")\n")

# gcells over capacity, within the bands and the spine
for part, (bottom, top) in bands.items():
    over = (use["M6"][bottom:top] > capacity["M6"][bottom:top]).sum()
    print(f"row-bus guides: {part} band, {over} M6 gcells over capacity, "
          f"most used {use['M6'][bottom:top].max():.0f} of {capacity['M6'][bottom:top].max():.0f} tracks")
over = (use["M5"][spine[0]:spine[1]] > capacity["M5"][spine[0]:spine[1]]).sum()
print(f"row-bus guides: spine, {over} M5 gcells over capacity")
for name, (low, high) in (("lower band", bands["lower"]), ("spine", spine), ("upper band", bands["upper"])):
    over = (use["M7"][low:high] > capacity["M7"][low:high]).sum()
    print(f"row-bus guides: {name}, {over} M7 gcells over capacity")
print(f"row-bus guides: {len(drawn)} of {len(order)} nets drawn from the plan")
