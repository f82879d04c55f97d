# The buffer ECO's placement, routed again in full. An incremental route of
# its changed nets (eco_route.tcl, run r27) reached 78,396 violations after
# its first sweep over the die, against 54,213 after the first iteration of
# the full route of the same top (run r25), and was stopped. Here every
# signal and clock wire is taken up, with every guide, and the whole top is
# routed globally with the settings of its own global route step; the
# flow's detailed-route step then routes it from these guides.
#
# Placement, the clock trees and their non-default rules are left as the ECO
# made them. No repair runs here: the ECO's session repaired hold and slew,
# and sign-off timing of the routed result decides what is left.
# Reads RESULTS_DIR/7_1_eco_grt.odb and .sdc and writes RESULTS_DIR/5_1_grt.odb.
# The constraints are read with the database, so that the global router
# finds the clock nets and keeps them to the clock layers (without them it
# found none).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_grt.odb 7_1_eco_grt.sdc
source flow/lib/route_layers.tcl
set block [ord::get_db_block]

set wires 0
set guided 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  if {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr guided
  }
}
utl::info FLW 990 "ECO reroute: $nets signal and clock nets, wires taken up on $wires, guides cleared on $guided"
if {$wires == 0} {
  utl::error FLW 991 "ECO reroute: the database has no routed nets; expected the routed top"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    utl::error FLW 992 "ECO reroute: [$net getName] still has a wire"
  }
}

set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
utl::info FLW 994 "ECO reroute: $clock_nets nets of type CLOCK"

log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_reroute.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
if {![grt::have_routes]} {
  utl::error FLW 993 "ECO reroute: global route left no guides"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
