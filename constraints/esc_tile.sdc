source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads; the timing views leave the driver out, since
# write_timing_model would fold it into every arc of the tile
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# operand link and control from the feeder
set outside [at_mean_arrival clk]
set link_inputs [get_ports {op_valid op_data[*] op_last rst_n clk_en}]
set_input_delay {*}$outside -max 300 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# result link and busy to the write-back
set_output_delay {*}$outside -max 400 [get_ports {res_valid res_data[*] res_last busy}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*] res_last busy}]
set_input_delay {*}$outside -max 300 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
