# The reset, clock-enable and busy copies of each tile, and the reset copy
# of its write-back queue, have one source at mid-height and loads beside the
# tile. Global placement may leave them anywhere on that line, and in run r15
# it left tile 0's reset copy at mid-height, 430 um from the tile. Each is
# moved beside the tile pin that it drives or samples, on that pin's side of
# the tile, or else to the centre of its loads, together with the inverters
# and buffers between, which the later repair sizes again.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round(4 * $units)}]

# the repeaters that a register drives, and the cells past them
proc output_tree {inst} {
  set repeaters {}
  set loads {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set next [$load getInst]
        if {[is_repeater $next] && [llength $repeaters] < 64} {
          lappend repeaters $next
          lappend queue $next
        } else {
          lappend loads $load
        }
      }
    }
  }
  return [list $repeaters $loads]
}

# the repeaters ahead of a register's data input, and the pin that drives them
proc input_chain {inst} {
  set repeaters {}
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {$driver ne "" && [is_repeater [$driver getInst]] && [llength $repeaters] < 16} {
    lappend repeaters [$driver getInst]
    set driver [driver_of [[signal_input [$driver getInst]] getNet]]
  }
  return [list $repeaters $driver]
}

# a tile pin among the pins given
proc tile_pin {iterms} {
  foreach iterm $iterms {
    if {$iterm ne "" && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ctrl\.(tile_rst_n|queue_rst_n|tile_clk_en|busy_seen)\\?\[\d\\?\]} [$inst getName]]} {
    continue
  }
  lassign [output_tree $inst] repeaters loads
  lassign [input_chain $inst] chain driver
  if {[llength $loads] == 0} {
    utl::error FLW 931 "[$inst getName] drives nothing"
  }
  set pin [tile_pin $loads]
  set cells [concat [list $inst] $repeaters]
  if {$pin eq "" && [tile_pin [list $driver]] ne ""} {
    set pin $driver
    set cells [concat [list $inst] $chain]
  }
  if {$pin ne ""} {
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
      set target [list [expr {[$box xMax] + $reach}] $y]
    } else {
      set target [list [expr {[$box xMin] - $reach}] $y]
    }
  } else {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $loads]
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach cell $cells {
    $cell setLocation {*}$target
    $cell setPlacementStatus PLACED
  }
  incr moved
  utl::info FLW 932 "[$inst getName] and [expr {[llength $cells] - 1}] repeaters moved beside\
    [expr {$pin eq "" ? "its [llength $loads] loads" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}] at\
    [format {%.1f %.1f} [expr {double([lindex $target 0]) / $units}] [expr {double([lindex $target 1]) / $units}]] um"
}
if {$moved != 32} {
  utl::error FLW 933 "$moved tile registers moved, 32 expected"
}

# The output stage's event registers, beat_sent and pass_sent, sample
# m_axis_tready through one gate (out_valid && m_ready) beside the east edge
# and drive the register file's counters and its clock gate's enable in the
# register strip. Global placement left beat_sent in the strip, so that the
# input port's path crossed the die (225 ps of wire at the global route of
# run r19, the worst setup path). Moved onto the gate (first trial of run
# r20), the counters' paths crossed the die instead and read -175 ps at the
# global route. Each is therefore moved to the west end of the channel that
# holds its gate, beside the tile column, with the repeaters between: about
# 170 um of channel wire on the input side and the column's height on the
# output side.
set column_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "esc_tile"} {
    set west [[$inst getBBox] xMin]
    if {$column_west eq "" || $west < $column_west} {
      set column_west $west
    }
  }
}
if {$column_west eq ""} {
  utl::error FLW 937 "no tile found"
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ctrl\.(beat_sent|pass_sent)\$} [$inst getName]]} {
    continue
  }
  lassign [input_chain $inst] chain driver
  if {$driver eq ""} {
    utl::error FLW 934 "[$inst getName] has no driver on its data input"
  }
  set box [[$driver getInst] getBBox]
  set target [list [expr {$column_west - $reach}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set before [$inst getBBox]
  set distance [expr {(abs([$before xMin] - [lindex $target 0]) + abs([$before yMin] - [lindex $target 1])) / double($units)}]
  foreach cell [concat [list $inst] $chain] {
    $cell setLocation {*}$target
    $cell setPlacementStatus PLACED
  }
  incr moved
  utl::info FLW 935 "[$inst getName] and [llength $chain] repeaters moved [format %.1f $distance] um to\
    [format {%.1f %.1f} [expr {double([lindex $target 0]) / $units}] [expr {double([lindex $target 1]) / $units}]] um,\
    west of the channel that holds [[$driver getInst] getName]"
}
if {$moved != 2} {
  utl::error FLW 936 "$moved output event registers moved, 2 expected"
}
