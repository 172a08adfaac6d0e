# Port tile, hardened once and placed eight times

kind = "block"
kit = "asap7"

# twice the planned 23,000 instances
cells = 46000

# 3% at 1.25 times full-load power is 2.4% at full load, of which the tile takes 0.6%
[limits]
ir_drop_pct = 0.6

# M6 is the tile's highest layer, and a third of its tracks stays free for the top's row buses
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 90.72 x 61.02 um, 52% starting utilization at crosspoint depth 8
[[goal]]
figure = "die_area_um2"
max = 5536
