# Port tile: the implementation's part of its sign-off
include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"

[files]
synth = "build/synth/xbar_tile/synth.v"
def = "build/layout/xbar_tile/5_scan_stitch.def"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

# Scan flops are swapped in and the chains stitched in layout, so the RTL
# has the scan ports with scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"

# Partition budgets, derived from the floorplan in the specification's
# section on partition budgets. Scan ports first, by mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# row bus
[[timing.port]]
name = "rb_in_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "rb_out_valid"
output_ns = [0.0, 0.75]

[[timing.port]]
name = "rb_out_dest*"
output_ns = [0.0, 0.75]

[[timing.port]]
name = "rb_out_flit*"
output_ns = [0.0, 0.45]

# credits, tile to tile with no register in the top
[[timing.port]]
name = "credit_out*"
output_ns = [0.0, 0.75]

[[timing.port]]
name = "credit_in*"
input_ns = [0.0, 0.65]

# idle controller, reset stage, configuration and counter events
[[timing.port]]
name = "tile_idle"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_port_enable*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "port_id*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.6]

# streams: 400 ps outside the top and the short top wire to the north edge
[[timing.port]]
name = "s_axis_tready"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# every input driven by a top buffer of drive 4, every output loaded by 4 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
