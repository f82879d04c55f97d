set ::env(ECO_REPAIR) 1
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_CAP_MARGIN) 10
set ::env(ECO_NEIGHBOUR_UM) 1.0
set ::env(ECO_PADDING) 2
source flow/lib/eco.tcl
