# run from the repository root after synth_fp.ys: sta -exit tests/unit/time_fp.tcl

# ss corner, lvt and rvt
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
  foreach group {SIMPLE AO OA} {
    read_liberty $libraries/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
}
read_liberty $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# placement, scan and ocv take the rest of the cycle
set required_slack 250
set failures 0

# register inputs of one stage, found from the nets their outputs drive
proc stage_slack {patterns} {
  set ends {}
  foreach pin [get_pins -of_objects [get_nets -quiet $patterns] -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] != 0} {
      lappend ends [get_pins [get_full_name $cell]/D]
    }
  }
  if {[llength $ends] == 0} {
    return -inf
  }
  set path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $ends] 0]
  return [get_property $path slack]
}

proc time_unit {unit stages} {
  global required_slack failures

  read_verilog build/fp/$unit.v
  link_design $unit
  create_clock -name clk -period 1000 [get_ports clk]

  set cells [llength [get_cells *]]
  set flops [llength [all_registers -edge_triggered]]
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format full -digits 1
  set path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins]] 0]
  set slack [get_property $path slack]
  foreach {stage patterns} $stages {
    set stage_slack [stage_slack $patterns]
    puts [format "%s %s: worst slack %.1f ps" $unit $stage $stage_slack]
    if {$stage_slack < $required_slack} {
      puts "$unit: stage $stage below $required_slack ps or missing"
      incr failures
    }
  }
  puts [format "%s: %d cells, %d flops, worst register-to-register slack %.1f ps" $unit $cells $flops $slack]
  if {$slack < $required_slack} {
    puts "$unit: slack below $required_slack ps"
    incr failures
  }
}

# stage name and the registers it loads
time_unit esc_fadd {align {s1_*} add {s2_*} round {y*}}
time_unit esc_fmul {partial {s1_*} product {s2_*} round {s3_*} pack {y*}}

if {$failures != 0} {
  exit 1
}
