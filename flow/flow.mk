# ============================================================================
# flow.mk    Layout stages from the netlist to the GDS
# ============================================================================

NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Stage folders
# ----------------------------------------------------------------------------

ORFS_HOME    := $(abspath $(FLOW_DIR)/layout)
LAYOUT_SCRIPTS := flow/config.mk $(wildcard flow/plan.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                  flow/post_pdn.tcl flow/pdn_edges.tcl flow/pdn_taps.tcl flow/tracks.tcl flow/fastroute.tcl \
                  flow/scan_replace.tcl flow/scan_stitch.tcl flow/fifo_padding.tcl flow/global_place_hook.tcl flow/spare_cells.tcl flow/spare_hold.tcl)
CTS_SCRIPTS    := flow/clock_tree.tcl flow/clock_tree_build.tcl flow/post_cts.tcl flow/decap_fill.tcl
FINAL_SCRIPTS  := flow/eco.tcl flow/extract_check.tcl scripts/spef_split_nets.py scripts/decap_conflicts.py
ORFS_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/pseq/base
ORFS_REPORTS := $(ORFS_HOME)/reports/ihp-sg13g2/pseq/base
LAYOUT_INPUT := $(FLOW_DIR)/layout.sha
CTS_INPUT    := $(FLOW_DIR)/cts.sha
FINAL_INPUT  := $(FLOW_DIR)/final.sha

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(abspath flow/config.mk) \
        WORK_HOME=$(ORFS_HOME) \
        PSEQ_ROOT=$(abspath .) \
        PSEQ_NETLIST=$(abspath $(SYNTH_DIR)/pseq.v) \
        OPENROAD_EXE=$(LAYOUT_EXE) \
        CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
        FLOW_PERIOD_NS=$(FLOW_PERIOD_NS) \
        NUM_CORES=$(NUM_CORES) \
        -o $(ORFS_RESULTS)/1_2_yosys.v \
        -o $(ORFS_RESULTS)/1_2_yosys.sdc

# A change in the netlist, settings, hooks or constraints clears every layout
# stage, because the stock flow follows file times only and takes the netlist
# as always up to date.
$(LAYOUT_INPUT): $(SYNTH_DIR)/pseq.v FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_DIR)/pseq.v $(LAYOUT_SCRIPTS) $(SDC_FILES); echo 'period $(FLOW_PERIOD_NS)'; } > $@.new
	@if ! cmp -s $@.new $@; then rm -rf $(ORFS_HOME)/results $(ORFS_HOME)/logs $(ORFS_HOME)/reports $(ORFS_HOME)/objects; mv $@.new $@; else rm $@.new; fi

# The clock tree with the routing hook, and the finishing step, follow their
# own scripts, so a change there clears that stage and the ones after it.
$(CTS_INPUT): $(LAYOUT_INPUT) FORCE
	@{ sha256sum $(LAYOUT_INPUT) $(CTS_SCRIPTS); echo '$(CTS_TOOL_ARGS)'; } > $@.new
	@if ! cmp -s $@.new $@; then rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*; mv $@.new $@; else rm $@.new; fi

$(FINAL_INPUT): $(CTS_INPUT) FORCE
	@sha256sum $(CTS_INPUT) $(FINAL_SCRIPTS) > $@.new
	@if ! cmp -s $@.new $@; then rm -f $(ORFS_RESULTS)/6_*; mv $@.new $@; else rm $@.new; fi

# The netlist enters the stock flow as its synthesis result, copied only
# when its content changes.
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/pseq.v $(LAYOUT_INPUT)
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
	@printf 'source %s\n' $(abspath $(FUNC_SDC)) > $(@D)/1_2_yosys.sdc.new
	@cmp -s $(@D)/1_2_yosys.sdc.new $(@D)/1_2_yosys.sdc && rm $(@D)/1_2_yosys.sdc.new || mv $(@D)/1_2_yosys.sdc.new $(@D)/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place groute cts route final layout_pictures congestion_picture spare_picture

synth: $(SYNTH_DIR)/pseq.v

floorplan: $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan
	DATABASE=$(ORFS_RESULTS)/2_floorplan.odb DEF=$(FLOW_DIR)/floorplan.def $(LAYOUT) flow/write_def.tcl

# The placed block is held to its constraints, macros, supplies and the
# floorplan and scan plan, and any miss stops the build.
place: floorplan
	$(ORFS) place
	DATABASE=$(ORFS_RESULTS)/3_place.odb DEF=$(FLOW_DIR)/place.def $(LAYOUT) flow/write_def.tcl
	DATABASE=$(ORFS_RESULTS)/3_place.odb $(LAYOUT) scripts/check_placed.tcl
	DEF=$(FLOW_DIR)/place.def $(LAYOUT) scripts/check_floorplan.tcl
	DATABASE=$(ORFS_RESULTS)/3_place.odb CHAINS=$(FLOW_DIR)/pseq_chains.stil $(LAYOUT) scripts/scan_chains.tcl

# Placed netlist for the equivalence check, without the scan outputs
$(EQUIV_NETLIST): $(ORFS_RESULTS)/3_place.odb
	DATABASE=$< NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl

# Trial global route straight after placement, ahead of the clock tree,
# for the congestion of the macro plan.
groute: place
	@mkdir -p $(FLOW_DIR)/groute
	DATABASE=$(ORFS_RESULTS)/3_place.odb GROUTE_DIR=$(FLOW_DIR)/groute \
	  $(LAYOUT) flow/trial_groute.tcl \
	  2>&1 | tee $(FLOW_DIR)/groute/groute.log

# Clock trees, the early macro branch and repair on the built trees
cts: place $(CTS_INPUT)
	$(ORFS) cts

# Global and detailed routing, antenna repair and fill
route: cts
	$(ORFS) route

# Timing fixes on the routed database, final reports and the merged GDS,
# with the pins copied to the metal datatype that the DRC deck reads. The
# chain definition is written again, because repair puts buffers, delay cells
# and inverters on scan paths.
final: route $(FINAL_INPUT)
	$(ORFS) finish
	DATABASE=$(ORFS_RESULTS)/6_final.odb DEF=$(FLOW_DIR)/final.def $(LAYOUT) flow/write_def.tcl
	DATABASE=$(ORFS_RESULTS)/6_final.odb CHAINS=$(FINAL_CHAINS) $(LAYOUT) scripts/scan_chains.tcl
	DATABASE=$(ORFS_RESULTS)/6_final.odb SPARE_LIST=$(SPARE_LIST) $(LAYOUT) scripts/spare_report.tcl
	klayout -b -r flow/gds_pins.py -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$(FLOW_DIR)/final.gds
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEW) flow/final_picture.tcl

layout_pictures:
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEW) flow/pictures.tcl

spare_picture:
	python3 flow/spare_map.py --def $(FLOW_DIR)/final.def --spares $(SPARE_LIST) \
	  $(addprefix --lef ,$(MACRO_LEFS)) --output $(FLOW_DIR)/spare_groups.png

congestion_picture:
	python3 flow/congestion_map.py --report $(FLOW_DIR)/groute/congestion.rpt --def $(FLOW_DIR)/place.def \
	  $(addprefix --lef ,$(MACRO_LEFS)) --output $(FLOW_DIR)/congestion_map.png

# ----------------------------------------------------------------------------
# Committed chain definition
# ----------------------------------------------------------------------------

SPARE_LIST := $(FLOW_DIR)/spare_cells.csv

# The tester program loads views/pseq_chains.stil. After a new final
# layout, make chains_view copies its definition over it for the next commit.
.PHONY: chains_view
chains_view:
	@test -f $(FINAL_CHAINS) || { echo "chains_view: no chain definition $(FINAL_CHAINS), run make final"; exit 1; }
	cp $(FINAL_CHAINS) views/pseq_chains.stil

# Metal-only changes read the spare instances from views/pseq_spares.csv,
# which make spares_view refreshes from the final layout.
.PHONY: spares_view
spares_view:
	@test -f $(SPARE_LIST) || { echo "spares_view: no spare list $(SPARE_LIST), run make final"; exit 1; }
	cp $(SPARE_LIST) views/pseq_spares.csv
