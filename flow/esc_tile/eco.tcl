# margins over the global-route estimate at which the ECO repairs slew and load
set ::env(ECO_SLEW_MARGIN) 20
set ::env(ECO_CAP_MARGIN) 10
source flow/lib/eco.tcl
