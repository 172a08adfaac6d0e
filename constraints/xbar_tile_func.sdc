# xbar_tile, functional mode

# times in ps, loads in fF, as the ASAP7 libraries give them
set_units -time ps -capacitance fF

# core clock, the tile's gated clock from its root gate in the top
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en at 0: the chains do not shift in functional mode, and the entry
# clock gates then follow their write enables alone.
set_case_analysis 0 [get_ports scan_en]

# boundary and partition budgets
source [file join [file dirname [info script]] xbar_tile_ports.sdc]

# scan chains, still timed at the core clock
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
