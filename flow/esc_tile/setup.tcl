source $::env(PLATFORM_DIR)/setRC.tcl

# the tree is routed on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5
