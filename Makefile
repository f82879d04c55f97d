SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build
export NUM_CORES

# the platform sets its own list after the design's, so ours goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

esc_tile_rtl ?= $(shell jq -r '.files[]' designs/esc_tile.json)
esc_cluster_rtl ?= $(shell jq -r '.files[]' designs/esc_cluster.json)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
TILE := $(call results,esc_tile)
CLUSTER := $(call results,esc_cluster)
TILE_RESULTS := $(TILE)

# -j 1: the stages named on one line depend on each other through files that
# the flow's makefile does not declare, so they must run in order even under make -j
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_SDC=$(BUILD)/$(1)/flow.sdc \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' SDC_FILE=$(BUILD)/$(1)/flow.sdc VERILOG_FILES='$($(1)_rtl)' \
	TILE_RESULTS=$(TILE_RESULTS)

# The detailed router runs with jemalloc where it is installed. It gives the
# freed memory of each batch of clips back, where glibc keeps it: on two
# small blocks of this project the routed databases were bit-identical, the
# peak fell by a tenth and the mean by two fifths. The allocator changes no
# result, so no stamp holds it.
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
router_env := $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC))

# A stamp holds the hash of a stage's inputs and settings and is rewritten only
# when that hash changes, so a stage reruns on a change of content, not of date.
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f "$$file" ] || { echo "$@: input $$file is missing" >&2; exit 1; }; done
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# flow constraints: functional mode with the scan ports, both enables left free
$(BUILD)/%/flow.sdc: FORCE
	@mkdir -p $(@D)
	@cat constraints/$*.sdc constraints/$*.scan.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call level,NAME,FLOORPLAN_INPUTS): synthesis, floorplan and placement of one level
define level
$(BUILD)/$(1)/netlist.stamp: FORCE
	$$(call stamp,$$($(1)_rtl) flow/$(1)/config.mk,$(DONT_USE))

$(call results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/netlist.stamp | $(BUILD)/$(1)/flow.sdc
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys
	python3 scripts/strip_block_parameters.py $$@ esc_tile

$(BUILD)/$(1)/synth.stamp: $(call results,$(1))/1_2_yosys.v $(BUILD)/$(1)/flow.sdc $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/$(1)/setup.tcl)

$(call results,$(1))/1_synth.odb: $(BUILD)/$(1)/synth.stamp
	cp $(BUILD)/$(1)/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth

$(BUILD)/$(1)/floorplan.stamp: $(call results,$(1))/1_synth.odb FORCE
	$$(call stamp,$$< $(call results,$(1))/1_synth.sdc $(2) flow/$(1)/config.mk flow/$(1)/setup.tcl \
		flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tsv flow/lib/pins.tcl flow/lib/scan.tcl,)

$(call results,$(1))/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/$(1)/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(BUILD)/$(1)/place.stamp: $(call results,$(1))/2_floorplan.odb FORCE
	$$(call stamp,$$< $(call results,$(1))/2_floorplan.sdc flow/$(1)/config.mk flow/$(1)/setup.tcl \
		flow/$(1)/scan.tcl flow/lib/scan.tcl $(wildcard flow/$(1)/tile_registers.tcl),)

$(call results,$(1))/3_5_place_dp.odb: $(BUILD)/$(1)/place.stamp
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp

$(BUILD)/$(1)/repair.stamp: $(call results,$(1))/3_5_place_dp.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk flow/$(1)/setup.tcl flow/lib/place_repair.tcl,)

$(call results,$(1))/3_place.odb: $(BUILD)/$(1)/repair.stamp
	cp $(call results,$(1))/2_floorplan.sdc $(call results,$(1))/3_place.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/lib/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair

$(BUILD)/$(1)/cts.stamp: $(call results,$(1))/3_place.odb FORCE
	$$(call stamp,$$< $(call results,$(1))/3_place.sdc flow/$(1)/config.mk flow/$(1)/setup.tcl \
		flow/$(1)/clock.tcl $(wildcard flow/$(1)/clock_sinks.tcl),$(CTS_SETTINGS_$(1)))

$(call results,$(1))/4_cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call orfs,$(1)) do-4_1_cts do-4_cts $(CTS_SETTINGS_$(1))

$(BUILD)/$(1)/grt.stamp: $(call results,$(1))/4_cts.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk flow/$(1)/setup.tcl flow/lib/route_layers.tcl \
		$(wildcard flow/$(1)/global_route.tcl),$(GRT_SETTINGS_$(1)))

$(call results,$(1))/5_1_grt.odb: $(BUILD)/$(1)/grt.stamp
	$$(call orfs,$(1)) $(if $(wildcard flow/$(1)/global_route.tcl),run RUN_SCRIPT=flow/$(1)/global_route.tcl \
		RUN_LOG_NAME_STEM=5_1_grt,do-5_1_grt PRE_GLOBAL_ROUTE_TCL=flow/lib/route_layers.tcl) $(GRT_SETTINGS_$(1))

$(BUILD)/$(1)/route.stamp: $(call results,$(1))/5_1_grt.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk,$(ROUTE_SETTINGS_$(1)))

$(call results,$(1))/5_route.odb: $(BUILD)/$(1)/route.stamp
	$(router_env) $$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(ROUTE_SETTINGS_$(1))

$(BUILD)/$(1)/final.stamp: $(call results,$(1))/5_route.odb FORCE
	$$(call stamp,$$< flow/$(1)/config.mk,$(FINAL_SETTINGS_$(1)))

$(call results,$(1))/6_final.gds: $(BUILD)/$(1)/final.stamp
	$$(call orfs,$(1)) do-finish do-gds $(FINAL_SETTINGS_$(1))
endef

# The top's clock is an H-tree built by script from the clk port to 16 taps
# beside the tile column, with each tile pin on a stub from the node beside
# it (clock_sinks.tcl). The tree builder makes only the trees below the
# clock gates and the free-running buffers, and reg_clk's. clock.tcl then
# pads each of those branches until its registers meet the tile registers'
# arrival, and hangs each SRAM 40 ps ahead of its input registers.
# These settings are given to the clock tree stage alone, so that they start
# no earlier stage.
CTS_SETTINGS_esc_cluster := PRE_CTS_TCL=flow/esc_cluster/clock_sinks.tcl CLOCK_TRUNK_OFFSET_UM=8 \
	CLOCK_SEGMENT_UM=120 CLOCK_LEVEL_STEP_UM=5 CLOCK_NODE=BUFx16f_ASAP7_75t_SL CLOCK_REPEATER=BUFx12f_ASAP7_75t_SL \
	CLOCK_STUB=BUFx12f_ASAP7_75t_SL CLOCK_STUB_OFFSET_UM=3 CLOCK_FREE=BUFx12_ASAP7_75t_SL CLOCK_PAD=BUFx4_ASAP7_75t_L CLOCK_PAD_DELAY=25 \
	SRAM_CLOCK_BUFFER=BUFx4_ASAP7_75t_L SRAM_CLOCK_LEAD=40 CLOCK_SAMPLE=5 SKIP_REPORT_METRICS=1 \
	HOLD_PAD_CELL=HB4xp67_ASAP7_75t_L HOLD_PAD_ROUNDS=6

# The top's global route (flow/esc_cluster/global_route.tcl) leads nets that
# would cross a tile through a channel, and stops its overflow iterations
# after ten (each took three to seven minutes in runs r10 and r13), going on
# with what is left, so that the overflow can be read before detailed routing
# (make cluster-grt). After routing, the step repairs slew and capacitance
# with a 20% margin (the detailed route's detours left 1,173 pins over the
# slew limit at SS in run r25, repaired without a margin), the worst fifth of
# the setup endpoints, and hold with at most 0.7% of the cells in buffers,
# all on the global route's parasitics. The repair removes no buffer there: in runs r19
# and r20 each removal took a long wire's repeaters out and the worst slack
# from -70.8 to -133.0 ps and from -175.4 to -1,037.4 ps.
# The metric reports of the routing stages take minutes at this size and are
# not read. Detailed routing stops after 20 iterations and leaves what
# violations remain to the DRC count.
GRT_SETTINGS_esc_cluster := CHANNEL_BUFFER=BUFx4_ASAP7_75t_L \
	GLOBAL_ROUTE_ARGS='-congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion' \
	GRT_REPAIR=1 GRT_REPAIR_TNS=20 GRT_REPAIR_PASSES=5 GRT_REPAIR_ITERATIONS=200 GRT_REPAIR_HOLD=1 \
	GRT_REPAIR_HOLD_BUFFERS=0.7 SLEW_MARGIN=20 CAP_MARGIN=20 SKIP_BUFFER_REMOVAL=1
ROUTE_SETTINGS_esc_cluster := SKIP_REPORT_METRICS=1 DETAILED_ROUTE_END_ITERATION=20

# the top's GDS takes in the tiles' layout; the SRAM model has none
FINAL_SETTINGS_esc_cluster := ADDITIONAL_GDS=$(BUILD)/esc_tile/results/asap7/esc_tile/eco/6_final.gds \
	GDS_ALLOW_EMPTY=fakeram7_.*

TILE_VIEWS := $(TILE)/esc_tile.lef $(TILE)/esc_tile_slow.lib $(TILE)/esc_tile_fast.lib $(TILE)/esc_tile_typ.lib

$(eval $(call level,esc_tile,))
$(eval $(call level,esc_cluster,$(TILE_VIEWS)))

# the cluster's netlist needs no tile views: esc_tile stays a black box
$(CLUSTER)/1_2_yosys.v: private TILE_RESULTS :=

# tile views for the top, one corner a session; TILE_VIEW_SOURCE=3_place
# lets the top be placed before the tile is routed
TILE_VIEW_SOURCE ?= 6_final
TILE_VIEW_INPUT := $(if $(filter 6_final,$(TILE_VIEW_SOURCE)),$(TILE)/6_final.gds,$(TILE)/$(TILE_VIEW_SOURCE).odb)

$(BUILD)/esc_tile/views.stamp: $(TILE_VIEW_INPUT) FORCE
	$(call stamp,$(TILE)/$(TILE_VIEW_SOURCE).odb constraints/esc_tile.sdc constraints/esc_tile.scan.sdc \
		flow/lib/views.tcl,$(TILE_VIEW_SOURCE))

$(TILE_VIEWS) &: $(BUILD)/esc_tile/views.stamp
	for corner in slow fast typ; do \
		$(call orfs,esc_tile) run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE); \
	done

.PHONY: tile-synth tile-floorplan tile-place tile-views
tile-synth: $(TILE)/1_synth.odb
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-views: $(TILE_VIEWS)

.PHONY: cluster-netlist cluster-synth cluster-floorplan cluster-place
cluster-netlist: $(CLUSTER)/1_2_yosys.v
cluster-synth: $(CLUSTER)/1_synth.odb
cluster-floorplan: $(CLUSTER)/2_floorplan.odb
cluster-place: $(CLUSTER)/3_place.odb

.PHONY: synth floorplan place
synth: tile-synth cluster-synth
floorplan: tile-floorplan cluster-floorplan
place: tile-place cluster-place

# ECO on the routed tile, as a flow variant of its own
TILE_ECO := $(BUILD)/esc_tile/results/asap7/esc_tile/eco

$(BUILD)/esc_tile/eco.stamp: $(TILE)/6_final.gds FORCE
	$(call stamp,$(TILE)/6_1_fill.odb $(TILE)/6_final.spef flow/esc_tile/config.mk flow/esc_tile/eco.tcl \
		flow/lib/eco.tcl,)

$(TILE_ECO)/6_final.gds: $(BUILD)/esc_tile/eco.stamp
	$(call orfs,esc_tile) run RUN_SCRIPT=flow/esc_tile/eco.tcl RUN_LOG_NAME_STEM=7_eco FLOW_VARIANT=eco \
		BASE_RESULTS=$(TILE)
	cp $(TILE_ECO)/6_1_fill.sdc $(TILE_ECO)/6_final.sdc
	$(call orfs,esc_tile) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views of the ECO variant, for the top's sign-off and GDS. The top
# itself is built against the base variant's views, whose pins and outline
# the ECO keeps.
TILE_ECO_VIEWS := $(TILE_ECO)/esc_tile.lef $(TILE_ECO)/esc_tile_slow.lib $(TILE_ECO)/esc_tile_fast.lib \
	$(TILE_ECO)/esc_tile_typ.lib

$(BUILD)/esc_tile/eco_views.stamp: $(TILE_ECO)/6_final.gds FORCE
	$(call stamp,$(TILE_ECO)/6_final.odb $(TILE_ECO)/6_final.spef constraints/esc_tile.sdc \
		constraints/esc_tile.scan.sdc flow/lib/views.tcl,)

$(TILE_ECO_VIEWS) &: $(BUILD)/esc_tile/eco_views.stamp
	for corner in slow fast typ; do \
		$(call orfs,esc_tile) run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner FLOW_VARIANT=eco \
			VIEW_CORNER=$$corner VIEW_SOURCE=6_final; \
	done

$(CLUSTER)/6_final.gds: | $(TILE_ECO)/6_final.gds

.PHONY: tile-eco tile-eco-views
tile-eco: $(TILE_ECO)/6_final.gds
tile-eco-views: $(TILE_ECO_VIEWS)

# ECO on the routed top, as a flow variant of its own. It repairs against
# the tile views that sign-off reads, those of the tile's ECO variant.
CLUSTER_ECO := $(BUILD)/esc_cluster/results/asap7/esc_cluster/eco

# Flavour swaps only, on the routed base variant. The buffer rounds and the
# grid update of runs r22 to r28 served earlier layouts and are not part of
# this flow.
ECO_SETTINGS := ECO_BUFFERS=0
ECO_BASE := $(CLUSTER)

$(BUILD)/esc_cluster/eco.stamp: $(ECO_BASE)/6_final.gds $(TILE_ECO_VIEWS) FORCE
	$(call stamp,$(ECO_BASE)/6_1_fill.odb $(ECO_BASE)/6_final.spef $(TILE_ECO_VIEWS) flow/esc_cluster/config.mk \
		flow/esc_cluster/setup.tcl flow/esc_cluster/eco.tcl flow/esc_cluster/eco_vt.tcl flow/esc_cluster/eco_wires.tcl \
		flow/lib/route_layers.tcl \
		constraints/esc_cluster.sdc constraints/esc_cluster.scan.sdc constraints/esc_cluster.shift.sdc,$(ECO_SETTINGS))

# repair, legalization, wires taken up and the global route of the nets
# left without wires
$(CLUSTER_ECO)/7_1_eco_grt.odb: private TILE_RESULTS := $(TILE_ECO)
$(CLUSTER_ECO)/7_1_eco_grt.odb: $(BUILD)/esc_cluster/eco.stamp | $(TILE_ECO)/6_final.gds
	$(call orfs,esc_cluster) run RUN_SCRIPT=flow/esc_cluster/eco.tcl RUN_LOG_NAME_STEM=7_eco FLOW_VARIANT=eco \
		BASE_RESULTS=$(ECO_BASE) $(ECO_SETTINGS)

$(BUILD)/esc_cluster/eco_route.stamp: $(CLUSTER_ECO)/7_1_eco_grt.odb FORCE
	$(call stamp,$< flow/esc_cluster/eco_route.tcl flow/esc_cluster/eco_wires.tcl flow/lib/route_layers.tcl,$(ECO_SETTINGS))

# detailed routing of those nets, fill and the finish stage
$(CLUSTER_ECO)/6_final.gds: private TILE_RESULTS := $(TILE_ECO)
$(CLUSTER_ECO)/6_final.gds: $(BUILD)/esc_cluster/eco_route.stamp | $(TILE_ECO)/6_final.gds
	$(router_env) $(call orfs,esc_cluster) run RUN_SCRIPT=flow/esc_cluster/eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route \
		FLOW_VARIANT=eco $(ECO_SETTINGS)
	cp $(CLUSTER_ECO)/7_1_eco_grt.sdc $(CLUSTER_ECO)/6_1_fill.sdc
	cp $(CLUSTER_ECO)/6_1_fill.sdc $(CLUSTER_ECO)/6_final.sdc
	$(call orfs,esc_cluster) FLOW_VARIANT=eco do-6_report do-gds $(FINAL_SETTINGS_esc_cluster)

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_ECO)/6_final.gds

.PHONY: tile-cts tile-grt tile-route tile-final cluster-cts cluster-grt cluster-route cluster-final
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.gds
cluster-cts: $(CLUSTER)/4_cts.odb
cluster-grt: $(CLUSTER)/5_1_grt.odb
cluster-route: $(CLUSTER)/5_route.odb
cluster-final: $(CLUSTER)/6_final.gds

.PHONY: cts route final signoff
cts: tile-cts cluster-cts
route: tile-route cluster-route
final: tile-final cluster-final

# The top's final database is that of its ECO variant. CLUSTER_VARIANT=base
# names the routed database before the ECO, for a run while the ECO's
# detailed route cannot complete; sign-off reads the same variant (its
# [vars] entry 'variant').
CLUSTER_VARIANT ?= eco
CLUSTER_FINAL := $(BUILD)/esc_cluster/results/asap7/esc_cluster/$(CLUSTER_VARIANT)
SIGNOFF_JOBS ?= 4

# Every level to GDS with its ECO, the sign-off command at each level, then
# the project's own scripts (scan shift and four-state reset, flat timing,
# the target checks) and the hand-off views. Every step runs, so that each
# report exists, and the target fails when any step failed.
signoff: $(TILE_ECO)/6_final.gds $(TILE_ECO_VIEWS) $(CLUSTER_FINAL)/6_final.gds
	@failed=""; \
	step() { echo "==== make signoff: $$1"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=signoff-esc_tile; step $$name signoff run signoff/esc_tile.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/esc_tile; \
	name=signoff-esc_cluster; step $$name signoff run signoff/esc_cluster.toml -D variant=$(CLUSTER_VARIANT) \
		-j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/esc_cluster; \
	name=dft; step $$name $(MAKE) dft; \
	name=check-htree; step $$name $(MAKE) check-htree; \
	name=cluster-bench-monitors; step $$name env MONITORS=1 tests/run_bench.sh cluster; \
	name=flat-timing; step $$name $(MAKE) flat-timing; \
	name=targets; step $$name $(MAKE) targets; \
	name=handoff; step $$name $(MAKE) handoff; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed" >&2; exit 1; fi; \
	echo "make signoff: every step passed"

# scan shift through every chain and four-state reset, on the final databases
# or, while those do not exist, on DFT_TILE=$(TILE)/4_cts.odb and the like
DFT_TILE ?= $(TILE_ECO)/6_final.odb
DFT_CLUSTER ?= $(CLUSTER_FINAL)/6_final.odb

# the databases are named, not made: a prerequisite would rebuild a level
# through its stamps
.PHONY: dft dft-selftest dft-tile-scan dft-cluster-scan dft-tile-x dft-cluster-x
dft-tile-scan:
	scripts/dft/scan_shift.sh esc_tile $(DFT_TILE)

dft-cluster-scan:
	scripts/dft/scan_shift.sh esc_cluster $(DFT_CLUSTER)

dft-tile-x:
	scripts/dft/four_state.sh esc_tile $(DFT_TILE)

dft-cluster-x:
	scripts/dft/four_state.sh esc_cluster $(DFT_CLUSTER) $(DFT_TILE)

dft-selftest:
	scripts/dft/scan_shift.sh --selftest esc_tile $(DFT_TILE)
	scripts/dft/four_state.sh --selftest esc_tile $(DFT_TILE)
	scripts/dft/four_state.sh --selftest esc_cluster $(DFT_CLUSTER)

# one at a time: each bench build takes four threads, and runs of one level share a folder
dft:
	$(MAKE) -j 1 dft-selftest dft-tile-scan dft-cluster-scan dft-tile-x dft-cluster-x

# flat timing of both levels, one sta session a mode and corner, on the
# final netlists and parasitics of the tile and the top; two sessions at a
# time take about 9 GB each
FLAT_INPUTS = --tile-netlist $(TILE_ECO)/6_final.v --tile-spef $(TILE_ECO)/6_final.spef \
	--top-netlist $(CLUSTER_FINAL)/6_final.v --top-spef $(CLUSTER_FINAL)/6_final.spef --out $(BUILD)/flat_timing

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	scripts/flat_timing.sh --jobs 2 $(FLAT_INPUTS)

flat-timing-selftest:
	scripts/flat_timing.sh --selftest $(FLAT_INPUTS)

# customer targets that the sign-off command does not measure: SLVT share, gated
# flops, IR drop over both levels, and a gate-level cluster run for power,
# operand isolation and wake-up (VIEWS_BUILD names the build folder of the views)
.PHONY: targets targets-selftest
targets:
	CLUSTER_RESULTS=$(CLUSTER_FINAL) scripts/targets/targets.sh

targets-selftest:
	scripts/targets/targets.sh --selftest

# the routed H-tree against the clock stage's database: buffers, places,
# rule, loads and supplies unchanged (review C8)
.PHONY: check-htree check-htree-selftest
check-htree:
	REFERENCE=$(CLUSTER)/4_cts.odb DATABASE=$(CLUSTER_FINAL)/6_final.odb \
		openroad -no_splash -exit -threads 1 scripts/check_htree.tcl

check-htree-selftest:
	SELFTEST=1 REFERENCE=$(CLUSTER)/4_cts.odb DATABASE=$(CLUSTER_FINAL)/6_final.odb \
		openroad -no_splash -exit -threads 1 scripts/check_htree.tcl

include flow/handoff.mk

# placement checks against the floorplan and scan plan
.PHONY: check-floorplan check-floorplan-cluster check-floorplan-selftest
check-floorplan: $(TILE)/3_place.odb
	LEVEL=esc_tile DATABASE=$< openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl

check-floorplan-cluster: $(CLUSTER)/3_place.odb
	LEVEL=esc_cluster DATABASE=$< openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl

check-floorplan-selftest: $(TILE)/3_3_place_gp.odb
	SELFTEST=1 LEVEL=esc_tile DATABASE=$< openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# continuous integration
.PHONY: ci ci-flow
ci-flow: $(TILE)/3_3_place_gp.odb

# global placement alone, with the scan hook, for CI
$(TILE)/3_3_place_gp.odb: $(BUILD)/esc_tile/place.stamp
	$(call orfs,esc_tile) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci:
	python3 -m unittest discover -s model
	python3 -m unittest discover -s tests/unit -p 'test_*.py'
	tests/unit/run_fp.sh
	python3 scripts/check_schedule.py
	python3 scripts/check_schedule.py --selftest
	tests/assert/run_test_pins.sh
	tests/assert/run_link_clock.sh
	NOBUILD=1 tests/assert/run_link_clock.sh --selftest
	tests/assert/run_row_one_hot.sh
	NOBUILD=1 tests/assert/run_row_one_hot.sh --selftest
	tests/assert/run_packer_phase.sh
	NOBUILD=1 tests/assert/run_packer_phase.sh --selftest
	tests/assert/run_reset_mask.sh
	NOBUILD=1 tests/assert/run_reset_mask.sh --selftest
	tests/assert/run_bench_faults.sh
	NOBUILD=1 tests/assert/run_bench_faults.sh --selftest
	$(MAKE) -j 3 --output-sync=target ci-tile-bench ci-cluster-bench ci-layout
	$(MAKE) check-floorplan-selftest

# benches, coverage and mutants of both levels run beside the layout steps
.PHONY: ci-tile-bench ci-cluster-bench ci-layout
ci-tile-bench:
	signoff run signoff/esc_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out $(BUILD)/ci/tile-bench

ci-cluster-bench:
	signoff run signoff/esc_cluster.toml --only lock,design,bench,coverage,mutants -j 3 --out $(BUILD)/ci/cluster-bench

ci-layout:
	$(MAKE) ci-flow
	signoff run signoff/esc_tile.toml --early $(TILE)/3_3_place_gp.odb --out $(BUILD)/ci/tile-early
	$(MAKE) cluster-netlist
	signoff run signoff/esc_cluster.toml --early $(CLUSTER)/1_2_yosys.v --out $(BUILD)/ci/cluster-early
	LEVEL=esc_tile DATABASE=$(TILE)/3_3_place_gp.odb openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl
