set flow [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set env(PLATFORM_DIR) $flow/platforms/asap7

# libraries at SS
foreach library [glob $env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  if {[regexp {_(LVT|RVT|SLVT)_} $library]} {
    read_liberty $library
  }
}
read_liberty $env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

read_db $env(DATABASE)
source [file dirname [info script]]/../flow/esc_cluster/setup.tcl

# netlist without fillers, taps and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(NETLIST)

# parasitics estimated from placement, for a top that is not routed yet
estimate_parasitics -placement -spef_file $env(SPEF)
