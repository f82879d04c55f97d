set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# The tree builder puts SRAMs on the tiles' macro tree, which clocks them far
# ahead of the registers that drive them. Their clock pins are taken off the
# clock net here and joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 993 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# The tree builder also balances the registers to the tiles' internal
# latency (about 245 ps at SS) through long chains of delay buffers, which
# put the top's registers at 875 to 1,025 ps (run r10). The tiles' clock
# pins come off the net too, and join a chain of their own from the clock
# root once the register tree is built, timed so that each tile's registers
# are clocked with the top's.
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "esc_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::tile_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 980 "[llength $::tile_clock_pins] tile clock pins taken off the tree"

# A clock gate whose registers spread along the feeder or write-back column
# puts a tree of several hundred um behind its clock pin, so the gate sees
# the clock far ahead of the registers that launch its enable. Each such gate
# is cloned once for every CLOCK_GATE_SPAN_UM of its registers' height, and
# each clone, placed among its own registers, takes those registers over.
set span [expr {round($::env(CLOCK_GATE_SPAN_UM) * $scale)}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$output getITerms] {
    if {![$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      lappend sinks [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $term]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  if {[llength $sinks] == 0 || [lindex $sinks end 0] - [lindex $sinks 0 0] <= $span} {
    continue
  }

  # bands of at most one span in height, from the lowest register up
  set groups {}
  set group {}
  set bottom [lindex $sinks 0 0]
  foreach sink $sinks {
    if {[lindex $sink 0] - $bottom > $span} {
      lappend groups $group
      set group {}
      set bottom [lindex $sink 0]
    }
    lappend group $sink
  }
  lappend groups $group

  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      incr y [lindex $sink 0]
      incr x [lindex $sink 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_clone_$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set term [lindex $sink 2]
        $term disconnect
        $term connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 998 "[$gate getName]: [llength $sinks] registers over [format %.0f [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / double($scale)}]] um, [llength $groups] gates"
}
global_connect
detailed_placement
utl::info FLW 999 "$clones clock gate clones placed"

# the clones share their gate's enable, which now spans the column
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
