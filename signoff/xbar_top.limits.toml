# Top level: spine logic and the eight port tiles

kind = "block"
kit = "asap7"

# twice the planned 11,000 cells of top logic
cells = 22000

# 3% at 1.25 times full-load power is 2.4% at full load, of which the top takes 1.8%
[limits]
ir_drop_pct = 1.8

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# AXI4-Lite clock, divided from the core clock
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stream ports, next to the MAC
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# AXI4-Lite, from management logic across the die
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# one flit per cycle on each of eight ports, every input to a distinct output
[[goal]]
figure = "bench_throughput_gbps"
min = 512

# ingress handshake to egress handshake, without contention
[[goal]]
figure = "bench_bypass_latency_cycles"
max = 7

# outline at RTL freeze: 387.072 x 155.52 um, eight tiles, three channels and the spine
[[goal]]
figure = "die_area_um2"
max = 60198
