# xbar_tile, scan shift mode

# times in ps, loads in fF, as the ASAP7 libraries give them
set_units -time ps -capacitance fF

# shift clock on the core clock port
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en at 1: every flop shifts, and every entry clock gate is held
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# boundary and partition budgets, the same times as in functional mode
source [file join [file dirname [info script]] xbar_tile_ports.sdc]

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
