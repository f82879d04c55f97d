source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# setup only: hold waits for the clock tree
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
