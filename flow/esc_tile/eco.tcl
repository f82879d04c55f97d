# The slew repair is off. On the extracted parasitics it buffers the three
# nets over the limit, but incremental detailed routing then stops with
# DRT-1231 on the scan enable pin of u_valreg.value[245], whether or not the
# nets of every cell on a rerouted net, or that flop's own nets, are taken up
# first, and with new cells padded apart from their neighbours.
set ::env(ECO_REPAIR) 0
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_CAP_MARGIN) 10
set ::env(ECO_NEIGHBOUR_UM) 1.0
set ::env(ECO_PADDING) 2
source flow/lib/eco.tcl
