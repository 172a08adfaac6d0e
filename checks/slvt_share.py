"""Share of SLVT cells among the placed cells of each level and of the whole block."""
import argparse
import re
import sys
from pathlib import Path

# Cells are counted as in the sign-off's placement figures, so fill, decap and
# taps are left out, and so are the tile macros at the top.
LEFT_OUT = {"CORE SPACER": "fill", "CORE WELLTAP": "taps", "CORE ENDCAP": "taps"}
PLACED = {"PLACED", "FIXED", "COVER"}
SLVT = re.compile(r"_SL$")


class ShareError(Exception):
    pass


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not classes:
        raise ShareError("no cell classes in the LEF files")
    return classes


def components(path):
    """(instance, master, status) of every component of a DEF."""
    text = Path(path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ShareError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    result = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ShareError(f"{path}: cannot read component {statement.strip()[:60]!r}")
        status = "UNPLACED"
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in PLACED | {"UNPLACED"}:
                status = words[index + 1]
        result.append((words[1], words[2], status))
    if len(result) != declared:
        raise ShareError(f"{path}: {len(result)} components read, {declared} declared")
    return result


def count(path, classes, blocks):
    figures = {"slvt": 0, "cells": 0, "fill": 0, "taps": 0, "unplaced": 0, "blocks": {}}
    for _, master, status in components(path):
        if status not in PLACED:
            figures["unplaced"] += 1
            continue
        if master in blocks:
            figures["blocks"][master] = figures["blocks"].get(master, 0) + 1
            continue
        if master not in classes:
            raise ShareError(f"{path}: no LEF for {master}")
        left_out = LEFT_OUT.get(classes[master])
        if left_out:
            figures[left_out] += 1
            continue
        figures["cells"] += 1
        if SLVT.search(master):
            figures["slvt"] += 1
    if figures["cells"] == 0:
        raise ShareError(f"{path}: no placed cells")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="DESIGN=DEF",
                        help="each level's final DEF, blocks before the levels that place them")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        classes = lef_classes(args.lef)
        levels = {}
        for item in args.level:
            design, path = item.split("=", 1)
            levels[design] = count(path, classes, set(levels))
    except (OSError, ValueError, ShareError) as error:
        print(f"slvt_share: FAIL, cannot run: {error}")
        return 1

    # the whole block: each level's own cells and those of the blocks it places
    totals = {}
    for design, figures in levels.items():
        slvt, cells = figures["slvt"], figures["cells"]
        for block, copies in figures["blocks"].items():
            slvt += copies * totals[block][0]
            cells += copies * totals[block][1]
        totals[design] = (slvt, cells)

    lines = [f"{'level':<12} {'SLVT':>7} {'cells':>8} {'share':>7} {'taps':>6} {'fill':>7} {'unplaced':>8}  blocks"]
    shares = []
    for design, figures in levels.items():
        share = 100.0 * figures["slvt"] / figures["cells"]
        shares.append((share, design))
        blocks = ", ".join(f"{copies} x {block}" for block, copies in figures["blocks"].items()) or "-"
        lines.append(f"{design:<12} {figures['slvt']:>7} {figures['cells']:>8} {share:>6.2f}% "
                     f"{figures['taps']:>6} {figures['fill']:>7} {figures['unplaced']:>8}  {blocks}")
    whole_design = list(levels)[-1]
    whole_slvt, whole_cells = totals[whole_design]
    whole = 100.0 * whole_slvt / whole_cells
    shares.append((whole, f"{whole_design} with its blocks"))
    lines.append(f"{'whole block':<12} {whole_slvt:>7} {whole_cells:>8} {whole:>6.2f}%")
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")

    worst, where = max(shares)
    summary = f"worst {worst:.2f}% ({where}), whole block {whole:.2f}%, limit {args.limit:g}%"
    if worst > args.limit:
        print(f"slvt_share: FAIL, {summary}")
        return 1
    print(f"slvt_share: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
