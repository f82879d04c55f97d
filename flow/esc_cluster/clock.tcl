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

# The tiles' internal latency, from the slow view that the top is built with
proc tile_latency {} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *esc_tile_slow.lib $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      utl::error FLW 979 "$file has no max_clock_tree_path"
    }
    return $value
  }
  utl::error FLW 978 "no tile view among the slow Liberty files"
}

# mean clock arrival over the top's own flops on clk (every CLOCK_SAMPLE-th)
proc mean_register_arrival {} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[incr index] % $::env(CLOCK_SAMPLE) != 0} {
      continue
    }
    set sum [expr {$sum + [latest_arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 977 "no flops found on clk"
  }
  return [expr {$sum / $count}]
}

proc add_tile_stage {name index source master x y} {
  set stage_buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_clock_buffer_$index]
  set stage_net [odb::dbNet_create $::block ${name}_clock_$index]
  $stage_net setSigType CLOCK
  $stage_buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $stage_buffer setPlacementStatus PLACED
  [$stage_buffer findITerm A] connect $source
  [$stage_buffer findITerm Y] connect $stage_net
  return $stage_net
}

# Each tile's clock pin (on its west edge, facing the feeder column) is
# driven by a chain of its own from the clock port: into the feeder column
# at the port's height, along the column at most TILE_CLOCK_STEP_UM a stage,
# and then padded beside the pin with short stages until the tile's
# registers (its pin plus its internal latency) meet the mean arrival at the
# top's flops. A tile that is late even without padding is reported.
set latency [tile_latency]
set mean [mean_register_arrival]
set target [expr {$mean - $latency}]
utl::info FLW 976 "top flops at [format %.1f $mean] ps on average, tile latency [format %.1f $latency] ps, tile pins aimed at [format %.1f $target] ps"
set port [$block findBTerm clk]
set root [$port getNet]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set column_offset [expr {$::env(TILE_CLOCK_COLUMN_UM) * $scale}]
set stride [expr {$::env(TILE_CLOCK_STEP_UM) * $scale}]
set tile_chains {}
foreach entry $::tile_clock_pins {
  set name [lindex $entry 0]
  set tile [$block findInst $name]
  set box [[$tile findITerm clk] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column_x [expr {$pin_x - $column_offset}]
  set distance [expr {abs($pin_y - $port_y)}]
  set stages [expr {max(1, int(ceil($distance / double($stride))))}]
  set last $root
  for {set index 0} {$index < $stages} {incr index} {
    set y [expr {$port_y + ($pin_y - $port_y) * $index / double($stages)}]
    set last [add_tile_stage $name $index $last $::env(TILE_CLOCK_BUFFER) $column_x $y]
  }
  # one short stage beside the pin, to measure what a padding stage adds
  set pad_x [expr {$pin_x - 2 * $step}]
  set last [add_tile_stage $name $stages $last $::env(SRAM_CLOCK_BUFFER) $pad_x $pin_y]
  [$tile findITerm clk] connect $last
  lappend tile_chains [list $name $stages $last $pad_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach chain $tile_chains {
  lassign $chain name stages last pad_x pin_y
  set tile [$block findInst $name]
  set start [latest_arrival ${name}_clock_buffer_$stages/A]
  set arrival [latest_arrival $name/clk]
  set stage_delay [expr {max(1.0, $arrival - $start)}]
  set pads [expr {max(0, int(round(($target - $start) / $stage_delay)))}]
  [$tile findITerm clk] disconnect
  if {$pads == 0} {
    set pad [$block findInst ${name}_clock_buffer_$stages]
    set net [[$pad findITerm Y] getNet]
    set last [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }
  for {set index 1} {$index < $pads} {incr index} {
    set last [add_tile_stage $name [expr {$stages + $index}] $last $::env(SRAM_CLOCK_BUFFER) \
      [expr {$pad_x - $index * $step}] $pin_y]
  }
  [$tile findITerm clk] connect $last
  utl::info FLW 975 "$name: $stages column stages to [format %.1f $start] ps, $pads padding stages of [format %.1f $stage_delay] ps"
  lset tile_chains [lsearch -exact -index 0 $tile_chains $name] [list $name $stages $pads $pad_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# The first padding stage also drives the wire to the tile's pin, so the
# stages after it add less (about 18 ps against 45 in a trial on the
# placement of run r08). A second pass measures what an inner stage adds
# and puts the missing stages ahead of the first padding stage.
set inner {}
foreach chain $tile_chains {
  lassign $chain name stages pads pad_x pin_y
  if {$pads >= 2} {
    lappend inner [expr {[latest_arrival ${name}_clock_buffer_[expr {$stages + 1}]/A] \
      - [latest_arrival ${name}_clock_buffer_$stages/A]}]
  }
}
# Stacked stages add less than the first inner one measured (run r15 left
# the middle tiles 36 ps short), so each later pass takes a tile's own gain
# per stage from the pass before.
if {[llength $inner] > 0} {
  set inner_delay [expr {max(1.0, [tcl::mathop::+ {*}$inner] / [llength $inner])}]
  set per_stage [dict create]
  set added [dict create]
  foreach chain $tile_chains {
    dict set per_stage [lindex $chain 0] $inner_delay
    dict set added [lindex $chain 0] 0
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set inserted [dict create]
    foreach chain $tile_chains {
      lassign $chain name stages pads pad_x pin_y
      if {$pads == 0} {
        continue
      }
      set arrival [latest_arrival $name/clk]
      set stage_delay [dict get $per_stage $name]
      set missing [expr {int(round(($target - $arrival) / $stage_delay))}]
      if {$missing <= 0} {
        continue
      }
      set first [$block findInst ${name}_clock_buffer_$stages]
      set source [[$first findITerm A] getNet]
      [$first findITerm A] disconnect
      set offset [expr {$pads + [dict get $added $name]}]
      for {set index 0} {$index < $missing} {incr index} {
        set source [add_tile_stage $name [expr {$stages + $offset + $index}] $source $::env(SRAM_CLOCK_BUFFER) \
          [expr {$pad_x - ($offset + $index) * $step}] $pin_y]
      }
      [$first findITerm A] connect $source
      dict incr added $name $missing
      dict set inserted $name [list $arrival $missing]
      utl::info FLW 973 "$name: pass $pass, $missing more padding stages of [format %.1f $stage_delay] ps"
    }
    if {[dict size $inserted] == 0} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {name info} $inserted {
      lassign $info arrival count
      set gain [expr {([latest_arrival $name/clk] - $arrival) / $count}]
      if {$gain > 1.0} {
        dict set per_stage $name $gain
      }
    }
  }
}
foreach chain $tile_chains {
  set name [lindex $chain 0]
  set arrival [latest_arrival $name/clk]
  utl::info FLW 974 "$name clock pin [format %.1f $arrival] ps, its registers about [format %.1f [expr {$arrival + $latency}]] ps against [format %.1f $mean] ps"
}

# SRAM clock pins against the registers that drive them
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set register [input_register_of [[$block findInst $name] findITerm wd_in\[0\]]]
  utl::info FLW 997 "$name clock [format %.1f [latest_arrival $name/clk]] ps, [$register getName] [format %.1f [latest_arrival [$register getName]/CLK]] ps"
}

# Setup repair goes to the worst fifth of the endpoints in a few passes, and
# hold is repaired in full: the clock gates' enables start the cycle short.
repair_timing_helper -setup -repair_tns 20 -max_passes 10
repair_timing_helper -hold

# Hold misses that the repair leaves (RSZ-0064) were all on scan inputs of
# top flops in run r14. A scan input captures only while scan_en is high,
# when every clock runs at the shift rate of 10 ns, so a delay cell ahead of
# it costs no functional setup: HOLD_PAD_CELL stages go in ahead of each such
# pin, a round at a time, until no scan input misses hold at either corner.
# Other endpoints are left to the report below.
proc scan_hold_misses {} {
  set pins {}
  set others 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[regexp {/SI$} [get_full_name $pin]]} {
      lappend pins $pin
    } else {
      incr others
    }
  }
  return [list $pins $others]
}
set padded 0
for {set round 1} {$round <= $::env(HOLD_PAD_ROUNDS)} {incr round} {
  lassign [scan_hold_misses] pins others
  utl::info FLW 972 "hold pad round $round: [llength $pins] scan inputs and $others other endpoints miss hold"
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(HOLD_PAD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
      -buffer_name scan_hold_pad -net_name scan_hold_pad_net
    incr padded
  }
  detailed_placement
  estimate_parasitics -placement
}
lassign [scan_hold_misses] pins others
utl::info FLW 971 "$padded hold pad stages; [llength $pins] scan inputs and $others other endpoints still miss hold"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
