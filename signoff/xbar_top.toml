# Top level: the implementation's part of its sign-off
include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"

# Every tool's time-out is tripled. The routing check's rule pass ran past
# its 30 minutes with the tile's drawn abstract (run 011), and the top's DRC
# and mutant runs take 40 to 45 minutes in all; no run has tried less.
patience = 3

# axil_clk is clk divided by two outside the block, with coincident rising edges
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/xbar_top/synth.v"
def = "build/layout/xbar_top/9_eco.def"
gds = "build/layout/xbar_top/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

# Full load is the workload run's traffic window, in which every input takes
# a flit on every edge. Supply enters from the bump array, 50 um apart in both
# directions with VDD and VSS alternating, each bump on the M9 strap of its
# net (the floorplan's power grid stage lists them).
[power]
workload = "+test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
sources.VDD = [
  ["M9", 25.500, 25.000], ["M9", 25.500, 125.000], ["M9", 75.500, 75.000], ["M9", 125.500, 25.000],
  ["M9", 125.500, 125.000], ["M9", 175.500, 75.000], ["M9", 225.500, 25.000], ["M9", 225.500, 125.000],
  ["M9", 275.500, 75.000], ["M9", 325.500, 25.000], ["M9", 325.500, 125.000], ["M9", 375.500, 75.000],
]
sources.VSS = [
  ["M9", 22.900, 75.000], ["M9", 72.900, 25.000], ["M9", 72.900, 125.000], ["M9", 122.900, 75.000],
  ["M9", 172.900, 25.000], ["M9", 172.900, 125.000], ["M9", 222.900, 75.000], ["M9", 272.900, 25.000],
  ["M9", 272.900, 125.000], ["M9", 322.900, 75.000], ["M9", 372.900, 25.000], ["M9", 372.900, 125.000],
]

# the port tile, hardened once and placed eight times
[[macro]]
name = "xbar_tile"
lef = "build/layout/abstract/xbar_tile.lef"
gds = "build/layout/xbar_tile/9_eco.gds"
lib = { slow = "build/layout/abstract/xbar_tile_SS.lib", typical = "build/layout/abstract/xbar_tile_TT.lib", fast = "build/layout/abstract/xbar_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout. The RTL passes the tiles' chains straight through, and in layout each tile's scan_in is driven by the last flop of a top segment. A tile reads scan_in only while scan_en is 1 (its own sign-off compares it with scan_en held at 0), so the pins are held in the functional comparison."

# Registers sit at word addresses and every writable field lies in bits 15
# to 0, so the low address bits, the upper write data and its strobes are
# not read.
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
  "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
  "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
  "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
  "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "word addresses, and bits 31 to 16 of every register are reserved or read-only, so writes there are ignored as the interface specifies"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the axil_clk tree to the clk tree, inserted in layout"

# the raw resets reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on its own clock"

# The root gates' enable registers are clocked from the ungated trunk, next
# to their gates and ahead of the tree's registers, so that the enable has
# its whole cycle into the gate. The wake input from s_axis_tvalid makes
# them port registers.
[[timing.offset]]
name = ["g_idle*.u_idle_ctrl.clock_enable*"]
reason = "root clock gate enable registers, clocked early from the ungated trunk by design so that the enable reaches the gate within the cycle"

# scan ports, at the core clock in func and against the tester in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# functional ports keep their budgets in shift
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# outputs that start long chip wires
[[timing.port]]
name = "s_axil_*"
load_ff = 10

[[timing.port]]
name = "scan_out*"
load_ff = 10

# every input driven by a chip buffer of drive 4
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
