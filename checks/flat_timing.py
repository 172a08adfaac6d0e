"""Worst setup and hold of the whole block, timed flat in each mode and corner."""
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


def read_figures(path):
    if not path.is_file():
        raise ValueError(f"no figures in {path}")
    figures = {"clocks_at_registers": []}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("clock_"):
            figures["clocks_at_registers"].append(read_clock_line(path, line))
        else:
            key, value = line.split(None, 1)
            figures[key] = value
    if not figures["clocks_at_registers"]:
        raise ValueError(f"{path}: no clock arrivals at registers")
    for key in ["tiles", "clocks", "setup_ps", "hold_ps"]:
        if key not in figures:
            raise ValueError(f"{path}: no {key}")
    for key in ["setup_ps", "hold_ps"]:
        if not re.fullmatch(r"-?\d+(\.\d+)?", figures[key]):
            raise ValueError(f"{path}: {key} reads {figures[key]}")
    return figures


def read_clock_line(path, line):
    """clock_NAME GROUP REGISTERS LOW HIGH [TILE_PIN_ARRIVAL], in ps"""
    fields = line.split()
    if len(fields) not in (5, 6):
        raise ValueError(f"{path}: unreadable clock line '{line}'")
    try:
        values = [float(field) for field in fields[3:]]
        count = int(fields[2])
    except ValueError:
        raise ValueError(f"{path}: unreadable clock line '{line}'")
    if fields[1] != "top" and len(fields) != 6:
        raise ValueError(f"{path}: no clock pin arrival for {fields[1]}")
    return {"clock": fields[0][len("clock_"):], "group": fields[1], "registers": count,
            "low": values[0], "high": values[1], "pin": values[2] if len(values) == 3 else None}


def print_clocks(mode, corner, entries):
    """Insertion delay and spread of the late arrivals, each level and the whole block."""
    for clock in sorted({entry["clock"] for entry in entries}):
        rows = [entry for entry in entries if entry["clock"] == clock]
        low = min(entry["low"] for entry in rows)
        high = max(entry["high"] for entry in rows)
        registers = sum(entry["registers"] for entry in rows)
        print(f"  clock {clock} {mode} {corner}: {registers} registers, insertion {low:.1f} to {high:.1f} ps, "
              f"skew {high - low:.1f} ps across the hierarchy")
        for entry in rows:
            if entry["pin"] is None:
                print(f"    {entry['group']}: {entry['registers']} registers, insertion {entry['low']:.1f} to "
                      f"{entry['high']:.1f} ps, skew {entry['high'] - entry['low']:.1f} ps")
            else:
                print(f"    {entry['group']}: {entry['registers']} registers, clock pin at {entry['pin']:.1f} ps, "
                      f"inside {entry['low'] - entry['pin']:.1f} to {entry['high'] - entry['pin']:.1f} ps, "
                      f"skew {entry['high'] - entry['low']:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--tiles", type=int, default=8, help="tile instances that the top must hold")
    args = parser.parse_args()
    failed = False
    for mode in MODES:
        for corner in CORNERS:
            try:
                figures = read_figures(Path(args.results) / f"{mode}_{corner}.figures")
            except ValueError as error:
                print(f"flat timing {mode} {corner} FAIL: {error}")
                failed = True
                continue
            setup = float(figures["setup_ps"])
            hold = float(figures["hold_ps"])
            tiles = int(figures["tiles"])
            verdict = "PASS" if setup >= 0 and hold >= 0 and tiles == args.tiles else "FAIL"
            failed |= verdict == "FAIL"
            print(f"flat timing {mode} {corner} {verdict}: setup {setup:+.1f} ps, hold {hold:+.1f} ps, "
                  f"{tiles} tiles, clocks {figures['clocks']}")
            print_clocks(mode, corner, figures["clocks_at_registers"])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
