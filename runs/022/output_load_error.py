"""Tile model minus flat slack at the tiles' output pins, by the load of the top's net behind each pin.

Reads the top's parasitics and the .pins and .model files that make tile-model leaves in the power folder.
"""
import argparse
import re
import statistics
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="power folder of a layout, as make tile-model leaves it")
parser.add_argument("--corner", default="SS")
parser.add_argument("--side", choices=["setup", "hold"], default="setup")
parser.add_argument("--direction", choices=["output", "input"], default="output")
args = parser.parse_args()
power = Path(args.power)
column = 1 if args.side == "setup" else 2

# net of every instance pin, and total capacitance of every net in fF
names = {}
capacitance = {}
net_of = {}
net = None
connections = False
for line in (power / "views" / "xbar_top_9_eco.spef").read_text().splitlines():
    if net is None and not line.startswith("*D_NET"):
        match = re.match(r"\*(\d+) (\S+)$", line.strip())
        if match:
            names["*" + match.group(1)] = match.group(2)
    if line.startswith("*D_NET"):
        fields = line.split()
        net = names.get(fields[1], fields[1])
        capacitance[net] = float(fields[2]) * 1000
        connections = False
    elif line.startswith("*CONN"):
        connections = True
    elif line.startswith(("*CAP", "*RES")):
        connections = False
    elif line.startswith("*END"):
        net = None
    elif connections and net and line.startswith("*I"):
        instance, pin = line.split()[1].rsplit(":", 1)
        net_of[(names.get(instance, instance).replace("\\", ""), pin.replace("\\", ""))] = net
if not capacitance:
    raise SystemExit("no nets in the top's parasitics")


def pins(path):
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "pin":
            found[(fields[1], fields[2])] = fields[3:]
    if not found:
        raise SystemExit(f"no tile pins in {path}")
    return found


flat = pins(power / f"flat_9_eco/func_{args.corner}.pins")
model = pins(power / f"flat_9_eco/func_{args.corner}.model")
rows = []
for key, values in flat.items():
    if values[0] != args.direction or values[column] == "none" or model[key][column] == "none":
        continue
    if key not in net_of:
        raise SystemExit(f"no net found for {key}")
    rows.append((float(model[key][column]) - float(values[column]), capacitance[net_of[key]]))

print(f"load fF       pins  loosest  tightest  (model minus flat, {args.direction}s, func {args.corner} {args.side}, ps)")
for low, high in [(0, 6), (6, 10), (10, 15), (15, 20), (20, 40), (40, 1000)]:
    band = [difference for difference, load in rows if low <= load < high]
    if band:
        print(f"{low:>3} to {high:<4} {len(band):>6}  {max(band):+7.2f}  {min(band):+8.2f}")
