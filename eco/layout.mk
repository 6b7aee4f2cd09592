# ============================================================================
# layout.mk    Release 1.1 layout as an ECO on the 1.0 database
# ============================================================================

# The ECO starts from the routed 1.0 database, a copy of which enters a
# variant of the stock flow as its routed stage. The ECO script runs in
# place of the fill step, and the stock flow writes the final reports and
# the GDS from its result.
ECO_VARIANT      := sram_hold
ECO_FLOW_DIR     := build/flow/eco
ECO_RESULTS      := $(ORFS_HOME)/results/ihp-sg13g2/pseq/$(ECO_VARIANT)
ECO_LAYOUT_INPUT := $(ECO_FLOW_DIR)/layout.sha
ECO_FINAL_DB     := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_CHAINS := $(ECO_FLOW_DIR)/final_chains.stil

.PHONY: eco_final

# A new 1.0 layout or a change of the ECO script clears the variant.
$(ECO_LAYOUT_INPUT): FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOW_DIR)/final.def flow/eco_sram_hold.tcl > $@.new
	@if ! cmp -s $@.new $@; then \
	  rm -rf $(ECO_RESULTS) $(ORFS_HOME)/logs/ihp-sg13g2/pseq/$(ECO_VARIANT) $(ORFS_HOME)/reports/ihp-sg13g2/pseq/$(ECO_VARIANT) \
	    $(ORFS_HOME)/objects/ihp-sg13g2/pseq/$(ECO_VARIANT); mv $@.new $@; else rm $@.new; fi

eco_final: final
	$(MAKE) --no-print-directory $(ECO_LAYOUT_INPUT)
	@mkdir -p $(ECO_RESULTS)
	@if [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb && \
	  cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) POST_DENSITY_FILL_TCL=$(abspath flow/eco_sram_hold.tcl) \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds || exit 1; fi
	DATABASE=$(ECO_FINAL_DB) DEF=$(ECO_FLOW_DIR)/final.def $(LAYOUT) flow/write_def.tcl
	DATABASE=$(ECO_FINAL_DB) CHAINS=$(ECO_FINAL_CHAINS) $(LAYOUT) scripts/scan_chains.tcl
	klayout -b -r flow/gds_pins.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_FLOW_DIR)/final.gds
	FLOW_DIR=$(ECO_FLOW_DIR) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEW) flow/final_picture.tcl

# ----------------------------------------------------------------------------
# Layout that the checks, views and power steps read
# ----------------------------------------------------------------------------

# Release 1.1 by default. RELEASE=1.0 points them at the frozen layout, with
# the sign-off configurations and sources of that release.
RELEASE ?= 1.1

SIGNED_RESULTS_1.0  := $(ORFS_RESULTS)
SIGNED_FLOW_DIR_1.0 := $(FLOW_DIR)
SIGNED_STAGE_1.0    := final
SIGNED_NAME_1.0     := pseq
SIGNED_BIST_1.0     := pseq_bist
SIGNED_RTL_1.0      := $(RTL_FILES)
SIGNED_BENCH_1.0    := model/pseq_model_pkg.sv tb/pseq_bench_pkg.sv tb/pseq_tb.sv

SIGNED_RESULTS_1.1  := $(ECO_RESULTS)
SIGNED_FLOW_DIR_1.1 := $(ECO_FLOW_DIR)
SIGNED_STAGE_1.1    := eco
SIGNED_NAME_1.1     := pseq_sram_hold
SIGNED_BIST_1.1     := pseq_sram_hold_bist
SIGNED_RTL_1.1      := $(ECO_RTL_FILES)
SIGNED_BENCH_1.1    := $(SIGNED_BENCH_1.0:%=$(ECO_SRC)/%)

SIGNED_RESULTS  := $(SIGNED_RESULTS_$(RELEASE))
SIGNED_FLOW_DIR := $(SIGNED_FLOW_DIR_$(RELEASE))
SIGNED_STAGE    := $(SIGNED_STAGE_$(RELEASE))
SIGNED_NAME     := $(SIGNED_NAME_$(RELEASE))
SIGNED_BIST     := $(SIGNED_BIST_$(RELEASE))
SIGNED_RTL      := $(SIGNED_RTL_$(RELEASE))
SIGNED_BENCH    := $(SIGNED_BENCH_$(RELEASE))
SIGNED_CHAINS   := $(SIGNED_FLOW_DIR)/final_chains.stil

ifeq ($(SIGNED_NAME),)
$(error RELEASE must be 1.0 or 1.1)
endif
