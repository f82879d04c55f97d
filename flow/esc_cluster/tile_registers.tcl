# The reset, clock-enable and busy copies of each tile, and the reset copy
# of its write-back queue, have one source at mid-height and loads beside the
# tile. Global placement may leave them anywhere on that line, and in run r15
# it left tile 0's reset copy at mid-height, 430 um from the tile. Each is
# moved beside the tile pin that it drives or samples, on that pin's side of
# the tile, or else to the centre of its loads, with any lone inverter or
# buffer after it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round(4 * $units)}]

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# a tile pin is met on the output side or at the data input
proc tile_pin {iterms} {
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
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
  set cells [list $inst]
  set loads [output_loads $inst]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    lappend cells [[lindex $loads 0] getInst]
    set loads [output_loads [[lindex $loads 0] getInst]]
  }
  if {[llength $loads] == 0} {
    utl::error FLW 931 "[$inst getName] drives nothing"
  }
  set data_driver [driver_of [[$inst findITerm D] getNet]]
  set pin [tile_pin [concat $loads [expr {$data_driver eq "" ? {} : [list $data_driver]}]]]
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
  utl::info FLW 932 "[$inst getName] moved beside [expr {$pin eq "" ? "its [llength $loads] loads" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}] at\
    [format {%.1f %.1f} [expr {double([lindex $target 0]) / $units}] [expr {double([lindex $target 1]) / $units}]] um"
}
if {$moved != 32} {
  utl::error FLW 933 "$moved tile registers moved, 32 expected"
}
