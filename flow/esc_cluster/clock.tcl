set ::block [ord::get_db_block]
set block $::block

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# the clock gate whose tree clocks a register, through the tree's buffers
proc clock_gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# the register that drives an SRAM input, through any repair buffers
proc input_register_of {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc latest_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest -1e30
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

proc add_stage {name index source x y} {
  set stage_buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] ${name}_clock_buffer_$index]
  set stage_net [odb::dbNet_create $::block ${name}_clock_$index]
  $stage_net setSigType CLOCK
  $stage_buffer setLocation $x $y
  $stage_buffer setPlacementStatus PLACED
  [$stage_buffer findITerm A] connect $source
  [$stage_buffer findITerm Y] connect $stage_net
  return $stage_net
}

# Each SRAM hangs on the ungated net above the clock gate of the registers
# that drive its inputs. A buffer chain beside its clock pin stands for the
# gate and the gated branch, and is sized from the first stage's delay so
# that the SRAM is clocked SRAM_CLOCK_LEAD ps ahead of those registers.
# Port budgets count from the mean arrival at the registers, which exists
# only now that the tree is built, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set scale [$block getDbUnitsPerMicron]
set step [expr {round(0.54 * $scale)}]
set chains {}
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set sram [$block findInst $name]
  set register [input_register_of [$sram findITerm wd_in\[0\]]]
  if {$register eq "NULL"} {
    utl::error FLW 994 "$name: no register drives wd_in\[0\]"
  }
  set gate [clock_gate_of $register]
  if {$gate eq "NULL"} {
    utl::error FLW 995 "$name: [$register getName] is not clocked through a clock gate"
  }
  set box [[$sram findITerm clk] getBBox]
  set x [$box xMax]
  set y [$box yMin]
  set last [add_stage $name 0 [[$gate findITerm CLK] getNet] [expr {$x + $step}] $y]
  [$sram findITerm clk] connect $last
  lappend chains [list $name $register $gate $last $x $y]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach chain $chains {
  lassign $chain name register gate last x y
  set sram [$block findInst $name]
  set start [latest_arrival ${name}_clock_buffer_0/A]
  set stage_delay [expr {max(1.0, [latest_arrival $name/clk] - $start)}]
  set target [expr {[latest_arrival [$register getName]/CLK] - $::env(SRAM_CLOCK_LEAD)}]
  set stages [expr {max(1, int(round(($target - $start) / $stage_delay)))}]
  [$sram findITerm clk] disconnect
  for {set index 1} {$index < $stages} {incr index} {
    set last [add_stage $name $index $last [expr {$x + ($index + 1) * $step}] $y]
  }
  [$sram findITerm clk] connect $last
  utl::info FLW 996 "$name: [$gate getName] input net, $stages buffers of [format %.1f $stage_delay] ps"
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# SRAM clock pins against the registers that drive them
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set register [input_register_of [[$block findInst $name] findITerm wd_in\[0\]]]
  utl::info FLW 997 "$name clock [format %.1f [latest_arrival $name/clk]] ps, [$register getName] [format %.1f [latest_arrival [$register getName]/CLK]] ps"
}

# Setup repair goes to the worst fifth of the endpoints in a few passes, and
# hold is repaired in full: the tree is balanced to the tiles' internal
# latency, and the clock gates' enables start the cycle short.
repair_timing_helper -setup -repair_tns 20 -max_passes 10
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
