source $::env(SCRIPTS_DIR)/load.tcl

# the routed block of the base flow, with its extracted parasitics
set base $::env(BASE_RESULTS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_1_fill.odb
read_sdc $base/6_1_fill.sdc

# the scan hook's port buffers and nets carried the port's bracketed name,
# which the extractor's SPEF and the netlist spell differently
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\]_scan_buffer$} [$inst getName] -> port bit]} {
    $inst rename ${port}_${bit}_buffer
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\]_scan_net$} [$net getName] -> port bit]} {
    $net rename ${port}_${bit}_net
  }
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $base/6_final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

proc take_up_wires {inst} {
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Split the load of one net among ECO_SPLIT_GROUPS buffers of type
# ECO_SPLIT_BUFFER, each placed at the centre of its loads. The loads are
# grouped by location (k-means on the pin positions, from an even split by y).
proc split_net {block driver_name groups buffer} {
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    utl::error FLW 985 "ECO split: no cell $driver_name"
  }
  set net NULL
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 984 "ECO split: $driver_name drives no net"
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list [$term getInst] $term $x $y]
    }
  }
  set count [llength $loads]
  if {$count < 2 * $groups} {
    utl::error FLW 983 "ECO split: [$net getName] has only $count loads for $groups groups"
  }
  # start from an even split by height, then move each load to the nearest centre
  set sorted [lsort -integer -index 3 $loads]
  set centres {}
  for {set g 0} {$g < $groups} {incr g} {
    set pick [lindex $sorted [expr {($g * 2 + 1) * $count / (2 * $groups)}]]
    lappend centres [list [lindex $pick 2] [lindex $pick 3]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $groups {}]
    foreach load $loads {
      set best 0
      set best_distance -1
      for {set g 0} {$g < $groups} {incr g} {
        lassign [lindex $centres $g] cx cy
        set d [expr {abs([lindex $load 2] - $cx) + abs([lindex $load 3] - $cy)}]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $g
          set best_distance $d
        }
      }
      lset members $best [concat [lindex $members $best] [list $load]]
    }
    set centres {}
    foreach group $members {
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 2]}]
        set sy [expr {$sy + [lindex $load 3]}]
      }
      set n [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
  set units [$block getDbUnitsPerMicron]
  for {set g 0} {$g < $groups} {incr g} {
    set group [lindex $members $g]
    if {[llength $group] == 0} {
      continue
    }
    set pins {}
    foreach load $group {
      lappend pins [get_pins [[lindex $load 0] getName]/[[[lindex $load 1] getMTerm] getName]]
    }
    lassign [lindex $centres $g] cx cy
    set name eco_split_${driver_name}_$g
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {double($cx) / $units}] [expr {double($cy) / $units}]] \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 982 "ECO split: [llength $group] loads of [$net getName] behind $name at\
      [format %.2f [expr {double($cx) / $units}]] [format %.2f [expr {double($cy) / $units}]] um"
  }
}

# Slew misses of extracted wires that repair at global route did not see.
# Either the stock repair reads the extracted parasitics, with a margin for
# the new wires, or the nets named in ECO_SPLIT ("driver groups" pairs) have
# their loads split among new buffers, which leaves every other net alone.
set eco_split [expr {[info exists ::env(ECO_SPLIT)] ? $::env(ECO_SPLIT) : ""}]
if {$::env(ECO_REPAIR) || $eco_split ne ""} {
  remove_fillers
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # ECO_REROUTE_ALL routes the whole block again from a new global route
  # after the edits, in place of an incremental route of the changed nets
  set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
  if {!$reroute_all} {
    global_route -start_incremental
  }
  if {$::env(ECO_REPAIR)} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  }
  foreach {driver groups} $eco_split {
    split_net $block $driver $groups $::env(ECO_SPLIT_BUFFER)
  }
  report_check_types -max_slew -max_capacitance -violators -digits 1

  # only new and resized cells move; their nets are routed again
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  # A new cell that abuts a flop can leave the flop's pins without access
  # for the router (DRT-1231 on a scan enable pin in run r06), so new and
  # resized cells keep ECO_PADDING sites clear on each side.
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    set_placement_padding -instances [get_cells $moved] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $moved {
    set inst [$block findInst $name]
    utl::info FLW 986 "ECO: $name ([[$inst getMaster] getName]) at [$inst getLocation]"
  }

  if {$reroute_all} {
    # every signal and clock wire is taken up; the new global route gives
    # every net its guides, and detailed routing starts from those alone
    set touched 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
    utl::info FLW 993 "ECO: every wire taken up ($touched nets) for a full route"
    source flow/lib/route_layers.tcl
    global_route -congestion_iterations 30 -verbose
    # the platform's settings of the flow's own detailed-route step
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
    if {![design_is_routed]} {
      utl::error FLW 994 "the ECO's full route left unrouted nets"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    return
  }

  # A new or resized cell changes the pin access of its neighbours, whose
  # old wires can then leave a pin without an access point (DRT-1231), so
  # the nets of every cell within ECO_NEIGHBOUR_UM are routed again as well.
  set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed [$inst getBBox]
    }
  }
  set touched 0
  set neighbours {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $changed {
      if {[$box xMax] + $reach >= [$area xMin] && [$box xMin] - $reach <= [$area xMax]
          && [$box yMax] + $reach >= [$area yMin] && [$box yMin] - $reach <= [$area yMax]} {
        lappend neighbours $inst
        break
      }
    }
  }

  # A rerouted net must reach its pins past the old wires beside them: in
  # run r06 a scan enable pin of a flop on a repaired net had no access point
  # left. The other nets of every cell on a rerouted net are routed again too.
  set rerouted {}
  foreach inst $neighbours {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  set cells {}
  dict for {name net} $rerouted {
    foreach term [$net getITerms] {
      dict set cells [[$term getInst] getName] [$term getInst]
    }
  }
  dict for {name inst} $cells {
    incr touched [take_up_wires $inst]
  }
  utl::info FLW 992 "ECO: [llength $changed] cells changed, $touched wires of [dict size $cells] cells taken up for routing again"
  global_route -end_incremental

  # a pin still left without access gets its cell's nets taken up too
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    # the error carries only its code, so the pins come from the log
    set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set blocked [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} [read $channel]]
    close $channel
    if {$attempt == 3 || $blocked eq ""} {
      utl::error FLW 989 "ECO detailed routing: $message"
    }
    foreach {line name} $blocked {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 988 "ECO detailed routing: no cell $name"
      }
      utl::info FLW 987 "ECO: [take_up_wires $inst] wires of $name taken up after $message"
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 991 "the ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
