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

# One shift period on the scan ports: ten clk cycles (10 ns, the shift rate
# of 100 MHz), less the port budgets above. scan_en and test_mode change at
# least ten clk cycles apart (assertion test_pins_settle in esc_cluster).
# scan_in reaches only scan inputs, which capture only while scan_en is high,
# when the clocks run at the shift rate. scan_out is undefined in functional
# operation. The counts are in cycles of the capturing clock (-end): ten at
# the registers of clk and at the ports timed on clk.
set_multicycle_path -setup -end 10 -from [get_ports {scan_en test_mode scan_in[*]}]
set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode scan_in[*]}]
set_multicycle_path -setup -end 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -end 9 -to [get_ports {scan_out[*]}]

# The same 10 ns at the registers of reg_clk (chain 20 and the register
# port's clock gates) is two of reg_clk's 5 ns cycles, also from scan_en and
# test_mode, which are timed on clk; these narrower paths take precedence
# over the ten cycles above.
set_multicycle_path -setup -end 2 -from [get_ports {scan_en test_mode scan_in[20]}] -to [get_clocks reg_clk]
set_multicycle_path -hold -end 1 -from [get_ports {scan_en test_mode scan_in[20]}] -to [get_clocks reg_clk]
set_multicycle_path -setup -end 2 -from [get_clocks reg_clk] -to [get_ports {scan_out[20]}]
set_multicycle_path -hold -end 1 -from [get_clocks reg_clk] -to [get_ports {scan_out[20]}]
