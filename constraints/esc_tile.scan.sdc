source /opt/signoff/sdc.tcl

# scan ports in functional mode, with the budget of the links
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan enable and test mode never change in functional operation, and the
# scan ports carry data only while scan enable is high. Both happen only at
# the shift rate, a tenth of the core clock, so these paths get ten cycles
# and keep their hold check at the launch edge.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
