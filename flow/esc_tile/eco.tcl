# The stock slew repair, on the extracted parasitics, buffers three nets, but
# incremental detailed routing then stopped with DRT-1231 on the scan enable
# pin of u_valreg.value[245], whether or not the nets of every cell on a
# rerouted net, or that flop's own nets, were taken up first, and with new
# cells padded apart from their neighbours (run r09).
#
# Sign-off's slew misses are on two nets: 65 pins of the BUFx10 place3885,
# which carries u_sched.control[29] to 115 loads within about 11 x 10 um, and
# 13 of the BUFx10 place3282 (79 loads). ECO_SPLIT {place3885 4 place3282 3}
# splits the loads of each among buffers placed among them and changes no
# other net; the report of slew violators after the split lists none. Its
# incremental detailed routing stopped with DRT-1231 on the same pin as before,
# u_valreg.value[245]/SE, a flop at (103.5, 32.9) um, more than 20 um from
# every new cell and on no changed net (run r14).
#
# The stock repair is therefore on again, with ECO_REROUTE_ALL: every wire
# is taken up after the repair, and the block is routed again from a new
# global route, so that no old wire stands between a pin and its access.
# Instance names of the rebuilt tile need not match those above, so the
# repair finds its nets itself.
set ::env(ECO_REPAIR) 1
set ::env(ECO_SPLIT) {}
set ::env(ECO_REROUTE_ALL) 1
set ::env(ECO_SPLIT_BUFFER) BUFx6f_ASAP7_75t_L
set ::env(ECO_SLEW_MARGIN) 10
set ::env(ECO_CAP_MARGIN) 10
set ::env(ECO_NEIGHBOUR_UM) 1.0
set ::env(ECO_PADDING) 2
source flow/lib/eco.tcl
