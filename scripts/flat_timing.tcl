set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set reports $env(FLAT_REPORTS)
file mkdir $reports
set failures 0
set figures 0

# FLAT_ONLY names the checks to run, for the selftest; links need clocks
set only [expr {[info exists env(FLAT_ONLY)] ? $env(FLAT_ONLY) : ""}]
if {"links" in $only} {
  lappend only clocks
}

proc wanted {check} {
  global only
  return [expr {$only eq "" || $check in $only}]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc figure {name value limit} {
  global mode corner failures figures
  if {$limit eq "-"} {
    set verdict INFO
  } elseif {![string is double -strict $value]} {
    set verdict FAIL
  } else {
    regexp {^(<=|>=|==)(.*)$} $limit -> relation bound
    set verdict [expr {[expr "$value $relation $bound"] ? "PASS" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  incr figures
  puts "FIGURE $name $mode $corner $value $limit $verdict"
}

proc step {name script} {
  global mode corner failures
  set start [clock seconds]
  if {[catch {uplevel #0 $script} message]} {
    incr failures
    puts "STEP $name $mode $corner FAIL [lindex [split $message \n] 0]"
    return 0
  }
  puts "STEP $name $mode $corner PASS [expr {[clock seconds] - $start}] s"
  return 1
}

proc finish {} {
  global mode corner failures figures
  puts "SESSION $mode $corner DONE $figures figures, $failures failed"
  exit [expr {$failures > 0}]
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# libraries
set libraries {}
step libraries {
  set library_dir $env(FLAT_LIBRARY_DIR)
  set process [dict get {ss SS ff FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                 SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
      lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}$suffix
    }
  }
  # the SRAM has a typical view only, and its time unit is ns, so it goes
  # after the standard cells to keep ps as the session's unit
  lappend libraries $library_dir/fakeram7_64x256.lib
  foreach library $libraries {
    require_file $library
    read_liberty $library
  }
}

# netlists
set tiles {}
set linked [step link {
  require_file $env(FLAT_TILE_NETLIST)
  require_file $env(FLAT_TOP_NETLIST)
  read_verilog $env(FLAT_TILE_NETLIST)
  read_verilog $env(FLAT_TOP_NETLIST)
  if {![link_design esc_cluster]} {
    error "esc_cluster did not link"
  }
  foreach instance [get_cells -filter "ref_name == esc_tile" *] {
    lappend tiles [get_full_name $instance]
  }
  set tiles [lsort -dictionary $tiles]
  if {[llength $tiles] != 8} {
    error "expected 8 tile instances, found [llength $tiles]: $tiles"
  }
  foreach tile $tiles {
    if {[[lindex [get_cells $tile] 0] is_leaf]} {
      error "$tile is linked to a Liberty cell or a black box, not to the tile's netlist"
    }
  }
  # link_design makes a black box of any cell that it cannot find
  set black_boxes {}
  foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
      lappend black_boxes [get_full_name $instance]
    }
  }
  if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no Liberty cell, for example [lindex $black_boxes 0]"
  }
}]
if {!$linked} {
  finish
}

# parasitics
proc leaf_loads {net} {
  set count 0
  set pins [[$net highest_connected_net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] || [$other is_top_level_port] && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

set annotated [step parasitics {
  require_file $env(FLAT_TOP_SPEF)
  require_file $env(FLAT_TILE_SPEF)
  # the top goes first: a later read at the top level replaces the networks
  # of the nets that cross into the tiles, which the tiles' reads extend
  read_spef $env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $env(FLAT_TILE_SPEF)
  }
}]
if {!$annotated} {
  finish
}

if {[wanted annotation]} {
  step annotation {
    set listing $reports/annotation.rpt
    report_parasitic_annotation -report_unannotated > $listing
    set counts [dict create]
    foreach level {top tile} {
      foreach kind {unannotated partial dangling} {
        dict set counts $kind,$level 0
      }
    }
    set kind ""
    set stream [open $listing]
    while {[gets $stream line] >= 0} {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
        set kind unannotated
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
        set kind partial
      } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
        if {[get_pins -quiet $name] ne ""} {
          set net [[lindex [get_pins $name] 0] net]
        } elseif {[get_ports -quiet $name] ne ""} {
          set net [lindex [concat [get_nets -quiet $name] NULL] 0]
        } else {
          close $stream
          error "annotation report names $name, which is neither a pin nor a port"
        }
        set level [expr {[regexp {^u_tile\d+/} $name] ? "tile" : "top"}]
        # a driver whose net has no load carries no timing
        if {$kind eq "unannotated" && ($net eq "NULL" || [leaf_loads $net] == 0)} {
          dict incr counts dangling,$level
        } else {
          dict incr counts $kind,$level
        }
      } elseif {[string trim $line] ne ""} {
        close $stream
        error "unparsed line in the annotation report: $line"
      }
    }
    close $stream
    if {$kind ne "partial"} {
      error "the annotation report has no count of partially annotated drivers"
    }
    foreach level {top tile} {
      figure flat_unannotated_nets_$level [dict get $counts unannotated,$level] ==0
      figure flat_partial_nets_$level [dict get $counts partial,$level] ==0
      figure flat_dangling_nets_$level [dict get $counts dangling,$level] -
    }
  }
}
if {![wanted setup] && ![wanted hold] && ![wanted clocks]} {
  finish
}

# constraints
proc record_uncertainty {command operation} {
  if {[lindex $command 1] eq "-setup"} {
    foreach clock [get_clocks [lindex $command 3]] {
      dict set ::clock_setup_uncertainty [get_name $clock] [lindex $command 2]
    }
  }
}

set sdc_files $env(FLAT_SDC)
set constrained [step constraints {
  # at_mean_arrival measures the propagated tree only once this is set
  set ::clock_tree_built 1
  set ::clock_setup_uncertainty [dict create]
  trace add execution set_clock_uncertainty enter record_uncertainty
  cd $env(FLAT_ROOT)
  foreach sdc $sdc_files {
    require_file $sdc
    read_sdc $sdc
  }
  trace remove execution set_clock_uncertainty enter record_uncertainty
  set_propagated_clock [all_clocks]
  if {[llength [get_clocks -quiet clk]] != 1} {
    error "the constraints define no clock clk"
  }
}]

if {!$constrained} {
  finish
}

# setup and hold
proc check_paths {side} {
  global reports
  set min_max [dict get {setup max hold min} $side]
  set worst [sta::worst_slack_cmd $min_max]
  if {abs($worst) > 1e-3} {
    error "no constrained $side check"
  }
  figure flat_${side}_wns_ps [ps $worst] >=0
  figure flat_${side}_tns_ps [ps [sta::total_negative_slack_cmd $min_max]] >=0
  figure flat_${side}_violations [sta::endpoint_violation_count $min_max] ==0
  report_checks -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $reports/$side.rpt
  report_checks -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $reports/${side}_violations.rpt
}

if {$corner eq "ss" && [wanted setup]} {
  step setup {
    check_paths setup
  }
}
if {[wanted hold]} {
  step hold {
    check_paths hold
  }
}

if {$mode ne "func" || $corner ne "ss" || ![wanted clocks]} {
  finish
}

# clock insertion delay and skew
proc leaf_pins {pin} {
  set found {}
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  set pins [[$net highest_connected_net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# {clock ps} of the rising edge at a clock pin; an empty clock when none arrives
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    return {"" 0}
  }
  return [list [lindex [$path tag] 3] [expr {[$path arrival] * 1e12}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set tile_means [dict create]
step clocks {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![regexp {^(ICG|fakeram)} [get_property [$pin instance] ref_name]]} {
      lappend sinks $pin
    }
  }
  set sram_count 0
  foreach instance [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
    lappend sinks [get_pins [get_full_name $instance]/clk]
    incr sram_count
  }
  figure flat_clock_sram_pins $sram_count ==12

  # the arrivals count the SDC's driving cell at the clk port, whose share
  # shows at the port's own loads
  set port_drive 0
  foreach load [leaf_pins [sta::get_port_pin [get_ports clk]]] {
    if {[$load is_load]} {
      set port_drive [expr {max($port_drive, [lindex [clock_arrival $load max] 1])}]
    }
  }
  figure flat_clock_port_loads_ps [format %.1f $port_drive] -

  set arrivals [dict create]
  set register_clock 0
  set unclocked {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    lassign [clock_arrival $pin max] clock late
    lassign [clock_arrival $pin min] early_clock early
    if {$clock eq "" || $early_clock eq ""} {
      lappend unclocked $name
      continue
    }
    if {$clock ne "clk"} {
      incr register_clock
      continue
    }
    set middle [expr {($late + $early) / 2}]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      set group sram
    } elseif {[regexp {^(u_tile\d+)/} $name -> tile]} {
      set group tile
      dict lappend tile_means $tile $middle
    } else {
      set group top
    }
    dict lappend arrivals $group [list $name $late $early]
  }

  set report [open $reports/clocks.rpt w]
  puts $report [format "%-6s %7s %9s %9s %9s %9s %9s" group sinks latest earliest mean spread "spread early"]
  set all {}
  foreach group {top tile sram} {
    if {![dict exists $arrivals $group]} {
      figure flat_clock_sinks_$group 0 >=1
      continue
    }
    set entries [dict get $arrivals $group]
    lappend all {*}$entries
    set late [lmap entry $entries {lindex $entry 1}]
    set early [lmap entry $entries {lindex $entry 2}]
    set middle [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    set spread_early [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    puts $report [format "%-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $entries] \
      [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [mean $middle] $spread $spread_early]
    figure flat_clock_sinks_$group [llength $entries] -
    figure flat_clock_mean_${group}_ps [format %.1f [mean $middle]] -
    figure flat_clock_spread_${group}_ps [format %.1f $spread] -
  }

  figure flat_clock_unclocked_sinks [llength $unclocked] ==0
  figure flat_clock_reg_clk_sinks $register_clock -
  if {![llength $all]} {
    close $report
    error "clk reaches no register and no SRAM"
  }
  set late [lmap entry $all {lindex $entry 1}]
  set early [lmap entry $all {lindex $entry 2}]
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$late]}]
  set skew_early [expr {[tcl::mathfunc::max {*}$early] - $earliest}]
  figure flat_clock_latency_max_ps [format %.1f $latest] <=595
  figure flat_clock_latency_min_ps [format %.1f $earliest] -
  figure flat_clock_mean_ps [format %.1f [mean [lmap entry $all {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]]] -
  figure flat_clock_skew_ps [format %.1f [expr {max($skew, $skew_early)}]] <=100
  figure flat_clock_skew_ocv_ps [format %.1f [expr {$latest - $earliest}]] -

  puts $report "\nlatest late arrivals"
  foreach entry [lrange [lsort -real -decreasing -index 1 $all] 0 9] {
    puts $report [format "%9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts $report "\nearliest early arrivals"
  foreach entry [lrange [lsort -real -increasing -index 2 $all] 0 9] {
    puts $report [format "%9.1f  %s" [lindex $entry 2] [lindex $entry 0]]
  }
  puts $report "\nunclocked sinks: [llength $unclocked]"
  foreach name [lrange $unclocked 0 49] {
    puts $report "  $name"
  }
  close $report
  if {[dict size $tile_means] != [llength $tiles]} {
    error "clock arrivals reach registers of [dict size $tile_means] tiles of [llength $tiles]"
  }
}

# tile link budgets
proc link_group {port} {
  foreach {pattern group} {op_ready op_ready op_* op_in rst_n rst_n clk_en clk_en res_ready res_ready
                           res_* res_out busy busy} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return ""
}


# {rise {arrival required} fall {arrival required}} in ps of the latest data
# at a pin. The path's tag is never read, because it spells out every
# exception that the path is under, and the domain crossings name every
# register: reading it made the link step run for hours. The required time is
# the one stored with the path, since asking for a pin's worst slack path
# makes OpenSTA search again for the paths that its CRPR pruning dropped.
proc latest_data {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach rf {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
    if {$path ne "NULL"} {
      set required [$path required]
      dict set times $rf [list [expr {[$path arrival] * 1e12}] \
        [expr {abs($required) < 1e-3 ? $required * 1e12 : ""}]]
    }
  }
  return $times
}

if {![wanted links]} {
  finish
}
step links {
  sta::find_requireds
  set clock [get_clocks clk]
  set period [get_property $clock period]
  if {![dict exists $::clock_setup_uncertainty clk]} {
    error "the constraints set no setup uncertainty on clk"
  }
  set uncertainty [dict get $::clock_setup_uncertainty clk]
  set limits {op_in 300 rst_n 300 clk_en 300 res_ready 300 op_ready 400 res_out 400 busy 400}
  set report [open $reports/links.rpt w]
  puts $report "The boundary net's wire counts to the top side. Reference: mean clock arrival of the tile's registers."
  puts $report "Outputs: period [format %.0f $period] ps, setup uncertainty $uncertainty ps.\n"
  puts $report [format "%-8s %-10s %6s %9s %9s  %s" tile group pins reference worst "worst pin"]
  set untimed {}
  foreach tile $tiles {
    set reference [mean [dict get $tile_means $tile]]
    set worst [dict create]
    set counts [dict create]
    foreach pin [get_pins $tile/*] {
      set port [string range [get_full_name $pin] [string length $tile/] end]
      set group [link_group $port]
      if {$group eq ""} {
        continue
      }
      dict incr counts $group
      set inside {}
      set outside {}
      set driver ""
      foreach leaf [leaf_pins $pin] {
        set name [get_full_name $leaf]
        if {[$leaf is_driver]} {
          set driver $leaf
        } elseif {[string first $tile/ $name] == 0} {
          lappend inside $leaf
        } else {
          lappend outside $leaf
        }
      }
      set used ""
      if {[get_property $pin direction] eq "input"} {
        foreach load $inside {
          dict for {rf times} [latest_data $load] {
            set value [expr {[lindex $times 0] - $reference}]
            if {$used eq "" || $value > $used} {
              set used $value
            }
          }
        }
      } elseif {$driver ne ""} {
        set launch [latest_data $driver]
        foreach load $outside {
          dict for {rf times} [latest_data $load] {
            lassign $times arrival required
            if {$required eq "" || ![dict exists $launch $rf]} {
              continue
            }
            set wire [expr {$arrival - [lindex [dict get $launch $rf] 0]}]
            set value [expr {$period + $reference - $uncertainty - ($required - $wire)}]
            if {$used eq "" || $value > $used} {
              set used $value
            }
          }
        }
      }
      if {$used eq ""} {
        lappend untimed [get_full_name $pin]
        continue
      }
      if {![dict exists $worst $group] || $used > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $used $port]
      }
    }
    dict for {group limit} $limits {
      if {![dict exists $worst $group]} {
        figure flat_link_${group}_${tile}_ps none <=$limit
        continue
      }
      lassign [dict get $worst $group] used port
      figure flat_link_${group}_${tile}_ps [format %.1f $used] <=$limit
      puts $report [format "%-8s %-10s %6d %9.1f %9.1f  %s" $tile $group [dict get $counts $group] $reference $used $port]
    }
  }
  puts $report "\npins without timing: [llength $untimed]"
  foreach name $untimed {
    puts $report "  $name"
  }
  close $report
  figure flat_link_untimed_pins [llength $untimed] ==0
}

finish
