# spread ports evenly along one die edge between two fractions of its length,
# in the order given (south to north, or west to east), cycling through the
# layers. A position on a track that a supply strap of the same layer crosses
# moves to the nearest free track.
proc place_edge_pins {side ports from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set vertical_edge [expr {$side in {west east}}]
  if {$vertical_edge} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set count [llength $ports]
  if {!$count} {
    return
  }
  set step [expr {($to - $from) * ($high - $low) / double($count)}]

  for {set i 0} {$i < $count} {incr i} {
    set port [lindex $ports $i]
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set target [expr {$low + $from * ($high - $low) + ($i + 0.5) * $step}]
    set track [free_track $layer $side $target]
    dict lappend ::pin_tracks "$side $layer_name" $track

    set width [$layer getWidth]
    set length [expr {max(4 * $width, int(ceil([$layer getArea] * $scale * $scale / $width)))}]
    switch $side {
      west  { set location [list [$die xMin] $track]; set size [list $length $width] }
      east  { set location [list [$die xMax] $track]; set size [list $length $width] }
      south { set location [list $track [$die yMin]]; set size [list $width $length] }
      north { set location [list $track [$die yMax]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer_name \
      -location [lmap value $location { expr {$value / double($scale)} }] \
      -pin_size [lmap value $size { expr {$value / double($scale)} }] \
      -force_to_die_boundary
  }
}

set pin_tracks {}
set strap_spans {}

proc free_track {layer side target} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  if {$side in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set key "$side [$layer getName]"
  set taken [expr {[dict exists $::pin_tracks $key] ? [dict get $::pin_tracks $key] : {}}]
  set blocked [strap_spans $layer $side]

  # search outward from the track nearest the target
  set pitch [expr {([lindex $tracks end] - [lindex $tracks 0]) / double(max(1, [llength $tracks] - 1))}]
  set nearest [expr {int(round(($target - [lindex $tracks 0]) / $pitch))}]
  for {set offset 0} {$offset < [llength $tracks]} {incr offset} {
    foreach index [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]] {
      if {$index < 0 || $index >= [llength $tracks]} {
        continue
      }
      set track [lindex $tracks $index]
      if {$track in $taken} {
        continue
      }
      set clear 1
      foreach span $blocked {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $track
      }
    }
  }
  utl::error FLW 911 "no free [$layer getName] track on the $side edge"
}

# spans across the edge that supply wires on the layer occupy near it,
# widened by one pitch, so that a pin never faces a strap on its own layer.
proc strap_spans {layer side} {
  set key "$side [$layer getName]"
  if {[dict exists $::strap_spans $key]} {
    return [dict get $::strap_spans $key]
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [$layer getPitch]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        switch $side {
          west  { set reaches [expr {[$box xMin] <= [$die xMin] + $reach}] }
          east  { set reaches [expr {[$box xMax] >= [$die xMax] - $reach}] }
          south { set reaches [expr {[$box yMin] <= [$die yMin] + $reach}] }
          north { set reaches [expr {[$box yMax] >= [$die yMax] - $reach}] }
        }
        if {!$reaches} {
          continue
        }
        if {$side in {west east}} {
          lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }
  dict set ::strap_spans $key $spans
  return $spans
}

# bus bits in index order, as the port names of one bus.
proc bus_ports {name first last} {
  set ports {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend ports "$name\[$i\]"
  }
  return $ports
}
