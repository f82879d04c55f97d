source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# shift holds scan enable and test mode high, so every clock gate is open
# and each register takes its scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# every port of the tile at the tester's budget
set outside [at_mean_arrival clk]
set shift_inputs [get_ports {op_valid op_data[*] op_last rst_n clk_en res_ready scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
