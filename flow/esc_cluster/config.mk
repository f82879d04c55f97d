export DESIGN_NAME = esc_cluster
export PLATFORM = asap7

# synthesis, at the slow corner, with the tiles as black boxes
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export VERILOG_INCLUDE_DIRS = rtl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_BLACKBOXES = esc_tile

# SRAM views; the tile's views exist once the tile is placed
RAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(RAM_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB)
ifneq ($(TILE_RESULTS),)
export ADDITIONAL_LEFS += $(TILE_RESULTS)/esc_tile.lef
TILE_SLOW = $(TILE_RESULTS)/esc_tile_slow.lib
TILE_FAST = $(TILE_RESULTS)/esc_tile_fast.lib
TILE_TYP = $(TILE_RESULTS)/esc_tile_typ.lib
endif

# analysis corners of every later stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_FAST)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_TYP)
export LAYER_PARASITICS_FILE = flow/esc_cluster/setup.tcl

# floorplan: 12 um channels, feeder and write-back columns of at least 36 and
# 30 um that the top's cells fill to 30% at most. At 45% and 18 um, a global
# route of the placed top (run r13) overflowed by 55,202, nearly all of it on
# the vertical layers along the feeder and write-back columns.
export FLOORPLAN_UTILIZATION = 0.30
export TILE_CHANNEL = 12
export FEEDER_WIDTH = 36
export WRITEBACK_WIDTH = 30
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = flow/esc_cluster/scan.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/esc_cluster/clock.tcl
export HOLD_SLACK_MARGIN = 15
# The tree is built of SLVT buffers: with LVT ones the top's flops were
# clocked at 737 ps on average in run r14, against the 595 ps insertion limit
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
