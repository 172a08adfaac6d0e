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
    figures = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
    for key in ["tiles", "clocks", "setup_ps", "hold_ps"]:
        if key not in figures:
            raise ValueError(f"{path}: no {key}")
    for key in ["setup_ps", "hold_ps"]:
        if not re.fullmatch(r"-?\d+(\.\d+)?", figures[key]):
            raise ValueError(f"{path}: {key} reads {figures[key]}")
    return figures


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
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
