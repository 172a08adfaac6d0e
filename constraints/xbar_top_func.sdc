# xbar_top, functional mode

# times in ps, loads in fF, as the ASAP7 libraries give them
set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock, divided by two outside with coincident rising edges
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports axil_clk]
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

# Hold scan_en at 0: the chains do not shift in functional mode, and the
# clock gates then follow their enables alone.
set_case_analysis 0 [get_ports scan_en]

# boundary, port budgets and resets
source [file join [file dirname [info script]] xbar_top_ports.sdc]

# scan ports, still timed at the core clock
set_input_delay {*}$core_outside -max 300 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
