"""Worst slack of each port group in the hand-off read-back against the sign-off's own figures."""
import argparse
import fnmatch
import json
import sys
from pathlib import Path

SIDES = {"setup": "max", "hold": "min"}

# Kinds of line in the sign-off's timing facts (sta.tsv). Only port, slack,
# worst and end are used, the rest are known and passed over, and a line of
# any other kind fails the comparison.
KNOWN_KINDS = {"sdc", "call", "pin_latency", "cell_arc", "cell", "no_view", "unannotated", "loaded", "clock",
               "derived", "origin", "sink", "register", "width", "nearest", "reference", "macro_pin", "pad",
               "diode", "warning", "included"}


class ComparisonError(Exception):
    pass


def read_groups(path):
    """{level: [(group, direction, [pattern])]} in the table's order."""
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("input", "output"):
            raise ComparisonError(f"{path}:{number}: cannot read {line!r}")
        level, group, direction, patterns = fields
        groups.setdefault(level, []).append((group, direction, patterns.split()))
    return groups


def read_handoff(paths):
    """{(level, mode, corner, group): (direction, ports, {check: ps or None})} of the read-back."""
    figures = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines:
            raise ComparisonError(f"{path} is empty")
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 8:
                raise ComparisonError(f"{path}: cannot read {line!r}")
            level, mode, corner, group, direction, ports, setup, hold = fields
            slacks = {}
            for check, text in (("setup", setup), ("hold", hold)):
                try:
                    slacks[check] = None if text == "none" else float(text)
                except ValueError:
                    raise ComparisonError(f"{path}: cannot read the {check} slack in {line!r}") from None
            key = (level, mode, corner, group)
            if key in figures:
                raise ComparisonError(f"{path}: {' '.join(key)} given twice")
            figures[key] = (direction, int(ports), slacks)
    return figures


def read_facts(path):
    """Ports, per-endpoint slacks and worst slacks from the sign-off's sta.tsv."""
    if not path.is_file():
        raise ComparisonError(f"no sign-off timing facts {path}")
    ports, slacks, worst, ended = {}, [], {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "port":
                ports[fields[1]] = (fields[2], fields[5] == "1")
            elif kind == "slack":
                side, role, at_port, value, end, start = fields[1:7]
                slacks.append((side, role, at_port == "1", float(value) * 1000.0, end, start))
            elif kind == "worst":
                worst[fields[1]] = float(fields[2]) * 1000.0
            elif kind == "end":
                ended = True
            elif kind not in KNOWN_KINDS:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise ComparisonError(f"{path}:{number}: cannot read {line[:100]!r}") from None
    if not ended:
        raise ComparisonError(f"{path} has no end line, so it may be cut short")
    if not ports or not slacks or set(worst) != {"max", "min"}:
        raise ComparisonError(f"{path} lacks ports, slacks or the worst slack of each side")

    # The per-endpoint list must hold the worst slack of each side.
    for side, value in worst.items():
        least = min(slack[3] for slack in slacks if slack[0] == side)
        if abs(least - value) > 0.001:
            raise ComparisonError(f"{path}: worst {side} slack {value:.3f} ps, but {least:.3f} ps in its list")
    return ports, slacks, worst


def read_audit(path):
    """{check: ports with a path after the exceptions} from the sign-off's audit of one mode."""
    if not path.is_file():
        raise ComparisonError(f"no sign-off audit {path}")
    timed = {"setup": set(), "hold": set()}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "after-port":
            timed["setup"].add(fields[1])
        elif fields[0] == "after-hold":
            timed["hold"].add(fields[1])
    if not timed["setup"]:
        raise ComparisonError(f"{path} names no timed port")
    return timed


def group_ports(ports, groups, where):
    """{group: set of port names}, every port but the clocks in exactly one group."""
    members = {group: set() for group, _, _ in groups}
    for name, (direction, is_clock) in ports.items():
        if is_clock:
            continue
        found = [group for group, wanted, patterns in groups
                 if wanted == direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(found) != 1:
            raise ComparisonError(f"{where}: port {name} is in {len(found)} groups")
        members[found[0]].add(name)
    return members


def signoff_slack(slacks, side, direction, names):
    """Worst sign-off slack on one side of paths from these inputs or to these outputs, in ps, or None."""
    if direction == "input":
        found = [value for at_side, _, _, value, _, start in slacks if at_side == side and start in names]
    else:
        found = [value for at_side, _, at_port, value, end, _ in slacks if at_side == side and at_port and end in names]
    return round(min(found), 2) if found else None


def check_report(report, level, mode, corner, worst, facts):
    """The facts must be those behind the worst slacks of the sign-off's report."""
    for check, side in SIDES.items():
        name = f"{check}_slack_{mode}_{corner}_ns"
        if name not in report["figures"]:
            raise ComparisonError(f"{level} report.json has no {name}")
        if abs(report["figures"][name] * 1000.0 - worst[side]) > 0.001:
            raise ComparisonError(f"{facts}: worst {check} {worst[side]:.3f} ps, "
                                  f"report.json {report['figures'][name] * 1000.0:.3f} ps")


def compare(args):
    groups = read_groups(args.groups)
    handoff = read_handoff(args.figures)
    rows, failures = [], []
    for level in args.levels:
        if level not in groups:
            raise ComparisonError(f"{args.groups} has no groups of {level}")
        report = json.loads((args.signoff / f"{level}_full" / "report.json").read_text())
        for mode in args.modes:
            audit = read_audit(args.signoff / f"{level}_full" / "timing" / mode / "SS" / "audit.tsv")
            for corner in args.corners:
                where = f"{level} {mode} {corner}"
                facts = args.signoff / f"{level}_full" / "timing" / mode / corner / "sta.tsv"
                ports, slacks, worst = read_facts(facts)
                check_report(report, level, mode, corner, worst, facts)
                members = group_ports(ports, groups[level], where)

                for group, direction, _ in groups[level]:
                    if (level, mode, corner, group) not in handoff:
                        raise ComparisonError(f"no read-back figures for {where} {group}")
                    handoff_direction, count, handoff_slacks = handoff[(level, mode, corner, group)]
                    if handoff_direction != direction or count != len(members[group]):
                        raise ComparisonError(f"{where} {group}: {count} {handoff_direction} ports in the "
                                              f"read-back, {len(members[group])} {direction} ports at sign-off")
                    for check, side in SIDES.items():
                        ours = handoff_slacks[check]
                        theirs = signoff_slack(slacks, side, direction, members[group])
                        label = f"{where} {group} ({direction}) {check}"
                        difference = ""
                        if ours is None and theirs is None:
                            timed = sorted(members[group] & audit[check])
                            state = "no figure" if timed else "no path"
                            if timed:
                                failures.append(f"{label}: no figure on either side, but the sign-off's audit "
                                                f"times {timed[0]}")
                        elif ours is None or theirs is None:
                            state = "no figure"
                            failures.append(f"{label}: no {'read-back' if ours is None else 'sign-off'} figure")
                        else:
                            difference = f"{ours - theirs:+.2f}"
                            state = "tighter" if ours < theirs else "equal" if ours == theirs else "looser"
                            if ours > theirs:
                                failures.append(f"{label}: read-back {ours:.2f} ps, sign-off {theirs:.2f} ps")
                        rows.append([level, mode, corner, group, check, as_ps(ours), as_ps(theirs), difference, state])
    return rows, failures


def as_ps(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="folder with LEVEL_full of each level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("figures", nargs="+", type=Path, help="port group figures of the read-back sessions")
    args = parser.parse_args()
    try:
        rows, failures = compare(args)
    except (ComparisonError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"handoff-slack FAIL: {error}")
        return 1

    header = ["level", "mode", "corner", "group", "check", "handoff_ps", "signoff_ps", "difference_ps", "state"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    for failure in failures:
        print(f"handoff-slack FAIL: {failure}")
    if failures:
        return 1
    print(f"handoff-slack: every port group of the read-back is at most the sign-off's slack ({len(rows)} rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
