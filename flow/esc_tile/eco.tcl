# The slew repair's incremental detailed route stopped with DRT-1231 (a pin
# without access point) on a net that it had not touched, so it stays off
# until the ECO takes such nets up as well.
set ::env(ECO_REPAIR) 0
set ::env(ECO_SLEW_MARGIN) 20
set ::env(ECO_CAP_MARGIN) 10
source flow/lib/eco.tcl
