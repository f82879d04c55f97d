source /opt/signoff/sdc.tcl

# scan ports in functional mode; chain 20 runs on reg_clk
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [concat [get_ports {scan_en test_mode}] [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 450 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 450 [get_ports {scan_in[20]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$register_outside -max 400 [get_ports {scan_out[20]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[20]}]

# Ten cycles on the scan ports, in cycles of the capturing clock, since scan
# enable, timed on clk, also reaches the registers of reg_clk. scan_en and
# test_mode change at least ten cycles apart (assertion test_pins_settle in
# esc_cluster). scan_in reaches only scan inputs, which capture only while
# scan_en is high, when the clocks run at the shift rate. scan_out is
# undefined in functional operation.
set_multicycle_path -setup -end 10 -from [get_ports {scan_en test_mode scan_in[*]}]
set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode scan_in[*]}]
set_multicycle_path -setup -end 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -end 9 -to [get_ports {scan_out[*]}]
