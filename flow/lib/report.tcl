source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_worst_slack -max -digits 1 > $report
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
set slow [expr {[env_var_exists_and_non_empty CORNERS] ? {-scenes slow} : {}}]
set fast [expr {[env_var_exists_and_non_empty CORNERS] ? {-scenes fast} : {}}]
report_checks {*}$slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks {*}$fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -4 $report]
