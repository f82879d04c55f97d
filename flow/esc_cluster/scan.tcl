source flow/lib/scan.tcl
source flow/esc_cluster/tile_registers.tcl

# each tile's two chains run from its own cluster ports through the tile and
# are wired in the RTL; the top's registers get chains 16 to 19 on clk and
# chain 20 on reg_clk.
set domains {clk {16 17 18 19} reg_clk {20}}

set falling {}
set rising {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {![dict exists $domains $port]} {
    utl::error FLW 921 "[$inst getName] is clocked from '$port', which has no chain"
  }
  if {[falling_edge $inst]} {
    dict lappend falling $port $inst
  } else {
    dict lappend rising $port $inst
  }
}

# chains split by height, falling-edge registers first
set scan_enable [port_load_net scan_en]
dict for {port chains} $domains {
  set count [llength $chains]
  set early [expr {[dict exists $falling $port] ? [dict get $falling $port] : {}}]
  set late [expr {[dict exists $rising $port] ? [dict get $rising $port] : {}}]
  foreach index $chains first [split_by_height $early $count] second [split_by_height $late $count] {
    stitch_chain $index [concat [serpentine $first] [serpentine $second]] $scan_enable
  }
}
