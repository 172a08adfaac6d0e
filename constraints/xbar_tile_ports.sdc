# xbar_tile boundary, shared by both modes

# Every input is driven by a repeater, register or tie cell of the top, all
# of drive 4 or less. Every output sees about 15 um of top wire and the input
# of the top's first repeater, which is 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# earliest arrival, every port
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# row bus from the repeaters
set_input_delay {*}$outside -max 600 [get_ports {rb_in_valid* rb_in_dest* rb_in_flit*}]

# row bus to the repeater, and to every idle controller for the wake
set_output_delay {*}$outside -max 750 [get_ports {rb_out_valid rb_out_dest*}]
set_output_delay {*}$outside -max 450 [get_ports rb_out_flit*]

# credits, tile to tile across the top with no register
set_output_delay {*}$outside -max 750 [get_ports credit_out*]
set_input_delay {*}$outside -max 650 [get_ports credit_in*]

# idle controller
set_output_delay {*}$outside -max 500 [get_ports tile_idle]

# reset stage and configuration copy in the spine
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -max 550 [get_ports cfg_port_enable*]

# Tied to the tile's number at the top and static, but timed like the reset
# stage all the same.
set_input_delay {*}$outside -max 500 [get_ports port_id*]

# counter events
set_output_delay {*}$outside -max 600 [get_ports {stat_flit_out stat_pkt_out stat_bypass stat_drop}]

# streams, 400 ps outside the top and the top's port buffer
set_input_delay {*}$outside -max 450 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tdest* s_axis_tvalid m_axis_tready}]
set_output_delay {*}$outside -max 450 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 500 [get_ports s_axis_tready]
