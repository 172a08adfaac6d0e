"""Copies the sign-off's parasitics of one level into its hand-off views, once they are shown to fit its database."""
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

UNITS_PF = {"PF": 1.0, "FF": 1e-3}


class ProvenanceError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def plain(name):
    """A net name without SPEF's escapes, as the database writes it."""
    return name.replace("\\", "")


def read_spef(path):
    """Design name, set of net names and total net capacitance in pF of a SPEF file."""
    design, scale, names, nets, total = None, None, {}, set(), 0.0
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET "):
                fields = line.split()
                if len(fields) != 3:
                    raise ProvenanceError(f"{path}: cannot read {line.strip()!r}")
                name = fields[1]
                if name.startswith("*"):
                    if name[1:] not in names:
                        raise ProvenanceError(f"{path}: *D_NET {name} is not in its name map")
                    name = names[name[1:]]
                nets.add(plain(name))
                total += float(fields[2])
                section = "net"
            elif section == "net":
                continue
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+ ", line):
                index, name = line[1:].split()
                names[index] = name
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT "):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS_PF:
                    raise ProvenanceError(f"{path}: cannot read the capacitance unit {line.strip()!r}")
                scale = float(fields[1]) * UNITS_PF[fields[2].upper()]
            elif line.startswith("*") and not line[1:2].isdigit():
                section = None
    if design is None or scale is None or not nets:
        raise ProvenanceError(f"{path} lacks its design name, capacitance unit or nets")
    return design, nets, total * scale


def read_nets(path):
    """Design name and the names of the database's nets with a load, as written by the nets step."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("design "):
        raise ProvenanceError(f"{path} does not start with the design name")
    nets = {plain(line) for line in lines[1:] if line}
    if not nets:
        raise ProvenanceError(f"{path} lists no net")
    return lines[0].split()[1], nets


def check(args):
    """Paths of the sign-off's SPEF files by corner, once each is shown to belong to this database."""
    files = {"report": args.signoff / "report.json"}
    files.update({corner: args.signoff / "parasitics" / f"{corner}.spef" for corner in args.corners})
    for path in files.values():
        if not path.is_file():
            raise ProvenanceError(f"no {path}. The hand-off ships the sign-off's parasitics, so make signoff "
                                  f"must sign off {args.design} before make handoff")
    report = json.loads(files["report"].read_text())
    if report.get("top") != args.design:
        raise ProvenanceError(f"{args.signoff} is the sign-off of {report.get('top')}, not of {args.design}")

    # The sign-off records the digest of the layout it read.
    ending = f"/{args.design}/{args.layout_def.name}"
    keys = [key for key in report.get("inputs", {}) if key.endswith(ending)]
    if len(keys) != 1:
        raise ProvenanceError(f"{files['report']} does not show whether the sign-off read {args.layout_def.name} "
                              f"of {args.design}")
    ours, theirs = digest(args.layout_def), report["inputs"][keys[0]]
    if theirs != ours:
        raise ProvenanceError(f"the sign-off in {args.signoff} read {keys[0]} with digest {theirs[:12]}, and "
                              f"{args.layout_def} has {ours[:12]}, so its parasitics are of another layout. "
                              f"Sign off this layout first")

    design, loaded = read_nets(args.nets)
    if design != args.design:
        raise ProvenanceError(f"{args.nets} lists the nets of {design}, not of {args.design}")
    figures = report.get("checks", {}).get("parasitics", {}).get("figures", {})
    for corner in args.corners:
        spef = files[corner]
        name, nets, total = read_spef(spef)
        if name != args.design:
            raise ProvenanceError(f"{spef} is of {name}, not of {args.design}")

        # the capacitance that the sign-off timed this corner with
        figure = f"wire_capacitance_{corner}_pf"
        if not isinstance(figures.get(figure, {}).get("value"), (int, float)):
            raise ProvenanceError(f"{files['report']} has no {figure} to tie {spef} to the sign-off's timing")
        timed = figures[figure]["value"]
        if abs(total - timed) > 1e-6 * timed:
            raise ProvenanceError(f"{spef} holds {total:.6f} pF of wire, and the sign-off timed {corner} "
                                  f"with {timed:.6f} pF")

        foreign, missing = sorted(nets - loaded), sorted(loaded - nets)
        if foreign or missing:
            raise ProvenanceError(f"{spef} does not fit the database. It has {len(foreign)} nets that are not "
                                  f"loaded nets there ({', '.join(foreign[:3])}) and lacks {len(missing)} that are "
                                  f"({', '.join(missing[:3])})")
        print(f"handoff: {spef} fits {args.design} ({len(nets)} nets, {total:.3f} pF, from {keys[0]} {ours[:12]})")
    return {corner: files[corner] for corner in args.corners}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off output folder")
    parser.add_argument("--layout-def", required=True, type=Path, help="DEF of the hand-off's final stage")
    parser.add_argument("--nets", required=True, type=Path, help="nets with a load, from the nets step")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path, help="the level's hand-off folder")
    args = parser.parse_args()
    try:
        sources = check(args)
    except (ProvenanceError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"handoff FAIL: {error}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    for corner, spef in sources.items():
        shutil.copyfile(spef, args.out / f"{args.design}_{corner}.spef")
    return 0


if __name__ == "__main__":
    sys.exit(main())
