set db [ord::get_db]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set ::block $block

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tile column, south to north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "esc_tile"} {
    lappend tiles [list [centre_y [[$inst findITerm clk] getBBox]] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
  utl::error FLW 960 "found [llength $tiles] tiles, the tree is planned for 8"
}
set tile_x [[[lindex $tiles 0] getBBox] xMin]
set tile_y {}
foreach tile $tiles {
  if {[[$tile getBBox] xMin] != $tile_x} {
    utl::error FLW 961 "[$tile getName] is not in the column at x = [expr {$tile_x / double($scale)}] um"
  }
  lappend tile_y [centre_y [[$tile findITerm clk] getBBox]]
}
set pitch [expr {([lindex $tile_y end] - [lindex $tile_y 0]) / 7.0}]
set trunk_x [expr {$tile_x - [dbu $::env(CLOCK_TRUNK_OFFSET_UM)]}]

# SRAM and tile clock pins come off the net; the SRAMs join their region's
# tree once it is built, the tiles hang on the H-tree
set root [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach term [$root getITerms] {
  set inst [$term getInst]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend ::sram_clock_pins [$inst getName]; $term disconnect }
    esc_tile { lappend ::tile_clock_pins [$inst getName]; $term disconnect }
  }
}
utl::info FLW 962 "[llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins taken off the tree"
set sinks [$root getITerms]

# H-tree buffers sit on the row and site grid and are fixed there, so that
# neither legalization nor repair moves them off their computed places
set ::rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set ::rows $row_y [list $row_x [$row getOrient] [[$row getSite] getWidth]]
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::row_bottom [lindex [lsort -integer [dict keys $::rows]] 0]

# fixed cells (taps and row ends) by row, which the H-tree must not overlap
set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {x row_y width site} {
  set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
  for {set offset 0} {$offset < 200} {incr offset} {
    foreach candidate [list [expr {$x + $offset * $site}] [expr {$x - $offset * $site}]] {
      set clear 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend ::taken $row_y [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  utl::error FLW 967 "no free place for a clock buffer near x = $x in the row at $row_y"
}

proc add_buffer {name master source x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  set row_y [expr {$::row_bottom + round(($y - $::row_bottom) / double($::row_height)) * $::row_height}]
  lassign [dict get $::rows $row_y] row_x orient site
  $buffer setOrient $orient
  set x [expr {$row_x + round(($x - $row_x) / double($site)) * $site}]
  $buffer setLocation [free_x $x $row_y [[$buffer getMaster] getWidth] $site] $row_y
  $buffer setPlacementStatus FIRM

  # global_connect leaves dont_touch instances alone, so the tree's buffers
  # get their supplies here (run r22's grid check found all 41 unconnected)
  foreach term [$buffer getITerms] {
    switch [[$term getMTerm] getSigType] {
      POWER {
        $term connect [$::block findNet VDD]
      }
      GROUND {
        $term connect [$::block findNet VSS]
      }
    }
  }
  set fixed [$source isDoNotTouch]
  $source setDoNotTouch 0
  [$buffer findITerm A] connect $source
  $source setDoNotTouch $fixed
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend ::htree_nets $net
  return $net
}

# A branch runs from (x, y0) to (x, y1) in repeater stages of at most
# CLOCK_SEGMENT_UM and ends in a node buffer. Every branch of one level has
# the same length, so every tap sees the same wire and buffer depth.
proc add_branch {name source x y0 y1} {
  set x [expr {$x - $::level_offset}]
  set length [expr {abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double([dbu $::env(CLOCK_SEGMENT_UM)]))))}]
  set net $source
  for {set stage 1} {$stage < $stages} {incr stage} {
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [add_buffer ${name}_repeater_$stage $::env(CLOCK_REPEATER) $net $x $y]
  }
  return [add_buffer $name $::env(CLOCK_NODE) $net $x $y1]
}

# H-tree: root beside the column's mid-height, then halves, quarters, one
# node beside each tile's mid-height and two taps a tile pitch
set ::htree_nets {}
set step [dbu $::env(CLOCK_LEVEL_STEP_UM)]
set ::level_offset [expr {3 * $step}]
set mid [expr {([lindex $tile_y 0] + [lindex $tile_y end]) / 2.0}]
set root_net [add_buffer clock_root $::env(CLOCK_NODE) $root [expr {$trunk_x - 4 * $step}] $mid]
set level1 {}
foreach half {0 1} {
  set y [expr {([lindex $tile_y [expr {4 * $half}]] + [lindex $tile_y [expr {4 * $half + 3}]]) / 2.0}]
  lappend level1 [list [add_branch clock_half_$half $root_net $trunk_x $mid $y] $y]
}
set ::level_offset [expr {2 * $step}]
set level2 {}
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $level1 [expr {$pair / 2}]] source y0
  set y [expr {([lindex $tile_y [expr {2 * $pair}]] + [lindex $tile_y [expr {2 * $pair + 1}]]) / 2.0}]
  lappend level2 [list [add_branch clock_pair_$pair $source $trunk_x $y0 $y] $y]
}
set ::level_offset $step
set nodes {}
for {set index 0} {$index < 8} {incr index} {
  lassign [lindex $level2 [expr {$index / 2}]] source y0
  lappend nodes [add_branch clock_node_$index $source $trunk_x $y0 [lindex $tile_y $index]]
}
set ::level_offset 0
set ::clock_taps {}
for {set index 0} {$index < 8} {incr index} {
  set y [lindex $tile_y $index]
  foreach side {south north} sign {-1 1} {
    set tap [add_branch clock_tap_${index}_$side [lindex $nodes $index] $trunk_x $y [expr {$y + $sign * $pitch / 4.0}]]
    lappend ::clock_taps [list $index $side $tap]
  }
}

# each tile pin hangs on its node through one stub buffer beside the pin
for {set index 0} {$index < 8} {incr index} {
  set tile [lindex $tiles $index]
  set box [[$tile findITerm clk] getBBox]
  set stub [add_buffer clock_stub_$index $::env(CLOCK_STUB) [lindex $nodes $index] \
    [expr {[$box xMin] - [dbu $::env(CLOCK_STUB_OFFSET_UM)]}] [centre_y $box]]
  $stub setDoNotTouch 0
  [$tile findITerm clk] connect $stub
  $stub setDoNotTouch 1
}

# A region is the band of die height nearest its tap: from a tile's
# mid-height to the middle of the channel beside it, across the whole die.
proc tap_of {y} {
  set best 0
  set distance 1e30
  set index 0
  foreach tap_y $::tap_y {
    if {abs($y - $tap_y) < $distance} {
      set distance [expr {abs($y - $tap_y)}]
      set best $index
    }
    incr index
  }
  return $best
}
set ::tap_y {}
foreach entry $::clock_taps {
  lassign $entry index side
  lappend ::tap_y [expr {[lindex $tile_y $index] + ($side eq "north" ? 1 : -1) * $pitch / 4.0}]
}

foreach entry $::clock_taps {
  [lindex $entry 2] setDoNotTouch 0
}

# A region's sinks east of the tile column hang on an east buffer fed
# straight from the node, so that the tap's own tree need not reach across
# the tile.
set ::tile_east [[[lindex $tiles 0] getBBox] xMax]
proc group_of {box} {
  set side [expr {([$box xMin] + [$box xMax]) / 2 > $::tile_east ? "east" : "west"}]
  return [list [tap_of [centre_y $box]] $side]
}
proc centroid {terms} {
  set x 0
  set y 0
  foreach term $terms {
    set box [[$term getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [centre_y $box]
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}
set ::group_nets [dict create]
foreach entry $::clock_taps {
  lassign $entry index half tap
  dict set ::group_nets [list [lsearch -exact $::clock_taps $entry] west] $tap
}
proc group_net {group} {
  if {[dict exists $::group_nets $group]} {
    return [dict get $::group_nets $group]
  }
  lassign $group region side
  lassign [lindex $::clock_taps $region] index half
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_NODE)] clock_east_${index}_$half]
  set net [odb::dbNet_create $::block clock_east_${index}_${half}_clock]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($::tile_east)}] [expr {round([lindex $::tap_y $region])}]
  $buffer setPlacementStatus PLACED
  set node [lindex $::nodes $index]
  set channel [lindex $::channels [expr {min(6, max(0, $index + ($half eq "north" ? 0 : -1)))}]]
  set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_NODE)] clock_east_${index}_${half}_channel]
  set channel_net [odb::dbNet_create $::block clock_east_${index}_${half}_channel_clock]
  $channel_net setSigType CLOCK
  $repeater setLocation [expr {round($::tile_x - [dbu 2])}] [expr {round($channel)}]
  $repeater setPlacementStatus PLACED
  $node setDoNotTouch 0
  [$repeater findITerm A] connect $node
  $node setDoNotTouch 1
  [$repeater findITerm Y] connect $channel_net
  [$buffer findITerm A] connect $channel_net
  [$buffer findITerm Y] connect $net
  dict set ::group_nets $group $net
  return $net
}
set ::nodes $nodes
set ::tile_x $tile_x
set ::channels {}
foreach y [lrange $tile_y 0 6] {
  lappend ::channels [expr {$y + $pitch / 2.0}]
}

# Clock gates are cloned once for every group that holds registers of
# theirs, each clone placed among its registers and clocked by the group's
# net, so that an enable is checked against its own region's arrival.
proc mark_branch {inst} {
  odb::dbBoolProperty_create $inst clock_branch 1
}
set clones 0
set moved 0
set free [dict create]
foreach term $sinks {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[$term isOutputSignal]} {
    continue
  }
  if {![string match ICG* $master]} {
    dict lappend free [group_of [$inst getBBox]] $term
    incr moved
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set gate_groups [dict create]
  foreach sink [$output getITerms] {
    if {![$sink isOutputSignal]} {
      dict lappend gate_groups [group_of [[$sink getInst] getBBox]] $sink
    }
  }
  set first 1
  dict for {group terms} $gate_groups {
    lassign [centroid $terms] x y
    if {$first} {
      set gate $inst
      set first 0
    } else {
      set suffix [join $group _]
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_region_$suffix]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_region_$suffix]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $terms {
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [group_net $group]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    mark_branch $gate
  }
}

# A group's free-running registers hang on a buffer of their own, so that
# they can be delayed to meet the gated registers.
dict for {group terms} $free {
  lassign $group region side
  lassign [lindex $::clock_taps $region] index half
  lassign [centroid $terms] x y
  foreach term $terms {
    $term disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_FREE)] clock_free_${index}_${half}_$side]
  set net [odb::dbNet_create $block clock_free_${index}_${half}_${side}_clock]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [group_net $group]
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  mark_branch $buffer
}
dict for {group net} $::group_nets {
  if {[lindex $group 1] ne "east"} {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  lassign [centroid $loads] x y
  [[$net getFirstOutput] getInst] setLocation $x $y
}
utl::info FLW 963 "$moved free-running registers in [dict size $free] groups, $clones clock gate clones, [expr {[dict size $::group_nets] - 16}] east groups"
if {[llength [$root getITerms]] != 1} {
  utl::error FLW 964 "clk still drives [expr {[llength [$root getITerms]] - 1}] pins besides the H-tree root"
}

# The H-tree is routed first, at default width and double spacing from M4
# up. Twice the width (r17 to r21) is 48 nm on M4 and M5, a width that the
# layers' width tables do not allow, and left Rect Only violations at every
# bend and pin landing of the tree in r21. The wider widths of the tables
# need vias as wide as the wire, which the router does not build for a rule.
# The rule names every routing layer, since the router's parasitics look up
# the rule's width on whatever layer a wire takes.
set tech [$db getTech]
set rule [odb::dbTechNonDefaultRule_create $tech clock_trunk]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set scale_spacing [expr {[$layer getRoutingLevel] >= 4 ? 2 : 1}]
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {$scale_spacing * [$layer getSpacing]}]
}
foreach net $::htree_nets {
  $net setNonDefaultRule $rule
}
global_connect
detailed_placement
utl::info FLW 965 "[llength $::htree_nets] H-tree nets, [llength $::clock_taps] taps"

# Each tap and east buffer drives its group's gates and free-running buffer
# straight, about 40 sinks within 60 um; a tree there took up to 130 ps.
# The tree builder makes only the trees below every clock gate and
# free-running buffer, and reg_clk's.
set built {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match clock_free_* [$inst getName]]} {
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    lappend built [[[$inst findITerm $output] getNet] getName]
  }
}
set names [concat $built reg_clk]
set ::env(CTS_ARGS) [list -clk_nets [join $names " "] \
  -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
utl::info FLW 966 "[llength $built] gated and free-running nets for the tree builder"
