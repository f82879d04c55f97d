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
