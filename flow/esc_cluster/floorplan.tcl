source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source flow/lib/scan.tcl
source flow/lib/pins.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::scale)}]
}
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# macros of the plan, found by master and instance name
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "esc_tile" && [regexp {^u_tile([0-7])$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_(bank[0-8]|mat[0-2])\M} [$inst getName] -> key]} {
    dict set rams $key $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 30 "macro [$inst getName] ($master) is not in the floorplan"
  }
}
if {[dict size $tiles] != 8 || [dict size $rams] != 12} {
  utl::error FLW 31 "found [dict size $tiles] tiles and [dict size $rams] SRAMs, planned 8 and 12"
}
set tile_master [$db findMaster esc_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set ram_master [$db findMaster fakeram7_64x256]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]

# macro origins sit on 0.192 um in y, a common multiple of the M4 and M6
# pitches, so that the tiles' and SRAMs' pins land on the top's tracks.
# In x they sit on 0.432 um, a multiple of the site and of the M5 pitch.
set y_grid 0.192
set x_grid 0.432
set margin 0.54
set halo 2.16

# tile column, T0 south to T7 north, channels of at most TILE_CHANNEL
set tile_pitch [snap [expr {$tile_height + $::env(TILE_CHANNEL)}] $y_grid]
set column_height [expr {7 * $tile_pitch + $tile_height}]
set ram_stride [expr {$ram_height + 2 * $halo}]
set stack_height [expr {12 * $ram_stride - 2 * $halo}]
set die_height [expr {ceil((max($column_height, $stack_height) + 2 * $margin + $y_grid) / 0.27) * 0.27}]
set column_bottom [expr {ceil(max($margin, ($die_height - $column_height) / 2.0) / $y_grid) * $y_grid}]

# the feeder and write-back columns are sized from the top's own cells
# (with scan flops) at FLOORPLAN_UTILIZATION over the die height, shared by
# their registers, and are never narrower than the plan's minimum widths.
set cell_area 0.0
set writeback_flops 0.0
set all_flops 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($scale * $scale)}]
  set cell_area [expr {$cell_area + $area}]
  if {$twin ne ""} {
    set all_flops [expr {$all_flops + $area}]
    if {[string match u_writeback.* [$inst getName]]} {
      set writeback_flops [expr {$writeback_flops + $area}]
    }
  }
}
set logic_width [expr {$cell_area / $::env(FLOORPLAN_UTILIZATION) / $die_height}]
set writeback_share [expr {$all_flops > 0 ? $writeback_flops / $all_flops : 0.25}]
set feeder_width [expr {max($::env(FEEDER_WIDTH), (1 - $writeback_share) * $logic_width)}]
set writeback_width [expr {max($::env(WRITEBACK_WIDTH), $writeback_share * $logic_width)}]

set ram_x $margin
set feeder_x [expr {$ram_x + $ram_width + $halo}]
set tile_x [expr {ceil(($feeder_x + $feeder_width) / $x_grid) * $x_grid}]
set die_width [expr {ceil(($tile_x + $tile_width + $writeback_width + $margin) / 0.054) * 0.054}]
utl::info FLW 32 [format "top cells %.0f um2, die %.3f x %.3f um, feeder %.1f um, write-back %.1f um, tile pitch %.3f um" \
  $cell_area $die_width $die_height [expr {$tile_x - $feeder_x}] \
  [expr {$die_width - $margin - $tile_x - $tile_width}] $tile_pitch]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# tiles
for {set i 0} {$i < 8} {incr i} {
  set y [expr {$column_bottom + $i * $tile_pitch}]
  place_macro -macro_name u_tile$i -location [list $tile_x $y] -orientation R0 -exact
}

# each bank sits at the tile boundary it serves (bank k between tiles k-1
# and k, banks 0 and 8 at the column's ends) and each material SRAM midway
# between its neighbours. Positions closest to those targets that keep the
# stream order and a gap of two halos come from isotonic regression.
set order {bank0 bank1 bank2 mat0 bank3 bank4 mat1 bank5 bank6 mat2 bank7 bank8}
set boundaries {}
for {set k 0} {$k <= 8} {incr k} {
  if {$k == 0} {
    lappend boundaries $column_bottom
  } elseif {$k == 8} {
    lappend boundaries [expr {$column_bottom + $column_height}]
  } else {
    lappend boundaries [expr {$column_bottom + $k * $tile_pitch - ($tile_pitch - $tile_height) / 2.0}]
  }
}
set centres {}
foreach key $order {
  if {[regexp {bank([0-8])} $key -> k]} {
    lappend centres [lindex $boundaries $k]
  } else {
    lappend centres {}
  }
}
for {set i 0} {$i < 12} {incr i} {
  if {[lindex $centres $i] eq ""} {
    lset centres $i [expr {([lindex $centres [expr {$i - 1}]] + [lindex $centres [expr {$i + 1}]]) / 2.0}]
  }
}
set blocks {}
for {set i 0} {$i < 12} {incr i} {
  lappend blocks [list [expr {[lindex $centres $i] - $ram_height / 2.0 - $i * $ram_stride}] 1]
  while {[llength $blocks] > 1 && [lindex $blocks end-1 0] > [lindex $blocks end 0]} {
    lassign [lindex $blocks end-1] value_a count_a
    lassign [lindex $blocks end] value_b count_b
    set blocks [lreplace $blocks end-1 end \
      [list [expr {($value_a * $count_a + $value_b * $count_b) / ($count_a + $count_b)}] [expr {$count_a + $count_b}]]]
  }
}
set low $margin
set high [expr {$die_height - $margin - $ram_height - 11 * $ram_stride}]
set i 0
foreach pair $blocks {
  lassign $pair value count
  set value [expr {min(max($value, $low), $high)}]
  for {set j 0} {$j < $count} {incr j} {
    set y [expr {round(($value + $i * $ram_stride) / $y_grid) * $y_grid}]
    set y [expr {min(max($y, ceil($low / $y_grid) * $y_grid), [snap [expr {$die_height - $margin - $ram_height}] $y_grid])}]
    set inst [dict get $rams [lindex $order $i]]
    place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation MY -exact
    incr i
  }
}
foreach inst [concat [dict values $tiles] [dict values $rams]] {
  $inst setPlacementStatus FIRM
}

# tie cells
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# taps and power grid
source $::env(TAPCELL_TCL)
source flow/esc_cluster/pdn.tcl

# the field input crosses the SRAM column on M6, above the macros' M1 to M4.
# It enters around mid-height, where the ingress sits, with clk at the middle.
set west_low [concat [bus_ports s_axis_tdata 0 127] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready \
  rst_n scan_en test_mode]
set west_high [concat [bus_ports scan_in 0 20] [bus_ports scan_out 0 20] [bus_ports s_axis_tdata 128 255]]
place_edge_pins west clk 0.4995 0.5005 M6
place_edge_pins west $west_low 0.25 0.499 M6
place_edge_pins west $west_high 0.501 0.75 M6

# field output at mid-height of the east edge
set east [concat [bus_ports m_axis_tdata 0 127] m_axis_tvalid m_axis_tready m_axis_tlast [bus_ports m_axis_tdata 128 255]]
place_edge_pins east $east 0.3 0.7 {M4 M6}

# register port along the south edge, under the feeder column
set south [concat reg_clk reg_rst_n reg_req reg_we reg_ack [bus_ports reg_addr 0 11] [bus_ports reg_wdata 0 31] \
  [bus_ports reg_rdata 0 31]]
place_edge_pins south $south [expr {$feeder_x / $die_width}] [expr {$tile_x / $die_width}] {M5 M7}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 33 "ports without a place: $unplaced"
}

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
