# ASAP7 has no scan flop with Q, so yosys maps to DFFHQN/DFFLQN and each
# becomes SDFH/SDFL of the same drive. The chain then inverts at every stage.
proc scan_twin {master_name} {
  if {[regsub {^DFF([HL])QN(x[0-9]+_)} $master_name {SDF\1\2} twin]} {
    return $twin
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port that clocks a register, and whether the clock reaches it inverted,
# traced back through buffers, inverters and clock gates. Clock nets have
# thousands of loads, so each net's answer is kept.
set ::clock_sources {}

proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "" 0]
  }
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source [list "" 0]
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [list [[lindex $bterms 0] getName] 0]
  } else {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set source [clock_source [$inst findITerm CLK]]
      } elseif {[is_repeater $inst]} {
        lassign [clock_source [signal_input $inst]] port inverted
        set source [list $port [expr {$inverted ^ [string match INV* $master_name]}]]
      }
    }
  }
  dict set ::clock_sources $net $source
  return $source
}

proc falling_edge {inst} {
  lassign [clock_source [$inst findITerm CLK]] port inverted
  set falling [regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]]
  return [expr {$falling ^ $inverted}]
}

# the net behind an input port's buffer, where the design's own loads sit.
proc port_load_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc new_buffer {name location {master_name BUFx2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# replace a plain flop by its scan twin, keeping name, place and nets.
proc swap_scan_flop {inst scan_enable scan_input} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "$name ([[$inst getMaster] getName]) has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $scan_input
  return $inst
}

# the output net of a flop, made if its QN was left open.
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# drive an output port from a net through a buffer of its own, and remove the
# tie cell that held the port low in the RTL.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set driver [driver_of $old]
    if {$driver ne "" && [is_repeater [$driver getInst]]} {
      set buffer [$driver getInst]
      set tie_net [[signal_input $buffer] getNet]
      [signal_input $buffer] connect $net
      remove_if_unloaded $tie_net
      return
    }
    $bterm disconnect
    remove_if_unloaded $old
  }
  set buffer [new_buffer "${port_name}_scan_buffer" [port_location $bterm]]
  set port_net [odb::dbNet_create $block "${port_name}_scan_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
}

proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# order registers along horizontal strips, alternating direction, so that a
# chain starts and ends at the west side. The strip count is even and about
# the one that gives the shortest chain: strips times width against registers
# times a third of a strip's height.
proc serpentine {insts} {
  if {![llength $insts]} {
    return {}
  }
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set strips [expr {max(2, 2 * round(sqrt([llength $insts] * $height / (3.0 * $width)) / 2))}]

  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {min($strips - 1, int(($y - $bottom) * $strips / $height))}]
    dict lappend rows $row [list $x $inst]
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$row % 2} {
      set sorted [lreverse $sorted]
    }
    foreach pair $sorted {
      lappend order [lindex $pair 1]
    }
  }
  return $order
}

# split registers into count groups by height, south first.
proc split_by_height {insts count} {
  set sorted [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $insts]
  set groups {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# A chain in the order given, from scan_in[index] to scan_out[index].
proc stitch_chain {index insts scan_enable} {
  set block [ord::get_db_block]
  if {![llength $insts]} {
    utl::error FLW 902 "scan chain $index has no register"
  }
  if {[string match *stage1* [[lindex $insts end] getName]]} {
    set insts [linsert [lrange $insts 0 end-1] end-1 [lindex $insts end]]
  }

  set input [port_load_net "scan_in\[$index\]"]
  if {[llength [$input getBTerms]]} {
    set bterm [lindex [$input getBTerms] 0]
    set buffer [new_buffer "scan_in_${index}_buffer" [port_location $bterm]]
    set input [odb::dbNet_create $block "scan_in_${index}_net"]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $input
  }
  foreach inst $insts {
    set inst [swap_scan_flop $inst $scan_enable $input]
    set input [flop_output $inst]
  }
  drive_port "scan_out\[$index\]" $input
  utl::info FLW 903 "scan chain $index: [llength $insts] registers"
}
