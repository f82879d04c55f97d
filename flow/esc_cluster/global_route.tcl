# Global route of the top, in place of the flow's own step. The flow's step
# routes once with GLOBAL_ROUTE_ARGS and then again incrementally without
# -allow_congestion, which stops on any overflow left (GRT-0116 in run r14).
# The nets that would cross a tile are led through a channel or beside the
# tile column first; after routing, slew and setup are repaired on the global
# route's parasitics when GRT_REPAIR is set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/lib/route_layers.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# The scan hook names its port buffers and nets after the bracketed port,
# which the extracted SPEF and the netlist spell differently, so sign-off
# found no parasitics for them and could not run power or IR (run r16).
foreach inst [$block getInsts] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\]_scan_buffer$} [$inst getName] -> port bit]} {
    $inst rename ${port}_${bit}_buffer
  }
}
foreach net [$block getNets] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\]_scan_net$} [$net getName] -> port bit]} {
    $net rename ${port}_${bit}_net
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "esc_tile"} {
    lappend tiles [$inst getBBox]
  }
}
if {[llength $tiles] != 8} {
  utl::error FLW 960 "found [llength $tiles] tiles, planned 8"
}

# A tile blocks M1 to M6, and the top routes on M2 to M7, so a net cannot
# cross a tile from west to east: the router takes the straight way over the
# tile at no capacity (the four u_ctrl.busy_seen inputs, 263 overflow each, in
# run r14). The loads of a net that lie on the far side of a tile from its
# driver, within the tile's height, get two buffers in the nearer channel,
# one at each end, so that their wire runs along the columns and through the
# channel. Loads on the driver's side stay on the net. Leading only nets with
# one load left two nets of two loads each over tiles 5 and 6 at 263
# overflow apiece in run r29's first global route.
proc centre_of {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The input pin of the buffer that insert_buffer has just put ahead of a
# load. With a single load pin, insert_buffer ignores -net and takes names of
# its own (RSZ-0069), so the second buffer of each pair, which looked for the
# first by the name given, was never inserted in runs r17 to r19 (STA-0363,
# RSZ-3015): the nets had one buffer, beside the load.
proc inserted_input {load} {
  foreach term [[$load getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
      if {$buffer eq [$load getInst]} {
        continue
      }
      return [get_pins [$buffer getName]/A]
    }
  }
  utl::error FLW 965 "no buffer drives [[$load getInst] getName]/[[$load getMTerm] getName]"
}
proc pin_of {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}
set half_channel [expr {round(0.5 * $::env(TILE_CHANNEL) * $scale)}]
set side [expr {round(3.0 * $scale)}]
set die [$block getDieArea]
set led 0
set shared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    continue
  }
  lassign [centre_of $driver] dx dy

  # the loads beyond each tile, and whether they lie across it or over it
  set groups [dict create]
  foreach load $loads {
    lassign [centre_of $load] lx ly
    set index 0
    foreach box $tiles {
      set west [expr {min($dx, $lx)}]
      set east [expr {max($dx, $lx)}]
      set south [expr {min($dy, $ly)}]
      set north [expr {max($dy, $ly)}]
      set across [expr {$west < [$box xMin] && $east > [$box xMax]
        && $dy >= [$box yMin] && $dy <= [$box yMax] && $ly >= [$box yMin] && $ly <= [$box yMax]}]
      set over [expr {$south < [$box yMin] && $north > [$box yMax]
        && $dx >= [$box xMin] && $dx <= [$box xMax] && $lx >= [$box xMin] && $lx <= [$box xMax]}]
      if {$across} {
        dict lappend groups "$index across" $load
        break
      }
      if {$over} {
        dict lappend groups "$index over" $load
        break
      }
      incr index
    }
  }

  set name [$net getName]
  dict for {key group} $groups {
    lassign $key index kind
    set box [lindex $tiles $index]
    set buffer channel_buffer_${led}
    set load_pins [lmap load $group {pin_of $load}]
    set lx 0
    set ly 0
    foreach load $group {
      lassign [centre_of $load] x y
      set lx [expr {$lx + $x / [llength $group]}]
      set ly [expr {$ly + $y / [llength $group]}]
    }
    if {[llength $group] < [llength $loads]} {
      incr shared
    }
    if {$kind eq "over"} {
      # driver and loads in the channels on either side of the tile (two
      # repair buffers of a long wire in run r16, routed over tile 2 at 356
      # overflow): lead the wire down the nearer column beside the tiles
      set middle [expr {($dx + $lx) / 2}]
      if {$middle - [$box xMin] < [$box xMax] - $middle} {
        set column [expr {[$box xMin] - $side}]
      } else {
        set column [expr {[$box xMax] + $side}]
      }
      insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) -net [get_nets $name] -load_pins $load_pins \
        -location [list [expr {double($column) / $scale}] [expr {double($ly) / $scale}]] \
        -buffer_name ${buffer}_1 -net_name ${buffer}_1
      insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) \
        -load_pins [inserted_input [lindex $group 0]] \
        -location [list [expr {double($column) / $scale}] [expr {double($dy) / $scale}]] \
        -buffer_name ${buffer}_0 -net_name ${buffer}_0
      utl::info FLW 964 "$name: [llength $group] of [llength $loads] loads led beside the tile at [format %.1f [expr {double($column) / $scale}]] um"
      incr led
      continue
    }

    # the nearer channel, or the other one at the column's ends
    set middle [expr {($dy + $ly) / 2}]
    set above [expr {[$box yMax] + $half_channel}]
    set below [expr {[$box yMin] - $half_channel}]
    if {$above > [$die yMax] - $half_channel} {
      set channel $below
    } elseif {$below < [$die yMin] + $half_channel} {
      set channel $above
    } elseif {$above - $middle < $middle - $below} {
      set channel $above
    } else {
      set channel $below
    }
    if {$lx < $dx} {
      set near_load [expr {[$box xMin] - $side}]
      set near_driver [expr {[$box xMax] + $side}]
    } else {
      set near_load [expr {[$box xMax] + $side}]
      set near_driver [expr {[$box xMin] - $side}]
    }
    insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) -net [get_nets $name] -load_pins $load_pins \
      -location [list [expr {double($near_load) / $scale}] [expr {double($channel) / $scale}]] \
      -buffer_name ${buffer}_1 -net_name ${buffer}_1
    insert_buffer -buffer_cell $::env(CHANNEL_BUFFER) \
      -load_pins [inserted_input [lindex $group 0]] \
      -location [list [expr {double($near_driver) / $scale}] [expr {double($channel) / $scale}]] \
      -buffer_name ${buffer}_0 -net_name ${buffer}_0
    utl::info FLW 962 "$name: [llength $group] of [llength $loads] loads led through the channel at [format %.1f [expr {double($channel) / $scale}]] um"
    incr led
  }
}
utl::info FLW 963 "$led load groups led through channels, $shared of them from nets with loads on both sides"

# The reg_clk reset synchronizer's first stage is placed beside the reg_rst_n
# pin, about 100 um from its clock leaf buffer, and its clock pin missed the
# clock slew limit (r25: 112.6 ps at TT against 60). It goes beside that
# buffer, since its data input is an asynchronous pin with a 1 ns bound.
set first_stage [$block findInst {u_ctrl.u_reg_reset.stage1$_DFF_P_}]
set leaf_driver NULL
foreach term [[[$first_stage findITerm CLK] getNet] getITerms] {
  if {[$term isOutputSignal]} {
    set leaf_driver [$term getInst]
  }
}
if {$leaf_driver eq "NULL"} {
  utl::error FLW 982 "no clock driver for [$first_stage getName]"
}
lassign [$leaf_driver getLocation] leaf_x leaf_y
$first_stage setLocation $leaf_x [expr {$leaf_y + 2 * [[$leaf_driver getMaster] getHeight]}]
utl::info FLW 983 "[$first_stage getName] moved beside [$leaf_driver getName]"

# The core reset's distribution register hangs at the end of a long leaf
# wire and was the latest register on a port path (r25: 59.2 ps after the
# mean at SS, limit 50). It takes its clock one buffer earlier, from the
# branch net above its leaf buffer, and moves beside that net's driver. Its
# loads run across the die with over 600 ps of setup slack.
set root_flop [$block findInst {u_ctrl.reset_root$_DFF_P_}]
set root_clock [$root_flop findITerm CLK]
set branch_driver NULL
foreach term [[$root_clock getNet] getITerms] {
  if {[$term isOutputSignal]} {
    set branch_net [[[$term getInst] findITerm A] getNet]
    foreach branch_term [$branch_net getITerms] {
      if {[$branch_term isOutputSignal]} {
        set branch_driver [$branch_term getInst]
      }
    }
  }
}
if {$branch_driver eq "NULL"} {
  utl::error FLW 984 "no branch driver above [$root_flop getName]"
}
$root_clock disconnect
$root_clock connect $branch_net
lassign [$branch_driver getLocation] branch_x branch_y
$root_flop setLocation $branch_x [expr {$branch_y - 2 * [[$branch_driver getMaster] getHeight]}]
utl::info FLW 985 "[$root_flop getName] clocked from [$branch_net getName] beside [$branch_driver getName]"

detailed_placement
check_placement -verbose

log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global route's parasitics. Run r16 had none after the clock
# tree, and its sign-off found 2,096 pins over the slew limit (long wires
# buffered at placement) and 2,674 hold misses at FF, against 363 left at
# the tree's estimate.
if {$::env(GRT_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  log_cmd global_route -start_incremental
  repair_design_helper
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  log_cmd global_route -start_incremental
  # Each move here reroutes incrementally, about 4 s an iteration at this
  # size: in run r19 the repair made 310 iterations in 20 minutes, gained
  # 46 ps on the worst endpoint and 0.6 ns of TNS, and its last move took the
  # worst slack from -70.8 to -133.0 ps. The iterations are bounded, so that
  # the step ends in a known time.
  repair_timing_helper -setup -repair_tns $::env(GRT_REPAIR_TNS) -max_passes $::env(GRT_REPAIR_PASSES) \
    -max_iterations $::env(GRT_REPAIR_ITERATIONS)
  # Hold is repaired here with a bounded count of buffers. The repair ends
  # stuck on one endpoint of a tile's result queue, where each further
  # buffer gains nothing, and the iteration bound does not stop it (run
  # r29's first trial: 5,188 endpoints, 951 buffers by iteration 580, then
  # 2 buffers an iteration at -12.6 ps against the 15 ps margin past the
  # bound of 600). Reaching the buffer bound is an error (RSZ-0060) that
  # keeps the buffers already inserted, so the step goes on after it.
  # Repaired after the detailed route instead, the buffers could not be
  # routed among the kept wires (runs r27 and r28).
  if {$::env(GRT_REPAIR_HOLD)} {
    if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(GRT_REPAIR_HOLD_BUFFERS)} message]} {
      if {![string match "*RSZ-0060*" $message]} {
        error $message
      }
      utl::warn FLW 966 "hold repair stopped at its buffer bound: $message"
    }
  }
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
