# Port tile: the implementation's part of its sign-off
include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"

[files]
synth = "build/synth/xbar_tile/synth.v"
def = "build/layout/xbar_tile/9_eco.def"
gds = "build/layout/xbar_tile/9_eco.gds"

# full load: the workload run's traffic window, every input at line rate
[power]
workload = "+test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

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

# The sequence tag (bits 73 to 79 of each source's flit) is read only by the
# retire assertion in the crosspoint buffer, so synthesis keeps no logic for it.
[[allow]]
what = "unread_input"
names = [
  "rb_in_flit[73]", "rb_in_flit[74]", "rb_in_flit[75]", "rb_in_flit[76]", "rb_in_flit[77]", "rb_in_flit[78]", "rb_in_flit[79]",
  "rb_in_flit[153]", "rb_in_flit[154]", "rb_in_flit[155]", "rb_in_flit[156]", "rb_in_flit[157]", "rb_in_flit[158]", "rb_in_flit[159]",
  "rb_in_flit[233]", "rb_in_flit[234]", "rb_in_flit[235]", "rb_in_flit[236]", "rb_in_flit[237]", "rb_in_flit[238]", "rb_in_flit[239]",
  "rb_in_flit[313]", "rb_in_flit[314]", "rb_in_flit[315]", "rb_in_flit[316]", "rb_in_flit[317]", "rb_in_flit[318]", "rb_in_flit[319]",
  "rb_in_flit[393]", "rb_in_flit[394]", "rb_in_flit[395]", "rb_in_flit[396]", "rb_in_flit[397]", "rb_in_flit[398]", "rb_in_flit[399]",
  "rb_in_flit[473]", "rb_in_flit[474]", "rb_in_flit[475]", "rb_in_flit[476]", "rb_in_flit[477]", "rb_in_flit[478]", "rb_in_flit[479]",
  "rb_in_flit[553]", "rb_in_flit[554]", "rb_in_flit[555]", "rb_in_flit[556]", "rb_in_flit[557]", "rb_in_flit[558]", "rb_in_flit[559]",
  "rb_in_flit[633]", "rb_in_flit[634]", "rb_in_flit[635]", "rb_in_flit[636]", "rb_in_flit[637]", "rb_in_flit[638]", "rb_in_flit[639]",
]
reason = "the row-bus sequence tag is checked by assertions only and drives no logic in the tile"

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
