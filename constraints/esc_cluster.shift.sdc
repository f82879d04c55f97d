source /opt/signoff/sdc.tcl

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# shift holds scan enable and test mode high, so every clock gate is open
# and each register takes its scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# every port at the tester's budget, each on the clock of its registers
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set core_inputs [concat [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}] \
  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [concat [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] \
  [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[20]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[20]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$register_outside -max 3000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 3000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# the resets stay asynchronous in shift, bounded into their synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# the register port crossing keeps its functional bound in shift.
set register_domain [all_registers -clock reg_clk]
set core_domain [all_registers -clock clk]
set_max_delay 1000 -ignore_clock_latency -from $register_domain -to $core_domain
set_max_delay 1000 -ignore_clock_latency -from $core_domain -to $register_domain
set_false_path -hold -from $register_domain -to $core_domain
set_false_path -hold -from $core_domain -to $register_domain
