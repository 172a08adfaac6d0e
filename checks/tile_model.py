"""Worst slack at the tiles' pins, the top timed through the tile model against flat timing."""
import argparse
import fnmatch
import math
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
SIDES = [("setup", 0), ("hold", 1)]

# The model drives the top's net from each output as one capacitance, and
# an input or the clock pin loads the top as one. Below the load limit that
# the model gives its outputs, the top read no pin more than 0.33 ps looser
# than flat timing in run 022. More than this tolerance is a fault of the
# model.
TOLERANCE_PS = 0.5


class CheckError(Exception):
    pass


def read_groups(path, level):
    """[(group, direction, [pattern])] of one level, in the table's order."""
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("input", "output"):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        if fields[0] == level:
            groups.append((fields[1], fields[2], fields[3].split()))
    if not groups:
        raise CheckError(f"{path} has no group of {level}")
    return groups


def read_pins(path):
    """References {clock: pin} and pins {(instance, port): (direction, [setup, hold])}, in ps or None."""
    if not path.is_file():
        raise CheckError(f"no tile pin slacks in {path}")
    references, pins = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 3:
            references[fields[1]] = fields[2]
            continue
        if fields[0] != "pin" or len(fields) != 6 or fields[3] not in ("input", "output", "clock"):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        slacks = []
        for text in fields[4:]:
            try:
                slacks.append(None if text == "none" else float(text))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the slack in {line!r}") from None
            if slacks[-1] is not None and not math.isfinite(slacks[-1]):
                raise CheckError(f"{path}:{number}: cannot read the slack in {line!r}")
        key = (fields[1], fields[2])
        if key in pins:
            raise CheckError(f"{path}:{number}: {'/'.join(key)} given twice")
        pins[key] = (fields[3], slacks)
    if not pins:
        raise CheckError(f"{path} holds no pin")
    return references, pins


def group_of(port, direction, groups):
    found = [group for group, wanted, patterns in groups
             if wanted == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    if len(found) != 1:
        raise CheckError(f"tile pin {port} ({direction}) is in {len(found)} port groups")
    return found[0]


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def compare(model_path, flat_path, groups, tiles):
    """Rows (group, side, model, flat) of one mode and corner."""
    model_references, model_pins = read_pins(model_path)
    flat_references, flat_pins = read_pins(flat_path)
    if model_references != flat_references:
        raise CheckError(f"the port budgets count from other registers: model {model_references}, "
                         f"flat {flat_references}")
    if set(model_pins) != set(flat_pins):
        missing = sorted(set(model_pins) ^ set(flat_pins))[:3]
        raise CheckError(f"the two timings list other tile pins, for example {missing}")
    instances = {instance for instance, _ in model_pins}
    if len(instances) != tiles:
        raise CheckError(f"{len(instances)} tile instances, not {tiles}")

    # Clock pins are known as such to the model alone.
    slacks = {(group, side): ([], []) for group, _, _ in groups for side, _ in SIDES}
    members = {group: 0 for group, _, _ in groups}
    for key, (direction, model) in model_pins.items():
        if direction == "clock":
            continue
        flat_direction, flat = flat_pins[key]
        if flat_direction != direction:
            raise CheckError(f"{'/'.join(key)} is an {direction} of the model and an {flat_direction} in flat timing")
        group = group_of(key[1], direction, groups)
        members[group] += 1
        for side, index in SIDES:
            slacks[(group, side)][0].append(model[index])
            slacks[(group, side)][1].append(flat[index])
    empty = [group for group, count in members.items() if count == 0]
    if empty:
        raise CheckError(f"no tile pin in the port groups {', '.join(empty)}")
    return [(group, side, worst(slacks[(group, side)][0]), worst(slacks[(group, side)][1]))
            for group, _, _ in groups for side, _ in SIDES]


def text(value):
    return "no path" if value is None else f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the flat .pins and model .model files")
    parser.add_argument("--groups", default="checks/port_groups.tsv")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps by which the model may be looser")
    args = parser.parse_args()
    failures = []
    rows = []
    try:
        groups = read_groups(args.groups, "xbar_tile")
    except CheckError as error:
        print(f"tile model FAIL: {error}")
        return 1
    for mode in MODES:
        for corner in CORNERS:
            results = Path(args.results)
            try:
                found = compare(results / f"{mode}_{corner}.model", results / f"{mode}_{corner}.pins", groups, args.tiles)
            except CheckError as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            for group, side, model, flat in found:
                if model is None and flat is None:
                    verdict, difference = "", "-"
                elif model is None or flat is None:
                    verdict, difference = "FAIL", "-"
                    failures.append(f"{group} {mode} {corner} {side}: a path on one side only")
                else:
                    verdict, difference = "", f"{model - flat:+.2f}"
                    if model - flat > args.tolerance:
                        verdict = "FAIL"
                        failures.append(f"{group} {mode} {corner} {side}: the model is {model - flat:.2f} ps "
                                        f"more optimistic than flat timing")
                rows.append((group, mode, corner, side, text(model), text(flat), difference, verdict))

    header = ("group", "mode", "corner", "side", "model ps", "flat ps", "difference", "")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for failure in failures:
        print(f"tile model FAIL: {failure}")
    if failures:
        return 1
    print(f"tile model PASS: {len(rows)} rows, the model at most {args.tolerance} ps more optimistic than flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
