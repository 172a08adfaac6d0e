#!/usr/bin/env python3
"""Coarse obstructions for a block's abstract LEF, rewritten in place."""

import argparse
import re

RECT = re.compile(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--margin", type=float, default=1.0, help="um kept as drawn along each edge")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5"])
    args = parser.parse_args()

    with open(args.lef) as file:
        lines = file.read().split("\n")

    # pins and obstructions as read
    inner = None
    pin_rects = {}
    last_pin_rect = {}
    obstructions = []
    obstruction_start = obstruction_end = None
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
            inner = (args.margin, args.margin, width - args.margin, height - args.margin)
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            obstruction_start = number
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                raise SystemExit(f"abstract_lef: unread line {number + 1}: {line}")
            rect = tuple(float(value) for value in match.groups())
            if obstruction_start is None and pin is not None:
                pin_rects.setdefault(layer, []).append([pin, rect])
                last_pin_rect[(pin, layer)] = number
            elif obstruction_start is not None and obstruction_end is None:
                obstructions.append([number, layer, rect])
        elif words[0] == "POLYGON" and obstruction_start is not None and layer in args.layers:
            raise SystemExit(f"abstract_lef: polygon on {layer} at line {number + 1}")
        elif words[0] == "END" and len(words) == 1 and obstruction_start is not None and obstruction_end is None:
            obstruction_end = number
    if inner is None or obstruction_start is None or obstruction_end is None:
        raise SystemExit("abstract_lef: no SIZE or OBS section")

    # Inside the margin the block is blocked whole on these layers.
    dropped = set()
    for number, layer, rect in obstructions:
        if layer in args.layers and inside(rect, inner):
            dropped.add(number)

    # A shape touching a pin on its layer carries the pin's net, and so does
    # one touching such a shape. Left as obstructions, they made the top's
    # wire that ends on the pin an end of line facing another net.
    moved = {}
    owner = {}
    for layer, rects in pin_rects.items():
        if layer not in args.layers:
            continue
        known = [list(entry) for entry in rects]
        candidates = [(number, rect) for number, obstruction_layer, rect in obstructions
                      if obstruction_layer == layer and number not in dropped]
        changed = True
        while changed:
            changed = False
            for number, rect in candidates:
                if number in owner:
                    continue
                for pin, pin_rect in known:
                    if touches(rect, pin_rect):
                        owner[number] = pin
                        moved.setdefault((pin, layer), []).append(rect)
                        known.append([pin, rect])
                        changed = True
                        break

    joined_after = {}
    for (pin, pin_layer), last in last_pin_rect.items():
        joined_after.setdefault(last, []).extend(moved.get((pin, pin_layer), []))

    output = []
    covered = set()
    layer = None
    for number, line in enumerate(lines):
        if number == obstruction_end:
            for missing in args.layers:
                if missing not in covered:
                    output.extend([f"    LAYER {missing} ;", "     RECT  %g %g %g %g ;" % inner])
        if number in dropped or number in owner:
            continue
        output.append(line)
        words = line.split()
        if obstruction_start < number < obstruction_end and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in args.layers and layer not in covered:
                output.append("     RECT  %g %g %g %g ;" % inner)
                covered.add(layer)
        for rect in joined_after.get(number, []):
            output.append("        RECT  %g %g %g %g ;" % rect)

    with open(args.lef, "w") as file:
        file.write("\n".join(output))
    print(f"abstract_lef: {len(dropped)} obstructions inside the margin replaced by one per layer, "
          f"{len(owner)} joined to their pins")


if __name__ == "__main__":
    main()
