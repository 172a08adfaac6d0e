"""Broken copies of the layout's outputs, on which each check must fail."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_shift  # noqa: E402
import slvt_share  # noqa: E402


def instance_statement(text, name):
    """Start and end of an instance's statement in a netlist."""
    escaped = re.escape("\\" + name) if re.search(r"[^\w$]", name) else re.escape(name)
    match = re.search(r"(?m)^\s*\w+\s+" + escaped + r"\s+\(", text)
    if not match:
        raise ValueError(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


def break_chain(args):
    """Ties the scan input of the middle flop of one chain low."""
    modules = netlist.read(args.netlist)
    _, elements = scan_shift.trace_all(modules, args.top)
    flops = [name for kind, name in elements[(args.top, args.chain)] if kind == "flop"]
    if not flops:
        raise ValueError(f"chain {args.chain} of {args.top} has no flop of its own")
    victim = flops[len(flops) // 2]
    text = Path(args.netlist[0]).read_text()
    start, end = instance_statement(text, victim)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise ValueError(f"{victim} has no SI pin")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:start] + statement + text[end:])
    print(f"bad input: SI of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} in chain {args.chain} "
          f"of {args.top}, tied low in {args.out}")


def close_gate(args):
    """Ties the test enable of the first clock gate low, so that shift depends on its functional enable."""
    text = Path(args.netlist).read_text()
    match = re.search(r"(?m)^\s*ICG\w+\s+(\S+)\s+\(", text)
    if not match:
        raise ValueError("no clock gate in the netlist")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[match.start():end])
    if count != 1:
        raise ValueError(f"{match.group(1)} has no SE pin")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:match.start()] + statement + text[end:])
    print(f"bad input: test enable of clock gate {match.group(1).lstrip(chr(92))} tied low in {args.out}")


def substitute_slvt(args):
    """Moves logic cells to SLVT, evenly spread, until the share passes the target."""
    classes = slvt_share.lef_classes(args.lef)
    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{args.def_file} has no COMPONENTS section")
    body = section.group(1)
    pattern = re.compile(r"^(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_(R|L|SL)\b", re.M)
    logic = [match for match in pattern.finditer(body)
             if f"{match.group(2)}_ASAP7_75t_{match.group(3)}" in classes
             and classes[f"{match.group(2)}_ASAP7_75t_{match.group(3)}"] not in slvt_share.LEFT_OUT]
    slvt = sum(1 for match in logic if match.group(3) == "SL")
    wanted = int(len(logic) * args.share / 100.0) + 1 - slvt
    others = [match for match in logic if match.group(3) != "SL"]
    if wanted <= 0 or wanted > len(others):
        raise ValueError("cannot reach the requested share")
    step = len(others) / wanted
    chosen = {others[int(index * step)].start() for index in range(wanted)}
    pieces = []
    last = 0
    for match in others:
        if match.start() in chosen:
            pieces.append(body[last:match.start()])
            pieces.append(f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL")
            last = match.end()
    pieces.append(body[last:])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:section.start(1)] + "".join(pieces) + text[section.end(1):])
    print(f"bad input: {wanted} of {len(logic)} cells moved to SLVT in {args.out}")


# 1 ps of rounding and the hand-off's 1 ps margin
UNDONE_PS = 2.0


def optimistic_outputs(args):
    """Moves every output delay of a hand-off SDC to its optimistic side: -max counted back from the reference
    register's late clock arrival and -min from its early one, each 2 ps further, which undoes the rounding
    outward and the hand-off's margin of 1 ps."""
    text = Path(args.sdc).read_text()
    spreads = {}
    for clock, late, early in re.findall(r"(?m)^#\s+(\S+): \S+, late (-?[\d.]+) ps, early (-?[\d.]+) ps$", text):
        spreads[clock] = float(late) - float(early)
    if not spreads:
        raise ValueError(f"{args.sdc} names no reference register")
    lines = []
    moved = 0
    for line in text.splitlines():
        match = re.match(r"set_output_delay (-?[\d.]+) -clock \[get_clocks \{([^}]*)\}\] (.*)$", line)
        if match:
            value, clock, rest = match.groups()
            side = re.search(r"-(max|min)\b", rest)
            if clock not in spreads or not side:
                raise ValueError(f"no reference register or side for: {line}")
            shift = -spreads[clock] - UNDONE_PS if side.group(1) == "max" else spreads[clock] + UNDONE_PS
            line = f"set_output_delay {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}] {rest}"
            moved += 1
        lines.append(line)
    if not moved:
        raise ValueError(f"{args.sdc} has no output delay")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"bad input: {moved} output delays moved to their optimistic side in {args.out} "
          f"({', '.join(f'{clock} by {spread + UNDONE_PS:.1f} ps' for clock, spread in spreads.items())})")


def other_layout(args):
    """A copy of a sign-off report whose layout DEF has another digest, as after a layout run that was not
    signed off again."""
    report = json.loads(Path(args.report).read_text())
    keys = [key for key in report.get("inputs", {}) if key.endswith(".def")]
    if len(keys) != 1:
        raise ValueError(f"{args.report} gives {len(keys)} layout DEFs")
    report["inputs"][keys[0]] = "0" * 64
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(report, indent=1))
    print(f"bad input: {keys[0]} of another digest in {args.out}")


def renamed_net(args):
    """A copy of a SPEF file with one net of its name map renamed, its capacitance unchanged."""
    text = Path(args.spef).read_text()
    start = text.index("\n*NAME_MAP")
    match = re.compile(r"^\*\d+ (_\d+_)$", re.M).search(text, start)
    if not match:
        raise ValueError(f"{args.spef} has no net named _N_ in its name map")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:match.end(1)] + "renamed" + text[match.end(1):])
    print(f"bad input: {match.group(1)} renamed to {match.group(1)}renamed in {args.out}")


def reference_rows(args):
    """A copy of a sign-off's timing facts whose reference register rows are dropped, or name a register with
    "missing_" before its name."""
    lines = Path(args.facts).read_text().split("\n")
    changed = []
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] == "reference":
            changed.append(f"{fields[1]} ({fields[2]})")
            if args.command == "missing-register":
                fields[2] = "missing_" + fields[2]
                lines[number] = "\t".join(fields)
            else:
                lines[number] = None
    if not changed:
        raise ValueError(f"{args.facts} names no reference register")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(line for line in lines if line is not None))
    action = "renamed" if args.command == "missing-register" else "dropped"
    print(f"bad input: reference register of {', '.join(changed)} {action} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    broken = commands.add_parser("break-chain")
    broken.add_argument("--netlist", action="append", required=True, help="the netlist to break first")
    broken.add_argument("--top", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)
    gate = commands.add_parser("close-gate")
    gate.add_argument("--netlist", required=True)
    gate.add_argument("--out", required=True)
    slvt = commands.add_parser("slvt")
    slvt.add_argument("--def", dest="def_file", required=True)
    slvt.add_argument("--lef", action="append", required=True)
    slvt.add_argument("--share", type=float, required=True, help="share to exceed, in percent")
    slvt.add_argument("--out", required=True)
    optimistic = commands.add_parser("optimistic-outputs")
    optimistic.add_argument("--sdc", required=True, help="a hand-off SDC")
    optimistic.add_argument("--out", required=True)
    layout = commands.add_parser("other-layout")
    layout.add_argument("--report", required=True, help="a sign-off's report.json")
    layout.add_argument("--out", required=True)
    renamed = commands.add_parser("renamed-net")
    renamed.add_argument("--spef", required=True)
    renamed.add_argument("--out", required=True)
    for name in ("no-reference", "missing-register"):
        reference = commands.add_parser(name)
        reference.add_argument("--facts", required=True, help="a sign-off's sta.tsv")
        reference.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "break-chain":
            break_chain(args)
        elif args.command == "close-gate":
            close_gate(args)
        elif args.command == "optimistic-outputs":
            optimistic_outputs(args)
        elif args.command == "other-layout":
            other_layout(args)
        elif args.command == "renamed-net":
            renamed_net(args)
        elif args.command in ("no-reference", "missing-register"):
            reference_rows(args)
        else:
            substitute_slvt(args)
    except (OSError, ValueError, netlist.NetlistError, scan_shift.ChainError) as error:
        print(f"bad input: cannot make it: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
