foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# cells by threshold flavour, without macros and blocks
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 macros 0]
set blocks [dict create]
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  set library_cell [get_lib_cells -quiet */$cell]
  if {$library_cell eq ""} {
    dict incr blocks $cell
    continue
  }
  if {[get_property $library_cell is_memory]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  dict incr counts cells
  switch -regexp -- $cell {
    {_ASAP7_75t_SL$} { dict incr counts slvt }
    {_ASAP7_75t_L$} { dict incr counts lvt }
    {_ASAP7_75t_R$} { dict incr counts rvt }
    default { puts "CELLS ERROR no threshold flavour in $cell" }
  }
}

# Walk back from a clock pin to the port or gate that feeds it. The result of
# every net on the way is kept, since the flops of one leaf share their nets.
set sources [dict create]

proc clock_source {pin} {
  global sources
  set visited {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      set result "unconnected"
      break
    }
    set name [get_full_name $net]
    if {[dict exists $sources $name]} {
      set result [dict get $sources $name]
      break
    }
    lappend visited $name
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$port ne ""} {
      set result "port [get_full_name $port]"
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set result "drivers [llength $driver]"
      break
    }
    set instance [get_cells -of_objects $driver]
    set cell [get_property $instance ref_name]
    if {[regexp {^ICG} $cell]} {
      set result "gated"
      break
    }
    set library_cell [get_lib_cells -quiet */$cell]
    if {$library_cell eq ""
        || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set result "logic $cell"
      break
    }
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
  foreach name $visited {
    dict set sources $name $result
  }
  return $result
}

set flops 0
set gated 0
set ungated [dict create]
foreach register [all_registers -edge_triggered -cells] {
  set library_cell [get_lib_cells -quiet */[get_property $register ref_name]]
  if {$library_cell eq "" || [get_property $library_cell is_memory]} {
    continue
  }
  incr flops
  set clocks [get_pins -of_objects $register -filter "is_register_clock"]
  set results {}
  foreach clock $clocks {
    lappend results [clock_source $clock]
  }
  if {[llength $clocks] > 0 && [lsort -unique $results] eq "gated"} {
    incr gated
  } else {
    dict incr ungated [lindex [lsort -unique $results] 0]
  }
}

dict for {key count} $counts {
  puts "CELLS $key $count"
}
dict for {cell count} $blocks {
  puts "CELLS block $cell $count"
}
puts "CELLS flops $flops"
puts "CELLS gated $gated"
dict for {source count} $ungated {
  puts "CELLS ungated $count from $source"
}
