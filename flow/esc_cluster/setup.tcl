source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# the trunk and tree are routed on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5
