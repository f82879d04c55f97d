source $::env(SCRIPTS_DIR)/load.tcl

# Every corner in one session, each from its own libraries. The first
# corner's libraries link the design, and only its figures match sign-off's
# one-corner sessions exactly; the others take some pin capacitances from it
# (FF hold of u_ctrl.busy_seen[1] -89.5 ps here, -93.1 ps alone). SS comes
# first because setup and slew are repaired at SS; the hold margin covers
# the difference at FF.
# The slew figures of the other corners are further off: on r25's ECO
# variant this session counted 365 pins over the slew limit at FF, and a
# session of FF alone and sign-off 1,400. ECO_CORNER_ORDER puts another
# corner first, for a round whose repair must be exact there.
set corners {ss SLOW_LIB_FILES tt TYP_LIB_FILES ff FAST_LIB_FILES}
if {[info exists ::env(ECO_CORNER_ORDER)]} {
  set ordered [dict create]
  foreach corner $::env(ECO_CORNER_ORDER) {
    dict set ordered $corner [dict get $corners $corner]
  }
  if {[dict size $ordered] != 3} {
    utl::error FLW 986 "ECO_CORNER_ORDER names [dict size $ordered] of the three corners ss, tt and ff"
  }
  set corners $ordered
}
define_corners {*}[dict keys $corners]
dict for {corner key} $corners {
  foreach file $::env($key) {
    read_liberty -corner $corner $file
  }
}

# the routed top of the base flow, timed as sign-off times it
set base $::env(BASE_RESULTS)
read_db $base/6_1_fill.odb
set ::clock_tree_built 1
read_sdc constraints/esc_cluster.sdc
read_sdc constraints/esc_cluster.scan.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
read_spef $base/6_final.spef

# hold, setup and electrical figures of each scene, in ps
proc report_figures {stage scenes} {
  foreach scene $scenes {
    set object [sta::find_scene $scene]
    set figures {}
    foreach {name side} {hold min setup max} {
      lappend figures $name [format %.1f [expr {1e12 * [sta::worst_slack_scene $object $side]}]] \
        [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $object $side]}]]
    }
    foreach check {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$check -violators -scenes $scene
      lappend figures $check [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    utl::info FLW 970 "$stage $scene: [join $figures { }]"
  }
}
set func_scenes [dict keys $corners]
report_figures before $func_scenes
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# After the swaps this session's worst slack per scene reads wrong (r25:
# -2,467 ps at SS where a fresh session of the written database and
# sign-off read -37.9 ps), so the database is judged afresh by sign-off, and
# buffers are added only in a session of their own that starts from the
# swapped database (ECO_SWAPS=0, BASE_RESULTS naming the swapped variant).
set swaps [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : 1}]
set buffers [expr {[info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS)}]
if {$swaps && $buffers} {
  utl::error FLW 981 "ECO: flavour swaps and buffers go in separate sessions (ECO_SWAPS=0 with ECO_BUFFERS=1)"
}
if {$swaps} {
  source flow/esc_cluster/eco_vt.tcl
  report_figures swapped $func_scenes
}

# New cells need a detailed route of their nets, so they are off unless
# ECO_BUFFERS is set. A database with flavour swaps only keeps its wires and
# fill.
if {!$buffers} {
  orfs_write_db $::env(RESULTS_DIR)/7_1_eco_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/7_1_eco_grt.sdc
  exit
}

remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source flow/lib/route_layers.tcl
global_route -start_incremental

# The incremental global route takes its routes from the base flow's guides,
# and a few nets changed after those were written (GRT-0304). Buffering such
# a net stops the repair (RSZ-0074 on rebuffer54419 in the first trial), so
# each net it names is left untouched and the repair goes on.
set untouched {}
proc repair {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {uplevel #0 $args} message]} {
      return
    }
    set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set found [regexp -all -inline {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} [read $channel]]
    close $channel
    set net [lindex $found end]
    if {$attempt > 20 || $net eq "" || $net in $::untouched} {
      utl::error FLW 978 "ECO repair: $message"
    }
    lappend ::untouched $net
    set_dont_touch [get_nets $net]
    utl::info FLW 979 "ECO: $net left untouched after $message"
  }
}

# Two clock moves, made once: a later buffer round on a database that has
# them already sets ECO_CLOCK_MOVES=0 (reset_root would otherwise climb one
# more level of its tree).
set extra_nets {}
if {![info exists ::env(ECO_CLOCK_MOVES)] || $::env(ECO_CLOCK_MOVES)} {
  # The reg_clk reset synchronizer's first stage sits beside the reg_rst_n
  # pin, 105 um from its clock leaf buffer, and its clock pin missed the clock
  # slew limit (r25: 112.6 ps at TT against 60). It goes beside that buffer,
  # because its data input is an asynchronous pin with a 1 ns bound.
  set first_stage [$block findInst {u_ctrl.u_reg_reset.stage1$_DFF_P_}]
  set leaf_driver NULL
  foreach term [[[$first_stage findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_driver [$term getInst]
    }
  }
  if {$leaf_driver eq "NULL"} {
    utl::error FLW 982 "ECO: no clock driver for [$first_stage getName]"
  }
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  $first_stage setLocation $leaf_x [expr {$leaf_y + 2 * [[$leaf_driver getMaster] getHeight]}]
  utl::info FLW 983 "ECO: [$first_stage getName] moved beside [$leaf_driver getName]"

  # The core reset's distribution register hangs at the end of a long leaf
  # wire and was the latest register on a port path (r25: 59.2 ps after the
  # mean at SS, limit 50). It moves beside the driver of its leaf buffer and
  # takes its clock from that net, one buffer earlier. Its data and loads run
  # across the die with over 600 ps of setup slack.
  set root_flop [$block findInst {u_ctrl.reset_root$_DFF_P_}]
  set root_clock [$root_flop findITerm CLK]
  set leaf_net [$root_clock getNet]
  set branch_driver NULL
  foreach term [$leaf_net getITerms] {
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
    utl::error FLW 984 "ECO: no branch driver above [$root_flop getName]"
  }
  $root_clock disconnect
  $root_clock connect $branch_net
  lassign [$branch_driver getLocation] branch_x branch_y
  $root_flop setLocation $branch_x [expr {$branch_y - 2 * [[$branch_driver getMaster] getHeight]}]
  lappend extra_nets $leaf_net
  utl::info FLW 985 "ECO: [$root_flop getName] clocked from [$branch_net getName] beside [$branch_driver getName]"
}

# Slew, capacitance and fanout first, because their buffers speed up the
# paths through those nets (run r27's first trial, repaired in the other
# order, lost 16 to 22 ps of hold after it). Buffering a net builds its tree
# from the global route, which lacks pins on hundreds of nets restored from
# old guides (RSZ-0074 on 20 nets in turn in the second trial), so the
# repairs estimate the nets that they change from Steiner trees and keep the
# extracted parasitics of the rest.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
est::set_parasitics_src placement
repair repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose

# Hold at every corner, with a margin for the new wires. The SRAMs' hold
# checks come from their typical view with the SDC's 10% derate, as in
# sign-off, so they are repaired against the same numbers.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
repair repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

# Setup repair is off by default: even by sizing alone it stopped on the
# same incomplete routes (GRT-0703 in the third trial), and the top's setup
# misses come from clock skew. ECO_SETUP_PASSES turns it on, with a second
# hold pass behind it.
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 0}]
if {$setup_passes > 0} {
  set setup_tns [expr {[info exists ::env(ECO_SETUP_TNS)] ? $::env(ECO_SETUP_TNS) : 10}]
  repair repair_timing -setup -setup_margin 0 -repair_tns $setup_tns -max_passes $setup_passes -skip_buffering \
    -skip_gate_cloning -verbose
  repair repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}
report_figures repaired $func_scenes

# Shift is left to sign-off: its hold paths are the scan paths, which func
# times too with scan enable free (r17 missed hold at the same 231, 772 and
# 1,908 endpoints in both modes). A second mode in this session is not used
# because set_mode in this OpenROAD renames the default mode instead of adding
# one, which would merge the shift constraints into func.
foreach net $untouched {
  unset_dont_touch [get_nets $net]
}

# new, resized and moved cells are legalized around the cells that stay,
# with a padding that keeps them off the pins of their neighbours
set kept {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moved $name
  }
}
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
if {[llength $moved] > 0} {
  set_placement_padding -instances [get_cells $moved] -left $padding -right $padding
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
utl::info FLW 971 "ECO: [llength $changed] cells new, resized or moved"

source flow/esc_cluster/eco_wires.tcl

set bodies [dict create]
set pins [dict create]
cell_areas $changed bodies pins
set own_nets [dict create]
foreach net $extra_nets {
  dict set own_nets [$net getName] 1
}
# The nets that the base's detailed route left with violations (run r28:
# two M6 shorts beside u_tile5's res_data[960] pin, unchanged over its last
# fifteen iterations) are taken up too and routed again.
if {[info exists ::env(ECO_ROUTER_DRC)] && $::env(ECO_ROUTER_DRC) ne ""} {
  set channel [open $::env(ECO_ROUTER_DRC)]
  set report [read $channel]
  close $channel
  set named 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 987 "ECO: the router's report names $name, which is not a net"
    }
    if {![dict exists $own_nets [$net getName]]} {
      dict set own_nets [$net getName] 1
      incr named
    }
  }
  utl::info FLW 988 "ECO: $named nets with router violations in [file tail $::env(ECO_ROUTER_DRC)] taken up"
}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set own_nets [$net getName] 1
    }
  }
}
set taken 0
set on_changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set own [dict exists $own_nets [$net getName]]
  if {$own || [over_cells $net $bodies $pins]} {
    odb::dbWire_destroy [$net getWire]
    incr taken
    incr on_changed $own
  }
}
utl::info FLW 972 "ECO: $taken wires taken up, $on_changed of them on changed cells and the rest over their pins or M1"
global_route -end_incremental -allow_congestion

clear_routed_guides $block
orfs_write_db $::env(RESULTS_DIR)/7_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_eco_grt.sdc
