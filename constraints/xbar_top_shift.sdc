# xbar_top, scan shift mode

# times in ps, loads in fF, as the ASAP7 libraries give them
set_units -time ps -capacitance fF

# The tester drives the same 10 ns clock into both clock ports, so the two
# clocks keep their names and are timed together as in functional mode.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name axil_clk -period 10000 -waveform {0 5000} [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# the two clock pins may be 25 ps apart at the boundary
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 33 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 33 -from [get_clocks axil_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en at 1: every flop shifts, and every clock gate is held open
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# boundary, port budgets and resets, the same times as in functional mode
source [file join [file dirname [info script]] xbar_top_ports.sdc]

# scan ports, against the tester
set_input_delay {*}$core_outside -max 3000 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
