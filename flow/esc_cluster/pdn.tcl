add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 feed the top's cells. The mesh of M8
# and M9 covers the whole die, and its M9 straps are the block's supply pins.
# The M5 pairs sit 1.9 um clear of the tiles' west edges, where the stacks'
# M6 pads would block the tiles' M6 pins, and clear of the south M5 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 9.384
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# eight rows keep the stack's M6 and M7 pads at 0.6 um, under the 0.64 um
# limit on their width across the layer
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 straps over their M6 supply pins, joined up to the mesh
define_pdn_grid -name tile -macro -cells esc_tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# SRAMs: M5 straps across their M4 supply pins, joined up to the mesh
define_pdn_grid -name ram -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# stacks cut short by a strap end inside an M8 strap
# The kit's M8_M7 rule encloses V7 by nothing on M7, so such a stack gets one
# more V7 row than its M7 pad from V6 covers, and its end cuts break V7.M7.EN.1.
# The strap keeps its full stacks at the other M8 straps it crosses.
set removed 0
set pads 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    set stacks {}
    set cut_boxes {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict lappend stacks [$sbox getViaXY] $sbox
      }
    }
    dict for {point sboxes} $stacks {
      set rows {}
      foreach sbox $sboxes {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [$via hasParams]} {
          dict set rows [[[$via getViaParams] getBottomLayer] getName] [[$via getViaParams] getNumCutRows]
        }
      }
      if {[dict exists $rows M7] && [dict exists $rows M6] && [dict get $rows M7] > [dict get $rows M6]} {
        set box {}
        foreach sbox $sboxes {
          set edges [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          if {$box eq {}} {
            set box $edges
          } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
              [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
          }
          odb::dbSBox_destroy $sbox
        }
        lappend cut_boxes $box
        incr removed
      }
    }
    # the stack's M6 and M7 pads are wires of their own: without their vias
    # they float (PSM-0069 in the final report)
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      foreach box $cut_boxes {
        lassign $box x0 y0 x1 y1
        if {[$sbox xMin] >= $x0 && [$sbox yMin] >= $y0 && [$sbox xMax] <= $x1 && [$sbox yMax] <= $y1} {
          odb::dbSBox_destroy $sbox
          incr pads
          break
        }
      }
    }
  }
}
utl::info FLW 40 "removed $removed short via stacks under M8 and $pads pads left by them"
