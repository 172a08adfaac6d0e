# Top level: the implementation's part of its sign-off
include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"

# axil_clk is clk divided by two outside the block, with coincident rising edges
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/xbar_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

# the port tile, hardened once and placed eight times
[[macro]]
name = "xbar_tile"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL passes the tiles' chains straight through"

# the raw resets reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift"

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
