"""Zero-delay simulation models of the ASAP7 cells in every threshold voltage, from the kit's RVT Verilog."""
import argparse
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
VT_TAGS = ["R", "L", "SL"]

# physical cells, which the kit's Verilog leaves out
PHYSICAL_CELLS = [
    "TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
    "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10",
]

# The kit's models differ between flavours only in timing, which is dropped here.
SUFFIX = "_ASAP7_75t_R"

# Every flop and latch output is delayed by one step of the models' 10 ps
# precision. The clock trees have no delay in this simulation, so without it a
# flop behind a deeper tree would take its neighbour's new value in the same
# edge and a chain would shift two places at once.
OUTPUT_DELAY = "#0.01"

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
TIMING = re.compile(r"^\s*// Timing\b.*?(?=^endmodule)", re.S | re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")
STATE_OUTPUT = re.compile(r"^(\s*)buf\s*\((\s*Q|\s*QN)\s*,", re.M)


def module_text(text):
    # The timing checks drive the delayed_ copies of the inputs. Without them
    # each copy is assigned from its input, as a simulator does when the
    # checks are off.
    if "// Timing" not in text and "delayed_" in text:
        raise ValueError("no timing section in " + text.split("(")[0])
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", text, re.M):
        inputs.update(name.strip() for name in declaration.split(","))
    copies = sorted(set(DELAYED.findall(text)) & inputs)
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in copies)
    text = TIMING.sub(assigns, text)
    if re.search(r"\baltos_(dff|latch)", text) and "GCLK" not in text:
        text, count = STATE_OUTPUT.subn(r"\1buf " + OUTPUT_DELAY + r" (\2,", text)
        if count == 0:
            raise ValueError("no state output found in " + text.split("(")[0])
    return text


def build(kit_dir):
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        path = kit_dir / name
        text = path.read_text()
        for match in BLOCK.finditer(text):
            kind, cell = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(cell, match.group(0))
            elif cell.endswith(SUFFIX):
                modules.setdefault(cell, module_text(match.group(0)))
    if not modules or "altos_dff" not in primitives:
        raise ValueError(f"no cell models found in {kit_dir}")

    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for tag in VT_TAGS:
        for cell, text in modules.items():
            renamed = cell[: -len(SUFFIX)] + "_ASAP7_75t_" + tag
            lines.append(text.replace(cell, renamed, 1))
        for cell in PHYSICAL_CELLS:
            lines.append(f"module {cell}_ASAP7_75t_{tag};\nendmodule")
    lines.append("`endcelldefine")
    return "\n".join(lines) + "\n", len(modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        text, count = build(args.kit)
    except (OSError, ValueError) as error:
        print(f"cell models: FAIL, {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"cell models: {count} cells in {len(VT_TAGS)} flavours written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
