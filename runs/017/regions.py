#!/usr/bin/env python3
"""Overflowed gcells and worst static drop of the top, by floorplan region."""
import argparse
import csv
import re
import sys

# floorplan of the top, um (run 017): tile rows, spine, channels
DIE_HEIGHT = 155.52
MARGIN = 4.32
SPINE = (65.34, 90.18)
GAPS = [(0.0, 4.32), (95.04, 100.224), (190.944, 196.128), (286.848, 292.032), (382.752, 387.072)]


def region(x, y):
    if y < MARGIN or y > DIE_HEIGHT - MARGIN:
        return "edge strips"
    if SPINE[0] < y < SPINE[1]:
        return "spine, west half" if x < 193.536 else "spine, east half"
    if any(left <= x <= right for left, right in GAPS):
        return "channel rows"
    return "over the tiles"


def congestion(path):
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
               r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    markers = re.findall(pattern, text, re.S)
    if text.count("violation type") != len(markers):
        sys.exit(f"{path}: {text.count('violation type')} markers, {len(markers)} read")
    counts = {}
    for direction, _, _, _, x1, y1, x2, y2 in markers:
        key = region((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
        counts.setdefault(key, [0, 0])
        counts[key][0 if direction == "Horizontal" else 1] += 1
    print(f"{len(markers)} overflowed gcells")
    for key in sorted(counts):
        print(f"  {key:18s} {sum(counts[key]):5d}  ({counts[key][0]} horizontal, {counts[key][1]} vertical)")


def drop(path, volts, ground):
    worst = {}
    with open(path) as data:
        for row in csv.DictReader(data):
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            value = voltage if ground else volts - voltage
            key = region(x, y)
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, x, y, row["Instance"])
    if not worst:
        sys.exit(f"{path}: no node read")
    for key in sorted(worst):
        value, x, y, instance = worst[key]
        print(f"  {key:18s} {value * 1000:6.2f} mV {value / volts * 100:5.2f}%  at ({x:.2f}, {y:.2f}) {instance}")


parser = argparse.ArgumentParser()
parser.add_argument("--congestion")
parser.add_argument("--voltage")
parser.add_argument("--ground", action="store_true", help="the voltage file is of a ground net")
parser.add_argument("--volts", type=float, default=0.70)
arguments = parser.parse_args()
if arguments.congestion:
    congestion(arguments.congestion)
if arguments.voltage:
    drop(arguments.voltage, arguments.volts, arguments.ground)
