export DESIGN_NAME = esc_tile
export PLATFORM = asap7

# synthesis, at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = rtl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# analysis corners of every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/esc_tile/setup.tcl

# floorplan: 58% of the core, 1.5 times as wide as high
export FLOORPLAN_UTILIZATION = 0.58
export FLOORPLAN_ASPECT = 1.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = flow/esc_tile/scan.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/esc_tile/clock.tcl
export HOLD_SLACK_MARGIN = 15
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
