source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source flow/lib/scan.tcl
source flow/lib/pins.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# core sized for the netlist after scan insertion
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($scale * $scale)}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($scale)}]
set row_height [expr {[$site getHeight] / double($scale)}]
set core_height [expr {sqrt($cell_area / $::env(FLOORPLAN_UTILIZATION) / $::env(FLOORPLAN_ASPECT))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($::env(FLOORPLAN_ASPECT) * $core_height / $site_width) * $site_width}]
utl::info FLW 1 [format "cells %.1f um2 with %d scan flops, core %.3f x %.3f um" \
  $cell_area $flop_count $core_width $core_height]

# the margin keeps the core on the site and row grid
set margin [expr {2 * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(MAKE_TRACKS)

# tie cells
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# taps and power grid
source $::env(TAPCELL_TCL)
source flow/esc_tile/pdn.tcl

# operand link, clock and scan on the west edge, clk at mid-height
set west [concat \
  [bus_ports op_data 0 127] \
  op_valid op_last rst_n clk_en [bus_ports scan_in 0 1] scan_en \
  clk \
  test_mode [bus_ports scan_out 0 1] op_ready \
  [bus_ports op_data 128 255]]
place_edge_pins west $west 0.02 0.98 {M4 M6}

# result link and busy on the east edge
set east [concat [bus_ports res_data 0 95] res_valid res_last busy res_ready [bus_ports res_data 96 191]]
place_edge_pins east $east 0.02 0.98 {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 2 "ports without a place: $unplaced"
}

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
