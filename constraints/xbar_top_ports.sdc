# xbar_top boundary, shared by both modes

# Every input is driven by a buffer of drive 4. Stream outputs go to the MAC
# next to the block (4 fF). AXI4-Lite and scan outputs start the chip's long
# wires to the management logic and the tester, so they see 10 fF up to the
# first repeater.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {s_axis_tready* m_axis_*} -filter "direction == output"]
set_load 10 [get_ports {s_axil_* scan_out*} -filter "direction == output"]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# streams, next to the MAC
set stream_in [get_ports {s_axis_* m_axis_*} -filter "direction == input"]
set stream_out [get_ports {s_axis_* m_axis_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 400 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

# AXI4-Lite, from the management logic across the die
set axil_in [get_ports s_axil_* -filter "direction == input"]
set axil_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axil_outside -max 1000 $axil_in
set_input_delay {*}$axil_outside -min 0 $axil_in
set_output_delay {*}$axil_outside -max 1000 $axil_out
set_output_delay {*}$axil_outside -min 0 $axil_out

# earliest scan arrival, the latest is set by mode
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# rst_n is asynchronous and reaches only its two-flop synchronizer. Its path is
# bounded at one core period, so the pin is sampled on the edge that the reset
# latency in the interface counts from.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# A hold check has no meaning on a pin without a clock.
set_false_path -hold -from [get_ports rst_n]
# axil_rst_n likewise, bounded at half of an axil_clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports axil_rst_n]
# A hold check has no meaning on a pin without a clock.
set_false_path -hold -from [get_ports axil_rst_n]
# A zero input delay on each reset gives the placement timer a launch clock,
# so it counts the synchronizer's first stage as constrained; the bound above
# still sets the limit, and both pins stay asynchronous crossings.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
