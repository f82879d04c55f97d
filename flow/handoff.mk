# The final databases are named here, never made: a prerequisite would
# rebuild a level through its stamps. The top is taken from the variant that
# sign-off reads (CLUSTER_VARIANT, the ECO's by default).
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TILE ?= $(BUILD)/esc_tile/results/asap7/esc_tile/eco
HANDOFF_VARIANT ?= $(CLUSTER_VARIANT)
HANDOFF_CLUSTER ?= $(BUILD)/esc_cluster/results/asap7/esc_cluster/$(HANDOFF_VARIANT)
HANDOFF_TARGETS ?= $(BUILD)/targets
HANDOFF_RUN ?= r17
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss ff tt

handoff_library_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_openroad = LIBRARY_DIR=$(handoff_library_dir) timeout 3600 openroad -no_splash -exit -threads $(HANDOFF_THREADS)

# a tool session whose log is shown only when it fails
handoff_log = > $(HANDOFF)/logs/$(1) 2>&1 || { grep -v STA-1212 $(HANDOFF)/logs/$(1) | tail -5; \
	echo "see $(HANDOFF)/logs/$(1)" >&2; exit 1; }

# $(call handoff_level,LEVEL,SOURCE,BLOCK_VIEW): inputs, layout, netlist,
# parasitics and SDC of one level. The first three are taken as the flow
# wrote them; the kit's RC rules have one corner, so there is one SPEF a level.
define handoff_level
$(HANDOFF)/stamps/$(1).stamp: FORCE
	$$(call stamp,$(addprefix $(2)/6_final.,odb spef v gds) constraints/$(1).sdc constraints/$(1).scan.sdc \
		constraints/$(1).shift.sdc $(wildcard scripts/handoff/*.tcl),$(2))

$(HANDOFF)/$(1)/copied: $(HANDOFF)/stamps/$(1).stamp
	@mkdir -p $(HANDOFF)/$(1)
	for kind in gds v spef; do cp $(2)/6_final.$$$$kind $(HANDOFF)/$(1)/$(1).$$$$kind; done
	echo "$(2)" > $$@

# SDC of each mode with the port budgets resolved on the final database
$(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc &: $(HANDOFF)/stamps/$(1).stamp $(3)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/$(1)
	BLOCK_LIBERTY=$(3) DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef \
		SDC="constraints/$(1).sdc constraints/$(1).scan.sdc" OUT=$(HANDOFF)/$(1)/$(1).func.sdc \
		$(handoff_openroad) scripts/handoff/sdc.tcl $$(call handoff_log,sdc_$(1)_func.log)
	BLOCK_LIBERTY=$(3) DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef \
		SDC=constraints/$(1).shift.sdc OUT=$(HANDOFF)/$(1)/$(1).shift.sdc \
		$(handoff_openroad) scripts/handoff/sdc.tcl $$(call handoff_log,sdc_$(1)_shift.log)
endef

$(eval $(call handoff_level,esc_tile,$(HANDOFF_TILE),))
$(eval $(call handoff_level,esc_cluster,$(HANDOFF_CLUSTER),$(HANDOFF)/esc_tile/esc_tile_ss.lib))

# LEF at SS and Liberty at every corner, one corner a session. The tile's
# views come from its final database.
$(HANDOFF)/esc_tile/esc_tile.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/esc_tile/esc_tile_%.lib) &: \
		$(HANDOFF)/stamps/esc_tile.stamp
	@mkdir -p $(HANDOFF)/logs
	for corner in $(HANDOFF_CORNERS); do \
		echo "esc_tile views at $$corner"; \
		LEVEL=esc_tile CORNER=$$corner OUT=$(HANDOFF)/esc_tile BLOCK_LIBERTY= DATABASE=$(HANDOFF_TILE)/6_final.odb \
			SPEF=$(HANDOFF_TILE)/6_final.spef SDC="constraints/esc_tile.sdc constraints/esc_tile.scan.sdc" \
			LEF=$$([[ $$corner == ss ]] && echo $(HANDOFF)/esc_tile/esc_tile.lef) TOP_LAYER=M6 \
			$(handoff_openroad) scripts/handoff/views.tcl $(call handoff_log,views_esc_tile_$$corner.log); \
	done

# The cluster's timing views come from both levels flat. With the tile as a
# Liberty view, write_timing_model left out the tile's internal clock latency
# at FF and put the clock pin's earliest arrival 130 ps early (run r17).
$(HANDOFF)/esc_cluster/esc_cluster.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/esc_cluster/esc_cluster_%.lib) &: \
		$(HANDOFF)/stamps/esc_cluster.stamp $(HANDOFF)/esc_tile/copied $(HANDOFF)/esc_cluster/copied
	@mkdir -p $(HANDOFF)/logs
	LEVEL=esc_cluster CORNER= OUT=$(HANDOFF)/esc_cluster DATABASE=$(HANDOFF_CLUSTER)/6_final.odb \
		LEF=$(HANDOFF)/esc_cluster/esc_cluster.lef TOP_LAYER=M9 \
		$(handoff_openroad) scripts/handoff/views.tcl $(call handoff_log,views_esc_cluster_lef.log)
	for corner in $(HANDOFF_CORNERS); do \
		echo "esc_cluster views at $$corner"; \
		LEVEL=esc_cluster CORNER=$$corner OUT=$(HANDOFF)/esc_cluster LIBRARY_DIR=$(handoff_library_dir) \
			NETLISTS="$(HANDOFF)/esc_tile/esc_tile.v $(HANDOFF)/esc_cluster/esc_cluster.v" \
			TOP_SPEF=$(HANDOFF)/esc_cluster/esc_cluster.spef BLOCK_SPEF=$(HANDOFF)/esc_tile/esc_tile.spef \
			SDC="constraints/esc_cluster.sdc constraints/esc_cluster.scan.sdc" \
			timeout 3600 sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/flat_view.tcl \
			$(call handoff_log,views_esc_cluster_$$corner.log); \
	done

# pin table of the cluster for the integration notes
$(HANDOFF)/esc_cluster/pins.rst: $(HANDOFF)/esc_cluster/esc_cluster.func.sdc $(HANDOFF)/esc_cluster/esc_cluster.shift.sdc \
		scripts/handoff/pin_table.py
	DATABASE=$(HANDOFF_CLUSTER)/6_final.odb OUT=$(HANDOFF)/esc_cluster/pins.tsv \
		$(handoff_openroad) scripts/handoff/pins.tcl $(call handoff_log,pins.log)
	python3 scripts/handoff/pin_table.py $(HANDOFF)/esc_cluster/pins.tsv --func $(HANDOFF)/esc_cluster/esc_cluster.func.sdc \
		--shift $(HANDOFF)/esc_cluster/esc_cluster.shift.sdc --out $@

# power of the gate-level cluster run of make targets, on the same netlists
handoff_gate := $(HANDOFF_TARGETS)/gate
$(HANDOFF)/power.rst: $(HANDOFF)/esc_tile/copied $(HANDOFF)/esc_cluster/copied scripts/handoff/power_summary.py \
		$(addprefix $(HANDOFF_TARGETS)/power/,$(foreach window,full idle tworow,$(window).power.json)) \
		$(handoff_gate)/run.tworow.log $(handoff_gate)/saif/stress.saif $(handoff_gate)/saif/velocity.saif
	@mkdir -p $(HANDOFF)/power
	LIBERTY="$$(ls $(handoff_library_dir)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*) \
		$(handoff_library_dir)/fakeram7_64x256.lib"; \
	for level in esc_tile esc_cluster; do \
		LIBERTY="$$LIBERTY" NETLIST=$(HANDOFF)/$$level/$$level.v TOP=$$level timeout 1800 \
			sta -no_splash -exit scripts/targets/cells.tcl > $(HANDOFF)/power/cells.$$level.log 2>&1 \
			|| { tail -3 $(HANDOFF)/power/cells.$$level.log; exit 1; }; \
	done
	python3 scripts/targets/operand_isolation.py --netlist $(handoff_gate)/tile.v --models $(handoff_gate)/cells/cells.v \
		models/ICGx1_ASAP7_75t_R.sv --stress $(handoff_gate)/saif/stress.saif --velocity $(handoff_gate)/saif/velocity.saif \
		> $(HANDOFF)/power/isolation.log 2>&1 || { tail -3 $(HANDOFF)/power/isolation.log; exit 1; }
	python3 scripts/targets/wake_up.py $(handoff_gate)/run.tworow.log > $(HANDOFF)/power/wake_up.log 2>&1 \
		|| { tail -3 $(HANDOFF)/power/wake_up.log; exit 1; }
	python3 scripts/handoff/power_summary.py --targets $(HANDOFF_TARGETS) --run $(HANDOFF_RUN) \
		--tile-netlist $(HANDOFF)/esc_tile/esc_tile.v --cluster-netlist $(HANDOFF)/esc_cluster/esc_cluster.v \
		--cells $(HANDOFF)/power/cells.esc_tile.log $(HANDOFF)/power/cells.esc_cluster.log \
		--isolation $(HANDOFF)/power/isolation.log --wake-up $(HANDOFF)/power/wake_up.log --out $@

HANDOFF_VIEWS := $(foreach level,esc_tile esc_cluster,$(HANDOFF)/$(level)/copied $(HANDOFF)/$(level)/$(level).lef \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)/$(level)_%.lib)) $(foreach level,esc_tile esc_cluster,$(foreach mode,func shift,\
	$(HANDOFF)/$(level)/$(level).$(mode).sdc)) $(HANDOFF)/esc_cluster/pins.rst

# every view read back by the tool that uses it, figures in readback.txt
.PHONY: handoff handoff-views handoff-selftest handoff-pins
handoff-views: $(HANDOFF_VIEWS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/power.rst
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff/readback.sh $(HANDOFF)
	@echo "hand-off views of $(HANDOFF_TILE) and $(HANDOFF_CLUSTER) in $(HANDOFF)"

handoff-selftest:
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff/readback.sh --selftest $(HANDOFF)

handoff-pins: $(HANDOFF)/esc_cluster/pins.rst
	cp $< doc/integration_pins.rst
