source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/7_1_eco_grt.odb

# flavour swaps alone leave every wire in place
if {!([info exists ::env(ECO_BUFFERS)] && $::env(ECO_BUFFERS)) && [design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}
source flow/lib/route_layers.tcl
set block [ord::get_db_block]
source flow/esc_cluster/eco_wires.tcl

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# A pin left without access stops the router (DRT-1231), in its set-up or
# in a sweep, on cells that the ECO did not touch (r27's first route, at
# u_feeder.u_matlookup.south_data[324]/SE). The wires over each such cell and
# on its nets are taken up, those nets alone are routed globally, and the
# router starts again from its set-up, at most five times.
proc take_up_blocked {} {
  global block
  set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set blocked [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $channel]]
  close $channel
  set rerouted {}
  foreach {line name pin} $blocked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 974 "ECO detailed routing: no cell $name"
    }
    set local_bodies [dict create]
    set local_pins [dict create]
    cell_areas [list $inst] local_bodies local_pins
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && [over_cells $net $local_bodies $local_pins]} {
        lappend over $net
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && $net ni $over} {
        lappend over $net
      }
    }
    if {[llength $over] == 0} {
      continue
    }
    utl::info FLW 975 "ECO: $name/$pin ([[$inst getMaster] getName] at [$inst getLocation]) has no access;\
      wires taken up: [join [lmap net $over {$net getName}] { }]"
    foreach net $over {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted $net
    }
  }
  foreach net $rerouted {
    grt::add_net_to_route $net
  }
  if {[llength $rerouted] > 0} {
    global_route -allow_congestion
    clear_routed_guides $block
  }
  return [llength $rerouted]
}

# The router's own schedule opens with three sweeps over every gcell of the
# die, and it keeps every net that has a wire only in those sweeps. The nets
# without wires are routed in one such sweep here, and only the clips with
# violations are worked on after it, with the costs of iterations 3 to 16 of
# the default schedule. Note that the sweep still visits every clip of the
# die: its memory passed 22 GB on 4 threads within 4 minutes with 7-gcell
# clips and within 12 minutes with 3-gcell ones, before a tenth of the clips
# was done, and 36 GB on 12 threads within 3 minutes.
proc route_changed_nets {route_args} {
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 {*}$route_args
  set clip [expr {[info exists ::env(ECO_ROUTE_CLIP)] ? $::env(ECO_ROUTE_CLIP) : 7}]
  drt::step_dr $clip 0 3 8 0 8 0.95 3 1

  set repair_passes [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 14}]
  set pass 0
  foreach offset {0 -1 -2 -3 -4 -5 -6 0 -1 -2 -3 -4 -5 -6} drc_cost {8 8 8 8 8 8 8 16 16 16 16 16 16 16} \
    fixed_cost {16 16 16 16 16 16 16 24 24 24 24 24 32 32} {
    if {[drt::detailed_route_num_drvs] == 0 || [incr pass] > $repair_passes} {
      break
    }
    drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
  }
  drt::step_end
}

# ECO_ROUTE_STOCK=1 runs the router's own schedule instead, which keeps
# the wires that are there and routes the guided nets among them; it is
# meant for a round of few changed cells on a whole route.
proc route_stock {route_args} {
  set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 20}]
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter $iterations -verbose 1 {*}$route_args
}
set route_proc [expr {[info exists ::env(ECO_ROUTE_STOCK)] && $::env(ECO_ROUTE_STOCK) ? "route_stock" : "route_changed_nets"}]

for {set attempt 1} {1} {incr attempt} {
  if {![catch {$route_proc $route_args} message]} {
    break
  }
  if {$route_proc eq "route_changed_nets"} {
    catch {drt::step_end}
  }
  if {$attempt == 5 || [take_up_blocked] == 0} {
    utl::error FLW 973 "ECO detailed routing: $message"
  }
}
utl::info FLW 980 "ECO detailed routing: [drt::detailed_route_num_drvs] violations left"

if {![design_is_routed]} {
  utl::error FLW 976 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
