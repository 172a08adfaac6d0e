"""Static IR drop of the tile and the top at full load and at 1.25 times it, and a map of each supply net."""
import argparse
import csv
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["xbar_tile", "xbar_top"]
NETS = ["VDD", "VSS"]
SCALE = 1.25

# A bump lands on its M9 strap over the strap's width.
BUMP_SIZE_UM = 1.6


class CheckError(Exception):
    pass


def limit_pct(level):
    limits = tomllib.loads((ROOT / f"signoff/{level}.limits.toml").read_text())
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise CheckError(f"no ir_drop_pct in signoff/{level}.limits.toml")


def scopes_of(path):
    scopes = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            scopes[fields[0]] = {"level": fields[1], "instance": fields[2], "scope": fields[3]}
    return scopes


def total_power(path):
    try:
        return json.loads(Path(path).read_text())["Total"]["total"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"no full-load power in {path} ({error})")


def pin_feeds(def_path, net):
    """Points along each of a net's pin shapes on its highest layer, a square of the shape's width each."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        raise CheckError(f"{def_path}: no units or pins")
    scale = float(units.group(1))
    shapes = []
    for pin in re.split(r"\n\s*- ", pins.group(1)):
        if not re.search(r"\+ NET " + net + r"\b", pin):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", pin)
        if not place or place.group(3) != "N":
            raise CheckError(f"{def_path}: {net} pin not placed upright")
        origin = (int(place.group(1)), int(place.group(2)))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin):
            box = [(origin[0] + int(x1)) / scale, (origin[1] + int(y1)) / scale,
                   (origin[0] + int(x2)) / scale, (origin[1] + int(y2)) / scale]
            shapes.append((layer, box))
    if not shapes:
        raise CheckError(f"{def_path}: no {net} pin")
    top = max(int(layer.lstrip("M")) for layer, _ in shapes)
    points = []
    for layer, (x1, y1, x2, y2) in shapes:
        if int(layer.lstrip("M")) != top:
            continue
        width = min(x2 - x1, y2 - y1)
        steps = max(1, round(max(x2 - x1, y2 - y1) / width))
        for step in range(steps):
            share = (step + 0.5) / steps
            if x2 - x1 >= y2 - y1:
                points.append((x1 + share * (x2 - x1), (y1 + y2) / 2, width))
            else:
                points.append(((x1 + x2) / 2, y1 + share * (y2 - y1), width))
    return points


def write_sources(path, points, volts):
    path.write_text("".join(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts}\n" for x, y, size in points))


def inputs(args):
    """Activity scope, the tiles' power at the top and the bump feeds of one level."""
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    scopes = scopes_of(args.scopes)
    tiles = {name: entry for name, entry in scopes.items() if entry["level"] == "xbar_tile"}
    if not tiles:
        raise CheckError(f"no tile scope in {args.scopes}")
    power = {name: total_power(Path(args.power) / "xbar_tile" / f"{name}.json") for name in tiles}
    if args.level == "xbar_tile":
        # the tile with the most full-load power stands for all eight
        worst = max(power, key=power.get)
        (out_dir / "scope.txt").write_text(tiles[worst]["scope"] + "\n")
        counts = []
        for net in NETS:
            points = pin_feeds(args.def_file, net)
            write_sources(out_dir / f"sources_{net}.csv", points, args.volts if net == "VDD" else 0.0)
            counts.append(f"{len(points)} {net} feed points")
        print(f"ir: {worst} draws the most at full load, {power[worst] * 1e3:.3f} mW; " + ", ".join(counts))
        return
    if "top" not in scopes:
        raise CheckError("the top's IR drop needs the top's own activity")
    (out_dir / "scope.txt").write_text(scopes["top"]["scope"] + "\n")
    (out_dir / "block_power.txt").write_text(
        "".join(f"{tiles[name]['instance']} {power[name]:.6e}\n" for name in sorted(tiles)))
    feeds = {net: [] for net in NETS}
    for line in Path(args.bumps).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or fields[0] not in feeds:
            raise CheckError(f"{args.bumps}: unreadable line '{line}'")
        feeds[fields[0]].append((float(fields[2]), float(fields[3])))
    for net, points in feeds.items():
        if not points:
            raise CheckError(f"{args.bumps}: no {net} bump")
        write_sources(out_dir / f"sources_{net}.csv", [(x, y, BUMP_SIZE_UM) for x, y in points],
                      args.volts if net == "VDD" else 0.0)
    print(f"ir: {len(tiles)} tiles at their full-load power, "
          + ", ".join(f"{len(points)} {net} bumps" for net, points in feeds.items()))


def read_voltages(path):
    """(x, y, voltage, instance) of each supply pin in a voltage file."""
    if not path.is_file():
        raise CheckError(f"no voltage file {path}")
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]),
                               row["Instance"]))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: unreadable row {row}")
    if not points:
        raise CheckError(f"{path}: no pin voltages")
    return points


def drop_of(point, net, volts):
    return volts - point[2] if net == "VDD" else point[2]


def worst_point(points, net, volts):
    return max(points, key=lambda point: drop_of(point, net, volts))


def worst_drop(points, net, volts):
    return drop_of(worst_point(points, net, volts), net, volts)


def level_figures(results, level, net, volts):
    """Worst drop of one level and net at full load and at 1.25 times, in percent of the supply."""
    full = worst_drop(read_voltages(results / level / f"{net}_full.csv"), net, volts)
    scaled = worst_drop(read_voltages(results / level / f"{net}_scaled.csv"), net, volts)
    return 100 * full / volts, 100 * scaled / volts


def levels_sum(results, volts):
    """The two levels' drops at 1.25 times full load added up, against the sum of their limits, one line a net."""
    limit = SCALE * sum(limit_pct(level) for level in LEVELS)
    lines = []
    failed = False
    for net in NETS:
        scaled = [level_figures(results, level, net, volts)[1] for level in LEVELS]
        verdict = "PASS" if sum(scaled) <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"ir both levels {net} {verdict}: " + " + ".join(f"{value:.3f}%" for value in scaled)
                     + f" = {sum(scaled):.3f}% at {SCALE} times full load, limit {limit:.2f}%")
    return lines, failed


def report(args):
    results = Path(args.results)
    failed = False
    for level in LEVELS:
        limit = limit_pct(level)
        for net in NETS:
            try:
                full_pct, scaled_pct = level_figures(results, level, net, args.volts)
            except CheckError as error:
                print(f"ir {level} {net} FAIL: {error}")
                failed = True
                continue
            verdict = "PASS" if full_pct <= limit and scaled_pct <= SCALE * limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"ir {level} {net} {verdict}: {full_pct:.3f}% ({full_pct / 100 * args.volts * 1e3:.2f} mV) "
                  f"at full load, {scaled_pct:.3f}% at {SCALE} times, limits {limit}% and {SCALE * limit:.2f}% "
                  f"of {args.volts} V")
    try:
        lines, sum_failed = levels_sum(results, args.volts)
    except CheckError as error:
        lines, sum_failed = [f"ir both levels FAIL: {error}"], True
    print("\n".join(lines))
    return 1 if failed or sum_failed else 0


# Layout facts for naming the worst spot of a map

DEF_STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                        r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           re.M)
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# units of the tile and the top, from instance names
UNITS = [
    (re.compile(r"^e0_"), "E0 stage"),
    (re.compile(r"^g_xp\\?\[(\d+)\\?\]\."), "crosspoint buffer {}"),
    (re.compile(r"^g_idle\\?\[(\d+)\\?\]\."), "idle controller {}"),
    (re.compile(r"^g_rep\\?\[(\d+)\\?\]\."), "row-bus repeater {}"),
    (re.compile(r"^(u_\w+?)\."), "{}"),
]


def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def read_layout(path, nets):
    """Die, cell placements, supply stripes and M6 blockages of a DEF, in um."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no layout {path}")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    cells = {name: (master, int(x) / scale, int(y) / scale)
             for name, master, x, y in DEF_COMPONENT.findall(def_section(text, "COMPONENTS", path))}
    if not cells:
        raise CheckError(f"{path}: no placed component")
    stripes = {net: [] for net in nets}
    special = def_section(text, "SPECIALNETS", path)
    for block in re.split(r"\n\s*- ", special):
        net = block.split(None, 1)[0] if block.strip() else ""
        if net not in stripes:
            continue
        for layer, width, x1, y1, x2, y2 in DEF_STRIPE.findall(block):
            if int(width) == 0:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes[net].append((layer, int(width) / scale, int(x1) / scale, int(y1) / scale, int(x2) / scale,
                                 int(y2) / scale))
    for net, found in stripes.items():
        if not found:
            raise CheckError(f"{path}: no {net} stripe")
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for x1, y1, x2, y2 in re.findall(r"LAYER M6\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         match.group(1)):
            blockages.append(tuple(int(value) / scale for value in (x1, y1, x2, y2)))
    return {"die": tuple(int(value) / scale for value in die.groups()), "cells": cells, "stripes": stripes,
            "m6_blockages": blockages}


def tile_boxes(top, tile):
    """Port number and box of each tile placed in the top."""
    width = tile["die"][2] - tile["die"][0]
    height = tile["die"][3] - tile["die"][1]
    boxes = {}
    for name, (master, x, y) in top["cells"].items():
        if master != "xbar_tile":
            continue
        port = re.search(r"\[(\d+)\\?\]", name)
        if not port:
            raise CheckError(f"tile instance {name} has no port number")
        boxes[int(port.group(1))] = (x, y, x + width, y + height)
    if not boxes:
        raise CheckError("no tile in the top's layout")
    return boxes


def top_region(x, y, boxes):
    """Where a point of the top lies: in a tile, the spine, an edge strip or a channel."""
    for port, (x1, y1, x2, y2) in sorted(boxes.items()):
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"inside tile {port}"
    upper = [box for box in boxes.values() if box[1] > min(b[1] for b in boxes.values())]
    lower = [box for box in boxes.values() if box not in upper]
    spine_bottom = max(box[3] for box in lower)
    spine_top = min(box[1] for box in upper)
    if spine_bottom <= y <= spine_top:
        beside = [(min(abs(y - box[3]), abs(y - box[1])), port) for port, box in boxes.items()
                  if box[0] <= x <= box[2]]
        where = f"in the spine ({spine_bottom:.2f} to {spine_top:.2f} um)"
        return where + (f", beside tile {min(beside)[1]}" if beside else ", between the tile columns")
    if y > max(box[3] for box in upper):
        return "in the north edge strip"
    if y < min(box[1] for box in lower):
        return "in the south edge strip"
    row = sorted((box[0], port) for port, box in boxes.items() if box[1] <= y <= box[3])
    west = [port for left, port in row if boxes[port][2] <= x]
    east = [port for left, port in row if left >= x]
    if west and east:
        return f"in the channel between tiles {west[-1]} and {east[0]}"
    return f"beside tile {(west or east)[0]}, at the die edge"


def nearest_stripes(x, y, stripes):
    """Distance from a point to the nearest stripe of each layer, with the stripe's position."""
    nearest = {}
    for layer, width, x1, y1, x2, y2 in stripes:
        horizontal = y1 == y2
        if horizontal:
            along = max(min(x1, x2) - x, 0.0, x - max(x1, x2))
            distance = max(abs(y - y1) - width / 2, 0.0) + along
            place = f"y {y1:.2f}"
        else:
            along = max(min(y1, y2) - y, 0.0, y - max(y1, y2))
            distance = max(abs(x - x1) - width / 2, 0.0) + along
            place = f"x {x1:.2f}"
        if layer not in nearest or distance < nearest[layer][0]:
            nearest[layer] = (distance, place)
    return [f"{layer} at {place} ({distance:.2f} um away)"
            for layer, (distance, place) in sorted(nearest.items(), key=lambda item: int(item[0][1:]))]


def unit_of(instance):
    for pattern, label in UNITS:
        match = pattern.search(instance)
        if match:
            return label.format(*match.groups())
    return ""


def read_feeds(path):
    feeds = []
    for line in Path(path).read_text().splitlines():
        fields = [field.strip() for field in line.split(",")]
        try:
            feeds.append((float(fields[0]), float(fields[1])))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unreadable feed '{line}'")
    if not feeds:
        raise CheckError(f"{path}: no feed point")
    return feeds


def describe_worst(level, net, points, worst, layout, boxes, feeds):
    """Lines that name the worst spot of a map: place, cell, unit, straps and feed."""
    x, y, _, instance = worst
    if instance not in layout["cells"]:
        raise CheckError(f"{level} {net}: worst pin's instance {instance} is not in the layout")
    master = layout["cells"][instance][0]
    lines = [f"at ({x:.2f}, {y:.2f}) um, pin {net} of {instance} ({master})"]
    if PHYSICAL_CELL.match(master):
        logic = [point for point in points if not PHYSICAL_CELL.match(layout["cells"].get(point[3], ("",))[0])]
        if logic:
            near = min(logic, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
            lines.append(f"next to {near[3]} ({layout['cells'].get(near[3], ('?',))[0]}) at "
                         f"({near[0]:.2f}, {near[1]:.2f}) um")
    unit = unit_of(instance)
    if level == "xbar_tile":
        if not layout["m6_blockages"]:
            raise CheckError("the tile's layout has no M6 band blockage")
        band_top = max(box[3] for box in layout["m6_blockages"])
        where = f"in the band (below y {band_top:.2f} um)" if y < band_top else f"above the band (y {band_top:.2f} um)"
    else:
        where = top_region(x, y, boxes)
    lines.append(where + (f", {unit}" if unit else ""))
    lines.append(f"nearest {net} straps: " + ", ".join(nearest_stripes(x, y, layout["stripes"][net])))
    feed = min(feeds, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
    what = "bump" if level == "xbar_top" else "feed point on the M6 supply pins"
    lines.append(f"nearest {what} at ({feed[0]:.2f}, {feed[1]:.2f}) um, "
                 f"{((feed[0] - x) ** 2 + (feed[1] - y) ** 2) ** 0.5:.2f} um away")
    return lines


def colour(share):
    """Blue at no drop through green and yellow to red at the top of the scale."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def drop_grid(points, net, volts, die):
    """Worst drop in each bin of the die, and the bin size in um."""
    left, bottom, right, top = die
    # bins no finer than a pair of rows, so that each holds pins of both rails' rows
    bin_um = max(max(right - left, top - bottom) / 720, 0.6)
    columns = int((right - left) / bin_um) + 1
    rows = int((top - bottom) / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    for point in points:
        column = min(max(int((point[0] - left) / bin_um), 0), columns - 1)
        row = min(max(int((point[1] - bottom) / bin_um), 0), rows - 1)
        drop = drop_of(point, net, volts)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    # Narrow gaps between pins take their neighbours' worst drop; wider ones,
    # such as the tiles seen from the top, stay blank.
    for _ in range(2):
        filled = [row[:] for row in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is None:
                    near = [grid[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                    (row, column + 1))
                            if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                    if near:
                        filled[row][column] = max(near)
        grid = filled
    return grid, bin_um


BACKGROUND = 0x202020


def draw_map(path, grid, bin_um, die, full_scale_pct, volts, title, worst, label, outlines):
    """The drop grid as a KLayout picture, with outlines, the worst spot and a colour scale."""
    import klayout.db as kdb
    import klayout.lay as klay

    levels = 40
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("IR_MAP")
    heat = [kdb.Region() for _ in range(levels)]
    left, bottom, right, top = die
    full_scale = full_scale_pct / 100 * volts
    for row, values in enumerate(grid):
        for column, drop in enumerate(values):
            if drop is None:
                continue
            level = min(int(drop / full_scale * (levels - 1) + 0.5), levels - 1)
            x = left + column * bin_um
            y = bottom + row * bin_um
            heat[level].insert(kdb.DBox(x, y, x + bin_um, y + bin_um).to_itype(layout.dbu))

    # colour scale below the map
    width = right - left
    text_size = 0.018 * width
    bar_bottom = bottom - 3.2 * text_size
    for level in range(levels):
        x = left + width * level / levels
        heat[level].insert(kdb.DBox(x, bar_bottom, x + width / levels, bar_bottom + text_size).to_itype(layout.dbu))

    def label_at(string, x, y, halign=kdb.HAlign.HAlignCenter):
        label = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        label.size = text_size
        label.font = 2
        label.halign = halign
        label.valign = kdb.VAlign.VAlignCenter
        return label

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()

    def add_layer(index, rgb, filled=True, width=1):
        properties = klay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.fill_color = rgb
        properties.frame_color = rgb
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for level, region in enumerate(heat):
        index = layout.layer(level + 1, 0)
        cell.shapes(index).insert(region.merged())
        red, green, blue = colour(level / (levels - 1))
        add_layer(index, (red << 16) | (green << 8) | blue)

    # Outlines, the worst spot and the texts. Texts take the view's text
    # colour, and their layer the background's, which hides the origin mark
    # that KLayout draws at each text.
    ink = layout.layer(100, 0)
    add_layer(ink, 0xFFFFFF, filled=False, width=2)
    labels = layout.layer(101, 0)
    add_layer(labels, BACKGROUND, filled=False)
    cell.shapes(ink).insert(kdb.DBox(left, bottom, right, top))
    for name, (x1, y1, x2, y2) in outlines:
        cell.shapes(ink).insert(kdb.DBox(x1, y1, x2, y2))
        cell.shapes(labels).insert(label_at(name, (x1 + x2) / 2, (y1 + y2) / 2))
    x, y = worst
    radius = 0.018 * width
    ring = kdb.DPolygon.ellipse(kdb.DBox(x - radius, y - radius, x + radius, y + radius), 48)
    cell.shapes(ink).insert(ring)
    cell.shapes(ink).insert(kdb.DPath([kdb.DPoint(x - 2 * radius, y), kdb.DPoint(x + 2 * radius, y)], 0))
    cell.shapes(ink).insert(kdb.DPath([kdb.DPoint(x, y - 2 * radius), kdb.DPoint(x, y + 2 * radius)], 0))
    label_x = x + 1.2 * radius if x < left + 0.6 * width else x - 1.2 * radius
    left_aligned = label_x > x
    cell.shapes(labels).insert(label_at(label, label_x, y + 1.6 * radius,
                                        kdb.HAlign.HAlignLeft if left_aligned else kdb.HAlign.HAlignRight))
    cell.shapes(labels).insert(label_at(title, left, top + 1.2 * text_size, kdb.HAlign.HAlignLeft))
    cell.shapes(labels).insert(label_at("0%", left, bar_bottom - 1.2 * text_size, kdb.HAlign.HAlignLeft))
    cell.shapes(labels).insert(label_at(f"{full_scale_pct:.2f}%", right, bar_bottom - 1.2 * text_size,
                                        kdb.HAlign.HAlignRight))
    cell.shapes(labels).insert(label_at("drop at full load, % of the supply", left + width / 2,
                                        bar_bottom - 1.2 * text_size))

    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("text-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    frame = kdb.DBox(left - 0.02 * width, bar_bottom - 2.8 * text_size, right + 0.02 * width,
                     top + 2.6 * text_size)
    view.zoom_box(frame)
    pixels_wide = 1600
    path.unlink(missing_ok=True)
    view.save_image(str(path), pixels_wide, round(pixels_wide * frame.height() / frame.width()))
    if not path.is_file():
        raise CheckError(f"KLayout wrote no picture {path}")


def maps(args):
    """Full-load map of each level and net, and the worst spot of each named."""
    results = Path(args.results)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    layouts = {"xbar_tile": read_layout(args.tile_def, NETS), "xbar_top": read_layout(args.top_def, NETS)}
    boxes = tile_boxes(layouts["xbar_top"], layouts["xbar_tile"])
    scope = (results / "xbar_tile/scope.txt").read_text().strip()
    lines = ["Static IR-drop maps at full load, TT", "",
             textwrap.fill(f"Generated by checks/ir_drop.py (make ir-maps) from the static IR analysis in {results}. "
                           f"The tile carries the activity of its most loaded instance ({scope}) and is fed along its "
                           f"M6 supply pins. The top carries every tile at its own full-load power and is fed at the "
                           f"bumps.", 78), ""]
    for level in LEVELS:
        limit = limit_pct(level)
        feeds = {net: read_feeds(results / level / f"sources_{net}.csv") for net in NETS}
        for net in NETS:
            points = read_voltages(results / level / f"{net}_full.csv")
            full_pct, scaled_pct = level_figures(results, level, net, args.volts)
            worst = worst_point(points, net, args.volts)
            picture = out_dir / f"{level}_{net}.png"
            grid, bin_um = drop_grid(points, net, args.volts, layouts[level]["die"])
            outlines = ([(f"tile {port}", box) for port, box in sorted(boxes.items())] if level == "xbar_top"
                        else [("band", box) for box in layouts[level]["m6_blockages"]])
            title = (f"{level} {net} at full load: worst {full_pct:.3f}% "
                     f"({full_pct / 100 * args.volts * 1e3:.2f} mV), {scaled_pct:.3f}% at {SCALE}x")
            draw_map(picture, grid, bin_um, layouts[level]["die"], max(limit, full_pct), args.volts, title,
                     worst[:2], f"worst {full_pct:.3f}%", outlines)
            lines.append(f"{level} {net}: {picture}")
            lines.append(f"  worst {full_pct:.3f}% ({full_pct / 100 * args.volts * 1e3:.2f} mV) at full load, "
                         f"{scaled_pct:.3f}% at {SCALE} times, limits {limit}% and {SCALE * limit:.2f}%")
            lines += ["  " + line for line in describe_worst(level, net, points, worst, layouts[level], boxes,
                                                              feeds[net])]
            lines.append("")
    sums, failed = levels_sum(results, args.volts)
    lines += sums
    (out_dir / "worst_spots.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("inputs", help="activity scope, tile power and feeds of one level")
    step.add_argument("--level", choices=LEVELS, required=True)
    step.add_argument("--power", required=True, help="full-load power results of the level's run")
    step.add_argument("--scopes", required=True)
    step.add_argument("--bumps", help="the top's bump feed points")
    step.add_argument("--def", dest="def_file", help="the tile's layout, for its supply pins")
    step.add_argument("--volts", type=float, required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("report", help="worst drop of each level and net, and verdict")
    step.add_argument("--results", required=True)
    step.add_argument("--volts", type=float, required=True)
    step = commands.add_parser("maps", help="map of each level and net with its worst spot named")
    step.add_argument("--results", required=True)
    step.add_argument("--volts", type=float, required=True)
    step.add_argument("--tile-def", required=True)
    step.add_argument("--top-def", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "inputs":
            if args.level == "xbar_top" and not args.bumps:
                raise CheckError("the top needs its bump feeds")
            if args.level == "xbar_tile" and not args.def_file:
                raise CheckError("the tile needs its layout for its supply pins")
            inputs(args)
        elif args.command == "maps":
            return maps(args)
        else:
            return report(args)
    except CheckError as error:
        print(f"ir FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
