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
FINAL_SCRIPTS  := flow/eco.tcl flow/clock_balance.tcl flow/final_checks.tcl flow/extract_check.tcl scripts/spef_split_nets.py \
                  scripts/decap_conflicts.py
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

# ----------------------------------------------------------------------------
# Last stops of the finishing step
# ----------------------------------------------------------------------------

# The antenna and slack stops of flow/final_checks.tcl run on the final
# database with a fault planted, and each run passes only if its stop fires.
# The antenna fault takes the router's repair diodes off until a net fails
# the rule. The slack stop is run twice on copies of the constraints, once
# with the pattern clock cut to 6.0 ns for setup and once with its hold
# uncertainty raised to 1.0 ns for hold.
FINAL_FAULT_DIR := $(FLOW_DIR)/final_fault

# $(call final_fault_run,NAME,FAULT,SDC,PLANTED,MESSAGE)
final_fault_run = mkdir -p $(FINAL_FAULT_DIR)/$(1) && \
  env PATTERN_PERIOD_NS=$(FLOW_PERIOD_NS) TEST_PINS_FREE=1 PSEQ_SDC=$(abspath $(FUNC_SDC)) \
    "SLOW_LIB_FILES=$(CORNER_LIBS_slow_1p08V_125C)" "FAST_LIB_FILES=$(CORNER_LIBS_fast_1p32V_m40C)" \
    RCX_RULES=$(RC_RULES) DATABASE=$(ORFS_RESULTS)/6_final.odb SDC=$(3) FAULT=$(2) \
    RESULTS_DIR=$(FINAL_FAULT_DIR)/$(1) \
    $(LAYOUT) tests/final_checks_fault.tcl > $(FINAL_FAULT_DIR)/$(1)/check.log 2>&1 && \
  { tail -5 $(FINAL_FAULT_DIR)/$(1)/check.log; echo "$@: FAILED, the damaged copy passed"; exit 1; }; \
  grep -E '^(final_checks_fault|eco|Error):|ANT-0002' $(FINAL_FAULT_DIR)/$(1)/check.log; \
  grep -qE '^final_checks_fault: $(4)' $(FINAL_FAULT_DIR)/$(1)/check.log && grep -qF '$(5)' $(FINAL_FAULT_DIR)/$(1)/check.log || \
  { tail -5 $(FINAL_FAULT_DIR)/$(1)/check.log; echo "$@: FAILED, no '$(5)' on the planted fault"; exit 1; }

# $(call final_sdc_copy,NAME,SED,PLANTED) writes a damaged copy of the final
# constraints and stops if the edit found nothing to change.
final_sdc_copy = mkdir -p $(FINAL_FAULT_DIR)/$(1) && \
  sed -E '$(2)' $(ORFS_RESULTS)/6_final.sdc > $(FINAL_FAULT_DIR)/$(1)/func.sdc && \
  grep -q '$(3)' $(FINAL_FAULT_DIR)/$(1)/func.sdc || \
  { echo "$@: FAILED, nothing to change in $(ORFS_RESULTS)/6_final.sdc"; exit 1; }

.PHONY: final_antenna_fault final_slack_fault

final_antenna_fault:
	@$(call final_fault_run,antenna,antenna,$(ORFS_RESULTS)/6_final.sdc,[0-9]+ of [0-9]+ repair diodes removed,eco: antenna violations remain after the last routing)
	@echo "final_antenna_fault: the net without its diode stopped the finishing step, as it must"

final_slack_fault:
	@$(call final_sdc_copy,setup,s/^(create_clock -name pat_clk -period )[0-9.]+/\16.0000/,^create_clock -name pat_clk -period 6.0000 )
	@$(call final_fault_run,setup,slack,$(FINAL_FAULT_DIR)/setup/func.sdc,constraints .*setup,eco: negative slack after the last routing)
	@$(call final_sdc_copy,hold,s/^(set_clock_uncertainty -hold )[0-9.]+( pat_clk)$$/\11.0000\2/,^set_clock_uncertainty -hold 1.0000 pat_clk$$)
	@$(call final_fault_run,hold,slack,$(FINAL_FAULT_DIR)/hold/func.sdc,constraints .*hold,eco: negative slack after the last routing)
	@echo "final_slack_fault: negative setup and hold slack each stopped the finishing step, as they must"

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
