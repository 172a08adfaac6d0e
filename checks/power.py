"""Standard-cell power at TT of the routed block from the testbench's line-rate, partial-load and idle runs."""
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["workload", "permutation", "partial", "idle"]

# Full load is whichever run that carries every input at line rate draws the
# most, so that the ratios and the IR drop take the highest load.
LINE_RATE_RUNS = ["workload", "permutation"]

# targets of the block, in percent of full-load power
LIMITS_PCT = {"idle": 18.0, "partial": 35.0}

# An activity file must name at least this share of a level's pins.
MIN_ANNOTATED = 0.95

LIBRARY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

# physical cells: no function, no pins
EMPTY_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\)\s*;\s*$", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE_OF = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)


class CheckError(Exception):
    pass


def liberty_files(corner):
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = glob.glob(str(lib_dir / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt} {corner} library, found {found}")
            files.append(Path(found[0]))
    return files


def liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def supply_voltage(corner):
    """The VDD of every library of the corner, which must agree."""
    volts = set()
    for path in liberty_files(corner):
        match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", liberty_text(path))
        if not match:
            raise CheckError(f"no VDD voltage_map in {path}")
        volts.add(float(match.group(1)))
    if len(volts) != 1:
        raise CheckError(f"the {corner} libraries disagree on VDD: {sorted(volts)}")
    return volts.pop()


def groups(text, kind):
    """(name, body) of each top-level group of a kind in a Liberty text."""
    for match in re.finditer(kind + r"\s*\(\s*(\w+)\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise CheckError(f"unbalanced braces after {kind} {match.group(1)}")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


# Clock gates have no function in the Liberty, so each gets a latch that is
# open while the clock is low, as the library's precontrol gate is built.
def clock_gate_models(libraries):
    modules = []
    roles = ["clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"]
    for path in libraries:
        text = liberty_text(path)
        if "clock_gating_integrated_cell" not in text:
            continue
        for cell, body in groups(text, "cell"):
            if "clock_gating_integrated_cell" not in body:
                continue
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                for role in roles:
                    if re.search(role + r"\s*:\s*true", pin_body):
                        pins[role] = pin
            if set(pins) != set(roles):
                raise CheckError(f"{cell}: clock gate pins {pins}")
            clock, enable, test, out = (pins[role] for role in roles)
            modules.append(
                f"module {cell} (input {clock}, input {enable}, input {test}, output {out});\n"
                f"  reg enable_latched;\n"
                f"  always @(*) if (!{clock}) enable_latched = {enable} | {test};\n"
                f"  assign {out} = {clock} & enable_latched;\n"
                f"endmodule\n")
    if not modules:
        raise CheckError("no clock gate cell in the libraries")
    return "".join(modules)


def cell_models(out_dir):
    libraries = liberty_files("TT")
    plain = out_dir / "libraries"
    plain.mkdir(parents=True, exist_ok=True)
    script = []
    for path in libraries:
        copy = plain / path.name.removesuffix(".gz")
        copy.write_text(liberty_text(path))
        script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {copy}")
    script.append(f"write_verilog -noattr {out_dir / 'liberty_cells.v'}")
    (out_dir / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(out_dir / "cells.ys")], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("cell models: yosys failed\n" + result.stdout[-2000:] + result.stderr[-2000:])
    text = (out_dir / "liberty_cells.v").read_text()
    gates = clock_gate_models(libraries)
    defined = set(MODULE.findall(text))
    for name in MODULE.findall(gates):
        if name in defined:
            raise CheckError(f"{name} has a model already")
    (out_dir / "cells.v").write_text(text + gates)
    return defined | set(MODULE.findall(gates))


def strip_netlist(source, target, models):
    """Copy of a layout netlist without its physical cells, and the cells that it uses."""
    text = source.read_text()
    removed = {}

    def drop(match):
        if match.group(1) in models:
            return match.group(0)
        removed[match.group(1)] = removed.get(match.group(1), 0) + 1
        return ""

    text = EMPTY_INSTANCE.sub(drop, text)
    target.write_text(text)
    used = {cell for cell, _ in INSTANCE_OF.findall(text)} - {"module"}
    return set(MODULE.findall(text)), used, removed


def simulation(args):
    """Cell models, netlists, file list and activity scopes for the simulator."""
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    models = cell_models(out_dir)
    netlist_modules = set()
    used = set()
    files = [out_dir / "cells.v"]
    for source in args.netlist:
        source = Path(source)
        if not source.is_file():
            raise CheckError(f"no netlist {source}")
        target = out_dir / source.name
        own, cells, removed = strip_netlist(source, target, models)
        netlist_modules |= own
        used |= cells
        files.append(target)
        print(f"{source}: modules {' '.join(sorted(own))}; physical cells left out: "
              + (", ".join(f"{count} {cell}" for cell, count in sorted(removed.items())) or "none"))
    missing = sorted(used - models - netlist_modules)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:10])}")

    # RTL of the levels that have no netlist here, then the bench
    top_design = json.loads((ROOT / "designs/xbar_top.json").read_text())
    tile_design = json.loads((ROOT / "designs/xbar_tile.json").read_text())
    for name in top_design["files"]:
        defined = set(MODULE.findall((ROOT / name).read_text()))
        if not defined & netlist_modules:
            files.append(ROOT / name)
    files += [ROOT / name for name in top_design["bench"]["files"]]
    (out_dir / "files.f").write_text("".join(f"{path}\n" for path in files))

    # Each tile instance of the top's layout is one scope of the activity file.
    # With the top as RTL the tile sits in a generate block, so the layout's
    # hierarchy dots become levels of the file.
    bench_top = top_design["bench"]["top"]
    dut = tile_design["bench"]["instance"].split(".")[0]
    tiles = tile_instances(Path(args.top_def))
    top_is_netlist = "xbar_top" in netlist_modules
    lines = []
    for name in tiles:
        index = re.search(r"\[(\d+)\]", name)
        if not index:
            raise CheckError(f"tile instance {name} has no index")
        scope_name = name if top_is_netlist else name.replace(".", "/")
        lines.append(f"tile{index.group(1)} xbar_tile {name} {bench_top}/{dut}/{scope_name}")
    if top_is_netlist:
        lines.append(f"top xbar_top {dut} {bench_top}/{dut}")
    (out_dir / "scopes.txt").write_text("".join(line + "\n" for line in lines))
    print(f"{len(tiles)} tile scopes{', and the top' if top_is_netlist else ''}; files in {out_dir / 'files.f'}")


def tile_instances(def_path):
    if not def_path.is_file():
        raise CheckError(f"no top layout {def_path}")
    names = []
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+xbar_tile\b", line)
                if match:
                    names.append(match.group(1).replace("\\", ""))
    if not names:
        raise CheckError(f"no xbar_tile instance in {def_path}")
    return sorted(names)


def window(args):
    """The traffic window of a passing run, in ps, from the bench's figures."""
    log = Path(args.log).read_text()
    own = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if not own or own[-1].strip() != "BENCH PASS" or re.search(r"BENCH FAIL|%Error|^ERROR", log, re.M):
        raise CheckError(f"{args.log}: the run did not pass")
    figures = dict(re.findall(r"^FIGURE (traffic_(?:start|end)_ns) (\d+)$", log, re.M))
    if set(figures) != {"traffic_start_ns", "traffic_end_ns"}:
        raise CheckError(f"{args.log}: no traffic window")
    start, end = (int(figures[key]) * 1000 for key in ["traffic_start_ns", "traffic_end_ns"])
    if end <= start:
        raise CheckError(f"{args.log}: empty traffic window")
    print(start, end)


# Cell groups of the power.tcl reports, each with the OpenSTA class that its
# cells fall in
GROUP_CLASSES = [("clock_tree", "sequential"), ("clock_tree", "combinational"), ("registers", "sequential"),
                 ("logic", "combinational"), ("macro", "macro")]
GROUPS = ["clock_tree", "registers", "logic"]
GROUP_LABELS = {"clock_tree": "clock tree", "registers": "registers", "logic": "logic", "total": "total"}
PARTS = ["internal", "switching", "leakage", "total"]


def read_groups(path, what):
    try:
        lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    except OSError as error:
        raise CheckError(f"{what}: no cell groups ({error})")
    if not lines or lines[0] != ["group", "class", "cells"] + PARTS:
        raise CheckError(f"{what}: {path} has no header line")
    entries = {}
    for fields in lines[1:]:
        try:
            group, cell_class, cells = fields[0], fields[1], int(fields[2])
            figures = dict(zip(PARTS, (float(value) for value in fields[3:7])))
        except (IndexError, ValueError):
            raise CheckError(f"{what}: unreadable line '{' '.join(fields)}' in {path}")
        if len(fields) != 7 or (group, cell_class) not in GROUP_CLASSES or (group, cell_class) in entries:
            raise CheckError(f"{what}: unexpected line '{' '.join(fields)}' in {path}")
        entries[(group, cell_class)] = {"cells": cells, **figures}
    missing = [" ".join(key) for key in GROUP_CLASSES if key not in entries]
    if missing:
        raise CheckError(f"{what}: no {', '.join(missing)} line in {path}")
    return entries


def add_figures(entries):
    total = {"cells": 0, **{part: 0.0 for part in PARTS}}
    for entry in entries:
        for key in total:
            total[key] += entry[key]
    return total


def same_power(a, b):
    return abs(a - b) <= max(1e-9, 2e-4 * max(abs(a), abs(b)))


def check_classes(entries, groups, what):
    """The cell groups against OpenSTA's own: sequential, combinational with the empty clock network, macro, pad."""
    by_class = {cell_class: add_figures([entry for (_, entry_class), entry in entries.items()
                                         if entry_class == cell_class])
                for cell_class in ["sequential", "combinational", "macro"]}
    expected = {"sequential": ["Sequential"], "combinational": ["Combinational", "Clock"], "macro": ["Macro"]}
    for cell_class, names in expected.items():
        for part in PARTS:
            theirs = sum(groups[name][part] for name in names)
            if not same_power(by_class[cell_class][part], theirs):
                raise CheckError(f"{what}: {part} power of the {cell_class} cells is {by_class[cell_class][part]:.4e} W, "
                                 f"OpenSTA's {' and '.join(names)} {theirs:.4e} W")
    if groups["Pad"]["total"] != 0:
        raise CheckError(f"{what}: OpenSTA reports pad power, which no group takes")


def read_scope(results, run, level, name):
    base = Path(results) / run / level / name
    try:
        groups = json.loads(base.with_suffix(".json").read_text())
        annotation = base.with_suffix(".annotation").read_text()
    except (OSError, ValueError) as error:
        raise CheckError(f"{run} {name}: no power report ({error})")
    counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)}
    if "unannotated" not in counts or len(counts) < 2:
        raise CheckError(f"{run} {name}: unreadable activity annotation")
    pins = sum(counts.values())
    annotated = pins - counts["unannotated"]
    for group in ["Total", "Sequential", "Combinational", "Clock", "Macro", "Pad"]:
        if group not in groups or set(PARTS) - set(groups[group]):
            raise CheckError(f"{run} {name}: no {group} group in the power report")
    try:
        clock = sum(entry["total"] for entry in json.loads(base.with_suffix(".clock.json").read_text()))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{run} {name}: no clock network power ({error})")
    own = {key: groups["Total"][key] - groups["Macro"][key] for key in PARTS}
    entries = read_groups(base.with_suffix(".groups"), f"{run} {name}")
    check_classes(entries, groups, f"{run} {name}")
    cell_groups = {group: add_figures([entry for (entry_group, _), entry in entries.items() if entry_group == group])
                   for group in GROUPS + ["macro"]}
    cell_groups["total"] = add_figures([cell_groups[group] for group in GROUPS])
    return {"power": own, "clock": clock, "annotated": annotated, "pins": pins, "groups": cell_groups,
            "opensta_groups": groups}


RUN_NAMES = {"workload": "every input at line rate, eight-to-one bursts",
             "permutation": "every input at line rate to a distinct output",
             "partial": "two ports at 25% of line rate", "idle": "idle"}

GROUP_MAPPING = """\
The clock tree is every cell that drives a clock net (buffers, inverters and
clock gates), found while the clocks are defined. Registers are the other
flops and latches, and logic is every other cell with a Liberty model. The
clocks are removed before the activity is read, so OpenSTA's clock network
group is empty. Its sequential group is the registers and the clock gates,
its combinational group the clock buffers and the logic. Its macro group is
the tiles seen from the top, the switching of top nets that tile outputs
drive, which is left out of the top's own power. No level has pads."""


def read_window(results, run):
    path = Path(results) / run / "window"
    try:
        start, end = (int(value) for value in path.read_text().split())
    except (OSError, ValueError) as error:
        raise CheckError(f"{run}: no traffic window in {path} ({error})")
    return start, end


def level_rows(figures, scopes):
    """(label, groups) of each scope, then of the tiles together and of the block."""
    rows = [(name, figures[name]["groups"]) for name, _ in scopes]
    tiles = [figures[name]["groups"] for name, level in scopes if level == "xbar_tile"]
    parts = {"tiles": tiles}
    if any(level == "xbar_top" for _, level in scopes):
        parts["block"] = [figures[name]["groups"] for name, _ in scopes]
    for label, members in parts.items():
        rows.append((label, {group: add_figures([member[group] for member in members])
                             for group in GROUPS + ["total"]}))
    return rows


def milliwatts(value, digits=3):
    return f"{value * 1e3:.{digits}f}"


def write_reports(out_dir, figures, windows, scopes, layouts, ratios, full_load):
    out_dir.mkdir(parents=True, exist_ok=True)
    tiles = sum(level == "xbar_tile" for _, level in scopes)
    source = (f"Generated by checks/power.py (make power) from the power reports of the routed netlists "
              f"({', '.join(layouts)}), at TT.")
    for run in RUNS:
        start, end = windows[run]
        lines = [f"Power by level and cell group, {run} run ({RUN_NAMES[run]})", "",
                 textwrap.fill(f"{source} Activity of the simulator's {run} run on the netlists from "
                               f"{start / 1000:.0f} to {end / 1000:.0f} ns, each of the {tiles} tiles with its own. "
                               f"Figures in mW.", 78), "",
                 f"{'scope':<8} {'group':<12} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} "
                 f"{'total':>10}"]
        for label, groups in level_rows(figures[run], scopes):
            for group in GROUPS + ["total"]:
                entry = groups[group]
                lines.append(f"{label:<8} {GROUP_LABELS[group]:<12} {entry['cells']:>7} "
                             + " ".join(f"{milliwatts(entry[part], 4):>10}" for part in PARTS))
            if label in figures[run] and figures[run][label]["groups"]["macro"]["cells"]:
                entry = figures[run][label]["groups"]["macro"]
                lines.append(f"{label:<8} {'tile pins':<12} {entry['cells']:>7} "
                             + " ".join(f"{milliwatts(entry[part], 4):>10}" for part in PARTS)
                             + "  (left out)")
            lines.append("")
        lines += ["OpenSTA's groups, total power in mW", "",
                  f"{'scope':<8} {'sequential':>13} {'combinational':>13} {'clock network':>13} {'macro':>10} "
                  f"{'pad':>10}"]
        for name, _ in scopes:
            groups = figures[run][name]["opensta_groups"]
            lines.append(f"{name:<8} " + " ".join(
                f"{milliwatts(groups[group]['total'], 4):>{width}}"
                for group, width in [("Sequential", 13), ("Combinational", 13), ("Clock", 13), ("Macro", 10),
                                     ("Pad", 10)]))
        lines += ["", GROUP_MAPPING, ""]
        (out_dir / f"{run}.txt").write_text("\n".join(lines))

    # one table of every run
    lines = ["Power by run, level and cell group", "",
             textwrap.fill(f"{source} Figures in mW. Full load is the {full_load} run, the line-rate run "
                           f"that draws the most. The share is each row's total against the same row at "
                           f"full load.", 78), "",
             f"{'run':<9} {'level':<6} {'internal':>9} {'switching':>9} {'leakage':>9} {'clock tree':>10} "
             f"{'registers':>9} {'logic':>9} {'total':>9} {'share':>6}"]
    markdown = ["| run | level | internal | switching | leakage | clock tree | registers | logic | total | share |",
                "|---|---|---|---|---|---|---|---|---|---|"]
    full = dict(level_rows(figures[full_load], scopes))
    for run in RUNS:
        for label, groups in level_rows(figures[run], scopes):
            total = groups["total"]
            share = 100 * total["total"] / full[label]["total"]["total"]
            values = ([milliwatts(total[part], 3) for part in ["internal", "switching"]]
                      + [milliwatts(total["leakage"], 4)]
                      + [milliwatts(groups[group]["total"], 3) for group in GROUPS + ["total"]])
            lines.append(f"{run:<9} {label:<6} {values[0]:>9} {values[1]:>9} {values[2]:>9} {values[3]:>10} "
                         f"{values[4]:>9} {values[5]:>9} {values[6]:>9} {share:5.1f}%")
            if label in ("tiles", "top", "block"):
                markdown.append(f"| {run} | {label} | " + " | ".join(values) + f" | {share:.1f}% |")
        lines.append("")
    lines += ratios + ["", GROUP_MAPPING, ""]
    (out_dir / "summary.txt").write_text("\n".join(lines))
    (out_dir / "summary.md").write_text("\n".join([f"<!-- {source} -->", ""] + markdown + [""]))
    print(f"power report: {', '.join(str(out_dir / f'{run}.txt') for run in RUNS)}, {out_dir / 'summary.txt'}")


def report(args):
    scopes = [line.split()[:2] for line in Path(args.scopes).read_text().splitlines() if line.strip()]
    if args.level == "block" and "top" not in [name for name, _ in scopes]:
        raise CheckError("the block needs the top's netlist and layout; only the tiles were simulated")
    failed = False
    totals = {}
    figures = {}
    print(f"{'run':<9} {'scope':<18} {'total mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'clock':>9} {'activity':>9}")
    for run in RUNS:
        total = 0.0
        figures[run] = {}
        for name, level in scopes:
            figures[run][name] = read_scope(args.results, run, level, name)
            share = figures[run][name]["annotated"] / figures[run][name]["pins"] if figures[run][name]["pins"] else 0.0
            power = figures[run][name]["power"]
            print(f"{run:<9} {name:<18} {power['total'] * 1e3:9.3f} {power['internal'] * 1e3:9.3f} "
                  f"{power['switching'] * 1e3:9.3f} {power['leakage'] * 1e3:9.4f} "
                  f"{figures[run][name]['clock'] * 1e3:9.3f} {100 * share:8.2f}%")
            if share < MIN_ANNOTATED:
                print(f"{run} {name}: activity for {figures[run][name]['annotated']} of {figures[run][name]['pins']} "
                      f"pins, below {100 * MIN_ANNOTATED:.0f}%")
                failed = True
            total += power["total"]
        totals[run] = total
        print(f"{run:<9} {'sum':<18} {total * 1e3:9.3f}")
    full_load = max(LINE_RATE_RUNS, key=lambda run: totals[run])
    if totals[full_load] <= 0:
        raise CheckError("full-load power is zero")
    what = "block" if args.level == "block" else f"{len(scopes)} tiles without the top"
    ratios = [f"power full load: the {full_load} run, {totals[full_load] * 1e3:.3f} mW, the most of the line-rate runs ("
              + ", ".join(f"{run} {totals[run] * 1e3:.3f} mW" for run in LINE_RATE_RUNS) + ")"]
    print(ratios[-1])
    for run, limit in LIMITS_PCT.items():
        ratio = 100 * totals[run] / totals[full_load]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        ratios.append(f"power {run}/full {verdict}: {ratio:.1f}% ({totals[run] * 1e3:.3f} of "
                      f"{totals[full_load] * 1e3:.3f} mW, {what}), limit {limit:.0f}%")
        print(ratios[-1])
    if args.out:
        windows = {run: read_window(args.results, run) for run in RUNS}
        write_reports(Path(args.out), figures, windows, scopes, args.layout or [], ratios, full_load)
    return 1 if failed else 0


def choose_full_load(args):
    """The line-rate run with the most power over every scope, for the IR-drop check."""
    scopes = [line.split()[:2] for line in Path(args.scopes).read_text().splitlines() if line.strip()]
    totals = {run: sum(read_scope(args.results, run, level, name)["power"]["total"] for name, level in scopes)
              for run in LINE_RATE_RUNS}
    print(max(LINE_RATE_RUNS, key=lambda run: totals[run]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("simulation", help="models, netlists and scopes for the simulator")
    step.add_argument("--netlist", action="append", required=True)
    step.add_argument("--top-def", required=True, help="the top's layout, for the tile instance names")
    step.add_argument("--out", required=True)
    step = commands.add_parser("window", help="traffic window of a passing run")
    step.add_argument("--log", required=True)
    step = commands.add_parser("voltage", help="supply voltage of a corner's libraries")
    step.add_argument("--corner", default="TT")
    step = commands.add_parser("full-load", help="name of the line-rate run that draws the most")
    step.add_argument("--results", required=True)
    step.add_argument("--scopes", required=True)
    step = commands.add_parser("report", help="figures, ratios and verdict")
    step.add_argument("--results", required=True)
    step.add_argument("--scopes", required=True)
    step.add_argument("--level", choices=["block", "tiles"], default="block")
    step.add_argument("--out", help="folder of the text reports")
    step.add_argument("--layout", action="append", help="a level and its layout stage, for the reports' header")
    args = parser.parse_args()
    try:
        if args.command == "simulation":
            simulation(args)
        elif args.command == "window":
            window(args)
        elif args.command == "voltage":
            print(supply_voltage(args.corner))
        elif args.command == "full-load":
            choose_full_load(args)
        else:
            return report(args)
    except CheckError as error:
        print(f"power FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
