source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# field input
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 450 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# field output
set_output_delay {*}$core_outside -max 400 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# register port
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 2000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# both resets are asynchronous at the pin and go only into their two-stage
# synchronizers, so they get a bound instead of a budget and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# A tile masks its result valid with its reset pin. The tile's reset copy and
# its write-back queue's copy are loaded from one register in the same cycle,
# so the queue is in reset whenever a falling copy reaches the valid, and the
# valid is low on both sides of a release (reset_mask testbench assertions).
# In functional mode no path from the copy through the valid is ever taken.
set_false_path -from [get_pins {u_ctrl.tile_rst_n*/CLK}] -through [get_pins {u_tile*/res_valid}]

# the register port crosses between clk and reg_clk as level request and
# acknowledge through two-stage synchronizers, with address, data and read
# data held while the levels cross. The bound keeps each crossing wire short
# against the synchronizers' settling time; hold has no meaning between
# unrelated clocks.
set register_domain [all_registers -clock reg_clk]
set core_domain [all_registers -clock clk]
set_max_delay 1000 -ignore_clock_latency -from $register_domain -to $core_domain
set_max_delay 1000 -ignore_clock_latency -from $core_domain -to $register_domain
set_false_path -hold -from $register_domain -to $core_domain
set_false_path -hold -from $core_domain -to $register_domain
