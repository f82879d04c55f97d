# Brings a global-route database of the top that was built before two script
# changes up to them, so that it can be routed without placing the top again:
#  - the grid (pdn.tcl) now also removes the M6 and M7 pads of the via stacks
#    that it cuts short under M8; without their vias they float, and the final
#    report stops on them (PSM-0069);
#  - the H-tree's rule (clock_sinks.tcl) keeps every layer's default width and
#    only doubles the spacing from M4 up.
# Placement, the trees and the global route's guides are left as they are. The
# guides were made for the wider rule, so they reserve more room than the
# narrower one takes. Reads BASE_RESULTS/5_1_grt.odb and writes 5_1_grt.odb
# of the flow variant that runs it.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(BASE_RESULTS)/5_1_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# pads: M6 or M7 pieces under 1 um each way that no via of their net is
# centred on (pdn.tcl removes them with their stacks in a new grid)
set pads 0
set limit [expr {[$block getDbUnitsPerMicron]}]
foreach net {VDD VSS} {
  set centres {}
  set candidates {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict set centres [$sbox getViaXY] 1
      } elseif {[[$sbox getTechLayer] getName] in {M6 M7}
                && [$sbox getDX] < $limit && [$sbox getDY] < $limit} {
        lappend candidates $sbox
      }
    }
  }
  foreach sbox $candidates {
    set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    if {![dict exists $centres $centre]} {
      utl::info FLW 41 "$net: removed floating [[$sbox getTechLayer] getName] pad at [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      odb::dbSBox_destroy $sbox
      incr pads
    }
  }
}

# the H-tree's rule
set rule [$tech findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 42 "no clock_trunk rule in the database"
}
set changed 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    utl::error FLW 46 "clock_trunk has no rule on [$layer getName]"
  }
  if {[$layer_rule getWidth] != [$layer getWidth]} {
    $layer_rule setWidth [$layer getWidth]
    incr changed
  }
  set scale_spacing [expr {[$layer getRoutingLevel] >= 4 ? 2 : 1}]
  if {[$layer_rule getSpacing] != $scale_spacing * [$layer getSpacing]} {
    utl::error FLW 43 "clock_trunk spacing on [$layer getName] is [$layer_rule getSpacing], not $scale_spacing times the layer's"
  }
}
utl::info FLW 44 "removed $pads floating pads; clock_trunk width set to the default on $changed layers"
if {$pads != 9} {
  utl::error FLW 45 "expected the nine pads of the stacks that pdn.tcl cuts short, found $pads"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
