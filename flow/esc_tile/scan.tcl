source flow/lib/scan.tcl

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}

# every register of the tile runs on clk
set falling {}
set rising {}
foreach inst $flops {
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {$port ne "clk"} {
    utl::error FLW 920 "[$inst getName] is clocked from '$port', not clk"
  }
  if {[falling_edge $inst]} {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}

# two chains, the south half and the north half, falling-edge registers first
set scan_enable [port_load_net scan_en]
foreach index {0 1} early [split_by_height $falling 2] late [split_by_height $rising 2] {
  stitch_chain $index [concat [serpentine $early] [serpentine $late]] $scan_enable
}
