source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session: with several loaded, every view gets the slow clock-to-output
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# a routed block is timed with its tree and extracted wires
set routed [expr {$::env(VIEW_SOURCE) eq "6_final"}]
set ::env(TIMING_VIEW) 1
if {$routed} {
  set ::clock_tree_built 1
}
foreach file [glob constraints/$::env(DESIGN_NAME).sdc constraints/$::env(DESIGN_NAME).scan.sdc] {
  read_sdc $file
}
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
set view_lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $view_lib

# Before the tree is built, write_timing_model takes the clock pin's tree
# path from the root gate driving every flop unbuffered (tens of ns). The
# model of a placed block drops those arcs, so it keeps an ideal clock like
# the rest of the timing before the tree.
if {[string match {[123]_*} $::env(VIEW_SOURCE)]} {
  set channel [open $view_lib]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group \n]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $view_lib w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

# the block owns every layer up to its top routing layer, wired yet or not
if {$view_corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
