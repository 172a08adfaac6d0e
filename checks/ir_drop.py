"""Static IR drop of the tile and the top at full load and at 1.25 times it, with a map of each supply net."""
import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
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
    if not path.is_file():
        raise CheckError(f"no voltage file {path}")
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                raise CheckError(f"{path}: unreadable row {row}")
    if not points:
        raise CheckError(f"{path}: no pin voltages")
    return points


def worst_drop(points, net, volts):
    if net == "VDD":
        return max(volts - v for _, _, v in points)
    return max(v for _, _, v in points)


# A 3x5 font, enough for the map's scale
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "m": "000000110111101", "x": "000101010101000",
}


def colour(share):
    """Blue at no drop through green and yellow to red at the top of the scale."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, scale=2, ink=(255, 255, 255)):
    for character in text:
        glyph = FONT.get(character, FONT[" "])
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            py, px = y + row * scale + dy, x + column * scale + dx
                            if 0 <= py < len(pixels) and 0 <= px < len(pixels[0]):
                                pixels[py][px] = ink
        x += 4 * scale


def draw_map(path, points, net, volts, full_scale_pct, title):
    """Worst drop in each bin of the level, with a scale bar from 0 to full_scale_pct."""
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    left, bottom = min(xs), min(ys)
    span = max(max(xs) - left, max(ys) - bottom, 1.0)
    # bins no finer than a pair of rows, so that each holds pins of both rails' rows
    bin_um = max(span / 720, 0.6)
    zoom = max(1, round(720 / (span / bin_um)))
    columns = int((max(xs) - left) / bin_um) + 1
    rows = int((max(ys) - bottom) / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, v in points:
        drop = (volts - v) if net == "VDD" else v
        column = int((x - left) / bin_um)
        row = rows - 1 - int((y - bottom) / bin_um)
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
    full_scale = full_scale_pct / 100 * volts
    margin = 12
    bar = 40
    width = columns * zoom
    height = rows * zoom
    pixels = [[(30, 30, 30)] * (width + 2 * margin) for _ in range(height + 2 * margin + bar)]
    for row in range(height):
        for column in range(width):
            drop = grid[row // zoom][column // zoom]
            if drop is not None:
                pixels[row + margin][column + margin] = colour(drop / full_scale)
    top = height + 2 * margin
    for column in range(width):
        for row in range(8):
            pixels[top + row][column + margin] = colour(column / max(width - 1, 1))
    draw_text(pixels, margin, top + 12, "0%")
    label = f"{full_scale_pct:.2f}%"
    draw_text(pixels, margin + width - len(label) * 8, top + 12, label)
    draw_text(pixels, margin + width // 2 - len(title) * 4, top + 12, title)
    write_png(path, pixels)


def report(args):
    results = Path(args.results)
    failed = False
    for level in LEVELS:
        limit = limit_pct(level)
        for net in NETS:
            try:
                full = worst_drop(read_voltages(results / level / f"{net}_full.csv"), net, args.volts)
                scaled_points = read_voltages(results / level / f"{net}_scaled.csv")
                scaled = worst_drop(scaled_points, net, args.volts)
            except CheckError as error:
                print(f"ir {level} {net} FAIL: {error}")
                failed = True
                continue
            full_pct = 100 * full / args.volts
            scaled_pct = 100 * scaled / args.volts
            verdict = "PASS" if full_pct <= limit and scaled_pct <= SCALE * limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"ir {level} {net} {verdict}: {full_pct:.3f}% ({full * 1e3:.2f} mV) at full load, "
                  f"{scaled_pct:.3f}% at {SCALE} times, limits {limit}% and {SCALE * limit:.2f}% of {args.volts} V")
            picture = results / f"{level}_{net}.png"
            draw_map(picture, read_voltages(results / level / f"{net}_full.csv"), net, args.volts,
                     max(limit, full_pct), f"{net} {full_pct:.2f}%")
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
    step = commands.add_parser("report", help="worst drop of each level and net, maps and verdict")
    step.add_argument("--results", required=True)
    step.add_argument("--volts", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "inputs":
            if args.level == "xbar_top" and not args.bumps:
                raise CheckError("the top needs its bump feeds")
            if args.level == "xbar_tile" and not args.def_file:
                raise CheckError("the tile needs its layout for its supply pins")
            inputs(args)
        else:
            return report(args)
    except CheckError as error:
        print(f"ir FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
