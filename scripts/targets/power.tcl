foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
puts "POWER instances [llength [get_cells -hierarchical *]]"

# The clocks of the functional SDC are declared virtual, because OpenSTA gives
# every pin of a clock network the full clock rate over its SAIF activity and
# would count a stopped tree as running. Their periods still scale the SAIF.
create_clock -name clk -period 1000
create_clock -name reg_clk -period 5000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# parasitics of the top, then one copy of the block's for each instance
if {$::env(TOP_SPEF) ne ""} {
  read_spef -reduce $::env(TOP_SPEF)
  puts "POWER spef top $::env(TOP_SPEF)"
}
set blocks [get_cells -quiet -filter "ref_name == $::env(BLOCK_CELL)" *]
if {$::env(BLOCK_SPEF) ne ""} {
  if {[llength $blocks] == 0} {
    puts "POWER ERROR no instance of $::env(BLOCK_CELL) for its parasitics"
    exit 1
  }
  foreach block $blocks {
    read_spef -reduce -path [get_full_name $block] $::env(BLOCK_SPEF)
    puts "POWER spef [get_full_name $block] $::env(BLOCK_SPEF)"
  }
}
report_parasitic_annotation > $::env(OUTPUT)/parasitics.txt

foreach {name saif} $::env(WINDOWS) {
  read_saif -scope $::env(SCOPE) $saif
  puts "POWER window $name $saif"
  report_activity_annotation > $::env(OUTPUT)/$name.annotation.txt
  report_power -format json -digits 6 > $::env(OUTPUT)/$name.power.json
  report_power -digits 4 > $::env(OUTPUT)/$name.power.txt
  if {[llength $blocks]} {
    report_power -instances $blocks -digits 4 > $::env(OUTPUT)/$name.blocks.txt
  }
}
