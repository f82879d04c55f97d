source /opt/signoff/sdc.tcl

# scan ports in functional mode, with the budget of the links
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable and test mode never change in functional operation. They
# change only between shifts, when every clock runs at the shift rate of a
# tenth of the core clock, so their paths get ten cycles and keep their
# hold check at the launch edge.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
