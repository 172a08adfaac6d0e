"""Runs the four-state reset testbench and judges what it prints."""
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
           "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"]


class RunError(Exception):
    pass


def simulate(args):
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        raise RunError(f"missing {', '.join(missing)}")
    command = shlex.split(args.simulator) + args.files + [f"+{item}" for item in args.plusarg]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError as error:
        raise RunError(f"the simulator cannot start: {error}")
    except subprocess.TimeoutExpired:
        raise RunError(f"the simulation ran over {args.timeout} s")
    log = result.stdout + result.stderr
    (work / "simulation.log").write_text(log)
    if result.returncode != 0 or "XCHECK done" not in result.stdout:
        tail = "\n".join(log.splitlines()[-15:])
        raise RunError(f"the simulation did not finish (exit {result.returncode})\n{tail}")
    return result.stdout


def judge(output):
    unknown = {}
    transfers = None
    checked = None
    start = None
    for line in output.splitlines():
        line = line.strip()
        match = re.match(r"^XCHECK output (\w+) unknown (\d+) first (-?\d+)$", line)
        if match:
            unknown[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"^XCHECK transfers (.*)$", line)
        if match:
            words = match.group(1).split()
            transfers = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
            continue
        match = re.match(r"^XCHECK start unknown (\d+)$", line)
        if match:
            start = int(match.group(1))
        match = re.match(r"^XCHECK done checked (\d+)$", line)
        if match:
            checked = int(match.group(1))
    missing = [name for name in OUTPUTS if name not in unknown]
    if missing or transfers is None or checked is None:
        raise RunError(f"the testbench printed no figures for {', '.join(missing) or 'its transfers'}")
    if not start:
        raise RunError("no output was unknown before the reset, so the run did not start from X")
    return unknown, transfers, checked, start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="what is simulated, for the result line")
    parser.add_argument("--simulator", required=True, help="command line that compiles and runs the files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    label = f"reset_xstate {args.label}"
    try:
        output = simulate(args)
        unknown, transfers, checked, start = judge(output)
    except (OSError, RunError) as error:
        print(f"{label}: FAIL, cannot run: {error}")
        return 1

    print(f"{'output':<16} {'unknown':>8} {'first':>6}")
    for name in OUTPUTS:
        count, first = unknown[name]
        print(f"{name:<16} {count:>8} {first if count else '-':>6}")
    print("transfers: " + ", ".join(f"{key} {value}" for key, value in transfers.items()))
    print(f"unknown output samples before the resets were released: {start}")
    gates = re.search(r"^XCHECK gate_status (\S+)$", output, re.M)
    print(f"GATE_STATUS after the first idle stretch: {gates.group(1) if gates else 'not read'}")

    failures = [f"{name} unknown in {count} cycles from cycle {first} after reset"
                for name, (count, first) in unknown.items() if count]
    idle = [key for key in ("flits_in", "flits_out", "writes", "reads") if transfers.get(key, 0) == 0]
    if idle:
        failures.append(f"no transfer of {', '.join(idle)} completed")
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"{label}: FAIL, {failures[0]}{more}")
        return 1
    print(f"{label}: PASS, {len(OUTPUTS)} control outputs known in all {checked} cycles after reset, "
          f"{transfers['flits_out']} flits and {transfers['writes'] + transfers['reads']} register accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
