#!/usr/bin/env python3
"""Holds a placed DEF to the floorplan and scan targets in flow/common.tcl."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+(?:\(\w+\))?)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, level=None, kind=str):
    key = f"{name}({level})" if level and f"{name}({level})" in settings else name
    if key not in settings:
        raise SystemExit(f"check_floorplan: flow/common.tcl has no setting {key}")
    return kind(settings[key])


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": [], "outputs": set()}
            elif name and words[:1] == ["PIN"]:
                masters[name]["pins"].append(words[1])
            elif name and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[name]["outputs"].add(masters[name]["pins"][-1])
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def statements(text):
    current = None
    for token in text.split():
        if current is None:
            if token == "-":
                current = []
        elif token == ";":
            yield current
            current = None
        else:
            current.append(token)


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    sections = {}
    for match in re.finditer(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = list(statements(match.group(2)))

    design["vias"] = {}
    for words in sections.get("VIAS", []):
        design["vias"][words[0]] = {word for word in words if word in LAYERS}

    design["components"] = {}
    for words in sections.get("COMPONENTS", []):
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        location = (int(words[place + 2]), int(words[place + 3])) if place else None
        design["components"][words[0]] = {
            "master": words[1], "location": location,
            "orient": words[place + 5] if place else None,
            "status": words[place] if place else "UNPLACED"}

    design["pins"] = {}
    for words in sections.get("PINS", []):
        shapes = []
        for i, word in enumerate(words):
            if word == "LAYER":
                shapes.append((words[i + 1], [int(words[i + j]) for j in (3, 4, 7, 8)]))
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        origin = (int(words[place + 2]), int(words[place + 3])) if place else (0, 0)
        turn = ORIENTATIONS[words[place + 5]] if place else ORIENTATIONS["N"]
        boxes = []
        for layer, (x1, y1, x2, y2) in shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs, ys = [c[0] + origin[0] for c in corners], [c[1] + origin[1] for c in corners]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["pins"][words[0]] = {"net": words[words.index("NET") + 1], "boxes": boxes, "use": use}

    design["blockages"] = []
    for words in sections.get("BLOCKAGES", []):
        if words[0] == "LAYER":
            box = [int(words[i]) for i in (4, 5, 8, 9)]
            design["blockages"].append((words[1], box))

    design["special"] = []
    for words in sections.get("SPECIALNETS", []):
        for i, word in enumerate(words):
            if word not in ("ROUTED", "NEW", "FIXED", "COVER"):
                continue
            layer, width = words[i + 1], int(words[i + 2])
            points = []
            j = i + 3
            while j < len(words) and words[j] not in ("NEW", "ROUTED", "FIXED", "COVER"):
                if words[j] == "(":
                    x = points[-1][0] if words[j + 1] == "*" else int(words[j + 1])
                    y = points[-1][1] if words[j + 2] == "*" else int(words[j + 2])
                    points.append((x, y))
                    j += 4
                    continue
                if words[j] in design["vias"]:
                    design["special"].append((words[0], "via", design["vias"][words[j]], points[-1], 0))
                j += 1
            if len(points) >= 2 and width > 0:
                design["special"].append((words[0], "wire", {layer}, points, width))

    design["nets"] = {}
    for words in sections.get("NETS", []):
        terms = []
        for i, word in enumerate(words):
            if word == "(":
                terms.append((words[i + 1], words[i + 2]))
        design["nets"][words[0]] = terms
    return design


class Checks:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def special_boxes(design):
    for net, kind, layers, points, width in design["special"]:
        if kind == "via":
            x, y = points
            yield net, layers, (x, y, x, y)
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                yield net, layers, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                yield net, layers, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))


def check_common(design, masters, settings, level, checks):
    units = design["units"]
    die = design["die"]

    # placement and area
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    checks.expect(not unknown, f"every master has a LEF view {unknown[:5]}")
    unplaced = [name for name, c in design["components"].items() if c["status"] == "UNPLACED"]
    checks.expect(not unplaced, f"every instance is placed ({len(unplaced)} not)")

    # routing layers
    top_signal = setting(settings, "max_routing_layer", level)
    top_supply = setting(settings, "max_supply_layer", level)
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"
                 and any(LAYERS.index(layer) > LAYERS.index(top_signal) for layer, _ in pin["boxes"])]
    checks.expect(not high_pins, f"signal pins on {top_signal} or below {high_pins[:5]}")
    supply_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for layer, _ in pin["boxes"]}
    checks.expect(supply_layers == {top_supply}, f"supply pins on {top_supply} only, found {sorted(supply_layers)}")
    high_supply = {layer for _, layers, _ in special_boxes(design) for layer in layers
                   if LAYERS.index(layer) > LAYERS.index(top_supply)}
    checks.expect(not high_supply, f"supply grid on {top_supply} or below {sorted(high_supply)}")
    for net in ("VDD", "VSS"):
        checks.expect(any(n == net for n, _, _ in special_boxes(design)), f"{net} has a grid")
    return units, die


def connections(design):
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    return net_of


def downstream(design, net_of, net):
    """Loads of a net, looking through buffers and inverters that repair added."""
    loads, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in design["nets"][net]:
            master = design["components"][component]["master"] if component != "PIN" else ""
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                if (component, "Y") in net_of:
                    nets.append(net_of[(component, "Y")])
            else:
                loads.append((component, pin))
    return loads


def trace_chains(design, chains, block_master=None):
    net_of = connections(design)
    results = []
    for chain in range(chains):
        order = []
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        complete = False
        while net is not None:
            loads = downstream(design, net_of, net)
            if ("PIN", f"scan_out[{chain}]") in loads:
                complete = True
                break
            outputs = {}
            for component, pin in loads:
                master = design["components"][component]["master"] if component != "PIN" else ""
                if pin == "SI":
                    outputs[(component, pin)] = "QN"
                elif master.startswith("DLL") and pin == "D":
                    outputs[(component, pin)] = "Q"
                elif master == block_master and pin.startswith("scan_in"):
                    outputs[(component, pin)] = pin.replace("scan_in", "scan_out")
            if len(outputs) != 1 or list(outputs)[0][0] in order:
                break
            (component, pin), output = list(outputs.items())[0]
            order.append(component)
            net = net_of.get((component, output))
        results.append((order, complete))
    return results


def clock_root(design, masters, net_of, component):
    """The port that clocks a register, through buffers and clock gates."""
    net = net_of.get((component, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        drivers = [(c, p) for c, p in design["nets"][net]
                   if c == "PIN" or p in masters[design["components"][c]["master"]]["outputs"]]
        if len(drivers) != 1:
            return None
        driver, pin = drivers[0]
        if driver == "PIN":
            return pin
        master = design["components"][driver]["master"]
        if master.startswith("ICG"):
            net = net_of.get((driver, "CLK"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = net_of.get((driver, "A"))
        else:
            return None
    return None


def check_scan(design, masters, settings, level, checks, block_master=None):
    chains = setting(settings, "scan_chains", level, int)
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in design["components"].items() if re.match(r"DFF|SDFL", c["master"])]
    checks.expect(not plain, f"every flop is a scan flop ({len(plain)} are not)")
    traced = trace_chains(design, chains, block_master)
    broken = [k for k, (_, complete) in enumerate(traced) if not complete]
    checks.expect(not broken, f"{chains} chains run from scan_in to scan_out (broken: {broken})")
    in_chains = [name for order, _ in traced for name in order if name in flops]
    checks.expect(sorted(in_chains) == sorted(flops),
                  f"each of {len(flops)} scan flops is in exactly one chain ({len(in_chains)} in chains)")
    lengths = [sum(1 for name in order if name in flops) for order, _ in traced]
    checks.expect(max(lengths) - min(lengths) <= 1, f"chain lengths within one flop {lengths}")
    ends = [order[-1] for order, _ in traced if order]
    checks.expect(not any(re.search(r"sync.*stage1", name) for name in ends),
                  "no chain ends on a synchronizer's first stage")

    # A chain that passes from one clock port's tree to another's does so
    # through a lockup latch. A block's own chain counts as the core clock.
    net_of = connections(design)
    crossings, unknown = [], set()
    for order, _ in traced:
        previous = None
        for name in order:
            master = design["components"][name]["master"]
            if master.startswith("DLL"):
                previous = None
                continue
            root = "clk" if master == block_master else clock_root(design, masters, net_of, name)
            if root is None:
                unknown.add(name)
            elif previous is not None and root != previous:
                crossings.append(name)
            previous = root
    checks.expect(not unknown, f"every chain element traced to its clock port {sorted(unknown)[:3]}")
    checks.expect(not crossings, f"a lockup latch wherever a chain changes clocks {crossings[:3]}")

    # scan_en tree
    fanout = setting(settings, "scan_buffer_fanout", level, int)
    net_of = connections(design)
    reached = set()
    widest = 0
    buffers = 0
    nets = [design["pins"]["scan_en"]["net"]] if "scan_en" in design["pins"] else []
    while nets:
        net = nets.pop()
        loads = [(c, p) for c, p in design["nets"].get(net, []) if c != "PIN" and p != "Y"]
        widest = max(widest, len(loads))
        for component, pin in loads:
            if design["components"][component]["master"].startswith("BUF"):
                buffers += 1
                if (component, "Y") in net_of:
                    nets.append(net_of[(component, "Y")])
            else:
                reached.add(component)
    missing = [name for name in flops if name not in reached]
    checks.expect(not missing, f"scan_en reaches every scan flop ({len(missing)} missed)")
    checks.expect(buffers > 0 and widest <= fanout,
                  f"scan_en is a tree of {buffers} buffers, widest net {widest} loads (at most {fanout})")


def logic_area(design, masters):
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and master["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            area += master["size"][0] * master["size"][1]
    return area


def pin_box(design, name):
    return design["pins"][name]["boxes"][0][1]


def check_tile(design, masters, settings, checks):
    level = "xbar_tile"
    units, die = check_common(design, masters, settings, level, checks)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    margin = setting(settings, "core_margin", kind=float)
    core_width, core_height = width - 2 * margin, height - 2 * margin

    # outline and utilization
    aspect = setting(settings, "aspect", level, float)
    checks.expect(abs(core_width / core_height - aspect) <= 0.05 * aspect,
                  f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.3f} (target {aspect})")
    target = setting(settings, "utilization", level, float)
    tolerance = setting(settings, "utilization_tolerance", kind=float)
    utilization = logic_area(design, masters) / (core_width * core_height)
    checks.expect(abs(utilization - target) <= tolerance,
                  f"utilization {100 * utilization:.1f}% (target {100 * target:.0f} +- {100 * tolerance:.0f})")
    blocks = [name for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")]
    checks.expect(not blocks, f"no macros in the tile {blocks[:3]}")

    # reserved M6 band
    band = [box for layer, box in design["blockages"] if layer == "M6"]
    pitch = 0.064
    band_top = max((box[3] for box in band), default=0) / units
    checks.expect(len(band) == 1 and band[0][0] <= die[0] and band[0][2] >= die[2] and band[0][1] <= die[1]
                  and abs(band_top - height / 3) <= pitch,
                  f"M6 blockage over the whole width up to {band_top:.3f} um, a third of {height:.3f} um")
    in_band = [(net, box) for net, layers, box in special_boxes(design)
               if "M6" in layers and box[1] < band_top * units]
    checks.expect(not in_band, f"no M6 strap or via in the band ({len(in_band)} shapes)")
    m6_pins = [name for name, pin in design["pins"].items()
               for layer, box in pin["boxes"] if layer == "M6" and box[1] < band_top * units]
    checks.expect(not m6_pins, f"no M6 pin in the band {m6_pins[:3]}")

    # pin sides and order
    north = [name for name in design["pins"] if re.match(r"(s|m)_axis_", name)]
    south = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and name not in north]
    wrong = [name for name in north if pin_box(design, name)[3] != die[3]]
    wrong += [name for name in south if pin_box(design, name)[1] != die[1]]
    checks.expect(not wrong, f"{len(north)} stream pins on the north edge, {len(south)} on the south {wrong[:5]}")
    flit_width = sum(1 for name in design["pins"] if name.startswith("rb_in_flit[")) // 8
    misplaced = []
    for name in design["pins"]:
        match = re.match(r"rb_in_(flit|dest|valid)\[(\d+)\]$", name)
        if match:
            per_source = {"flit": flit_width, "dest": 3, "valid": 1}[match.group(1)]
            source = int(match.group(2)) // per_source
            x = (pin_box(design, name)[0] + pin_box(design, name)[2]) / 2 / units
            low = margin + source * core_width / 8
            if not low <= x <= low + core_width / 8:
                misplaced.append(name)
    checks.expect(not misplaced, f"row-bus pins in source order, west to east {misplaced[:5]}")

    check_scan(design, masters, settings, level, checks)


def check_top(design, masters, settings, checks):
    level = "xbar_top"
    units, die = check_common(design, masters, settings, level, checks)
    tiles = {name: c for name, c in design["components"].items() if c["master"] == "xbar_tile"}
    checks.expect(len(tiles) == 8, f"eight tiles ({len(tiles)})")
    size = masters["xbar_tile"]["size"]
    boxes = {}
    for name, tile in tiles.items():
        x, y = tile["location"]
        boxes[name] = (x, y, x + round(size[0] * units), y + round(size[1] * units))
    outside = [n for n, b in boxes.items() if b[0] < die[0] or b[1] < die[1] or b[2] > die[2] or b[3] > die[3]]
    checks.expect(not outside, f"every tile inside the die {outside}")
    fixed = [n for n, tile in tiles.items() if tile["status"] != "FIXED"]
    checks.expect(not fixed, f"every tile fixed {fixed}")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2]
                and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    checks.expect(not overlaps, f"no tiles overlap {overlaps[:2]}")

    # rows, orientation and the spine
    middle = (die[1] + die[3]) / 2
    upper = sorted((n for n in boxes if boxes[n][1] > middle), key=lambda n: boxes[n][0])
    lower = sorted((n for n in boxes if boxes[n][1] < middle), key=lambda n: boxes[n][0])
    checks.expect(len(upper) == 4 and len(lower) == 4, "two rows of four tiles")
    turned = [n for n in upper if tiles[n]["orient"] != "N"] + [n for n in lower if tiles[n]["orient"] != "FS"]
    checks.expect(not turned, f"upper row as drawn, lower row mirrored about x {turned}")
    spine_bottom = max(boxes[n][3] for n in lower) / units
    spine_top = min(boxes[n][1] for n in upper) / units
    # spine height from its east-west wires, as the floorplan sizes it
    pins = masters["xbar_tile"]["pins"]
    row_bus = sum(1 for pin in pins if pin.startswith("rb_out_"))
    own = sum(1 for pin in pins if re.match(r"(credit_out|stat_|tile_idle|rst_n|scan_in|scan_out)", pin))
    shared = sum(1 for pin in pins if pin.startswith("cfg_port_enable"))
    wires = 2 * row_bus + len(tiles) * own + shared + 3
    needed = wires / ((1 / 0.048 + 1 / 0.064) * setting(settings, "spine_track_use", level, float))
    spine = spine_top - spine_bottom
    checks.expect(needed <= spine <= max(needed, 0) + 12,
                  f"spine {spine:.2f} um between the rows, {wires} wires need {needed:.2f} um")
    channel = setting(settings, "channel_width", level, float)
    gaps = [(boxes[b][0] - boxes[a][2]) / units for row in (upper, lower) for a, b in zip(row, row[1:])]
    checks.expect(all(0 <= gap <= 12.0 and abs(gap - channel) < 0.5 for gap in gaps),
                  f"channels {sorted(set(round(g, 2) for g in gaps))} um, at most 12")

    # pins by side
    west = [n for n in design["pins"] if re.match(r"(clk|axil_clk|rst_n|axil_rst_n|s_axil_)", n)]
    east = [n for n in design["pins"] if n.startswith("scan_")]
    def at_spine(name):
        box = pin_box(design, name)
        return spine_bottom * units <= (box[1] + box[3]) / 2 <= spine_top * units
    wrong = [n for n in west if pin_box(design, n)[0] != die[0] or not at_spine(n)]
    wrong += [n for n in east if pin_box(design, n)[2] != die[2] or not at_spine(n)]
    checks.expect(not wrong, f"{len(west)} clock, reset and AXI4-Lite pins west, {len(east)} scan pins east, "
                  f"at the spine {wrong[:5]}")
    stream_wrong = []
    for name in design["pins"]:
        match = re.match(r"(s|m)_axis_(\w+)\[(\d+)\]$", name)
        if not match:
            continue
        width = {"tdata": 64, "tkeep": 8, "tdest": 3}.get(match.group(2), 1)
        port = int(match.group(3)) // width
        row, column = (upper, port % 4) if port < 4 else (lower, port % 4)
        box = pin_box(design, name)
        tile = boxes[row[column]]
        edge = die[3] if row is upper else die[1]
        if not (tile[0] <= box[0] and box[2] <= tile[2] and edge in (box[1], box[3])):
            stream_wrong.append(name)
    checks.expect(not stream_wrong, f"stream pins on the die edge outside their tile {stream_wrong[:5]}")

    check_scan(design, masters, settings, level, checks, block_master="xbar_tile")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("xbar_tile", "xbar_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "common.tcl"))
    args = parser.parse_args()
    settings = read_settings(args.settings)
    masters = read_lef(KIT_LEFS + args.lef)
    design = read_def(args.def_file)
    checks = Checks()
    if args.level == "xbar_tile":
        check_tile(design, masters, settings, checks)
    else:
        check_top(design, masters, settings, checks)
    print(f"check_floorplan: {args.level} {'FAIL' if checks.failures else 'PASS'}, {checks.failures} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
