"""Standard-cell power at TT of the routed block from the testbench's full-load, partial-load and idle runs."""
import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["workload", "partial", "idle"]
FULL_LOAD = "workload"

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
    for group in ["Total", "Macro"]:
        if group not in groups or "total" not in groups[group]:
            raise CheckError(f"{run} {name}: no {group} group in the power report")
    try:
        clock = sum(entry["total"] for entry in json.loads(base.with_suffix(".clock.json").read_text()))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{run} {name}: no clock network power ({error})")
    own = {key: groups["Total"][key] - groups["Macro"][key] for key in ["internal", "switching", "leakage", "total"]}
    return {"power": own, "clock": clock, "annotated": annotated, "pins": pins}


def report(args):
    scopes = [line.split()[:2] for line in Path(args.scopes).read_text().splitlines() if line.strip()]
    if args.level == "block" and "top" not in [name for name, _ in scopes]:
        raise CheckError("the block needs the top's netlist and layout; only the tiles were simulated")
    failed = False
    totals = {}
    print(f"{'run':<9} {'scope':<18} {'total mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'clock':>9} {'activity':>9}")
    for run in RUNS:
        total = 0.0
        for name, level in scopes:
            figures = read_scope(args.results, run, level, name)
            share = figures["annotated"] / figures["pins"] if figures["pins"] else 0.0
            power = figures["power"]
            print(f"{run:<9} {name:<18} {power['total'] * 1e3:9.3f} {power['internal'] * 1e3:9.3f} "
                  f"{power['switching'] * 1e3:9.3f} {power['leakage'] * 1e3:9.4f} {figures['clock'] * 1e3:9.3f} "
                  f"{100 * share:8.2f}%")
            if share < MIN_ANNOTATED:
                print(f"{run} {name}: activity for {figures['annotated']} of {figures['pins']} pins, "
                      f"below {100 * MIN_ANNOTATED:.0f}%")
                failed = True
            total += power["total"]
        totals[run] = total
        print(f"{run:<9} {'sum':<18} {total * 1e3:9.3f}")
    if totals[FULL_LOAD] <= 0:
        raise CheckError("full-load power is zero")
    what = "block" if args.level == "block" else f"{len(scopes)} tiles without the top"
    for run, limit in LIMITS_PCT.items():
        ratio = 100 * totals[run] / totals[FULL_LOAD]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"power {run}/full {verdict}: {ratio:.1f}% ({totals[run] * 1e3:.3f} of {totals[FULL_LOAD] * 1e3:.3f} mW, "
              f"{what}), limit {limit:.0f}%")
    return 1 if failed else 0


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
    step = commands.add_parser("report", help="figures, ratios and verdict")
    step.add_argument("--results", required=True)
    step.add_argument("--scopes", required=True)
    step.add_argument("--level", choices=["block", "tiles"], default="block")
    args = parser.parse_args()
    try:
        if args.command == "simulation":
            simulation(args)
        elif args.command == "window":
            window(args)
        elif args.command == "voltage":
            print(supply_voltage(args.corner))
        else:
            return report(args)
    except CheckError as error:
        print(f"power FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
