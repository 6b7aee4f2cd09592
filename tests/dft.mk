# ============================================================================
# dft.mk    Scan shift and reset X checks
# ============================================================================

DFT_DIR      := build/dft
PLACED_DB    ?= $(ORFS_RESULTS)/3_place.odb
SCAN_CHAINS  ?= $(FLOW_DIR)/pseq_chains.stil
SCAN_NETLIST ?= $(DFT_DIR)/scan/pseq_scan.v
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: scan_shift xcheck

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Flops and latches come from Liberty with nonblocking updates, so a flop
# behind a clock gate never samples a neighbour's new value at zero delay.
# The clock gate has no Liberty function; its model is the project's own, in
# tests/cases.
$(DFT_DIR)/cells/cells.v: $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(STD_SLOW_LIB); write_verilog -noattr $@"
	yosys -q -p "$(foreach lib,$(MACRO_SLOW_LIBS),read_liberty -lib $(lib);) write_verilog -noattr -blackboxes $(@D)/macros.v"

# ----------------------------------------------------------------------------
# Scan shift on the placed netlist
# ----------------------------------------------------------------------------

# The netlist and chain table are written on every run, because the placed
# database can be rebuilt under them.
scan_shift: $(DFT_DIR)/cells/cells.v
	@mkdir -p $(DFT_DIR)/scan
	@test -f $(PLACED_DB) || { echo "scan_shift: no placed database $(PLACED_DB), run make place"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: no chain definition $(SCAN_CHAINS), run make place"; exit 1; }
ifeq ($(SCAN_NETLIST),$(DFT_DIR)/scan/pseq_scan.v)
	DATABASE=$(PLACED_DB) NETLIST=$(SCAN_NETLIST) $(LAYOUT) tests/scan_netlist.tcl
endif
	tclsh tests/scan_chain_table.tcl $(SCAN_CHAINS) $(DFT_DIR)/scan/scan_chains.svh
	printf '%s\n' +incdir+$(DFT_DIR)/scan $(DFT_DIR)/cells/cells.v $(DFT_DIR)/cells/macros.v \
	  tests/cases/sg13g2_slgcp_1.v $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(DFT_DIR)/scan/files.f
	@$(call simulate,$(DFT_DIR)/scan/files.f,scan_shift_tb) > $(DFT_DIR)/scan/scan_shift.log 2>&1; \
	  result=$$?; cat $(DFT_DIR)/scan/scan_shift.log; \
	  if [ $$result -ne 0 ] || ! grep -q 'scan shift: all' $(DFT_DIR)/scan/scan_shift.log; then \
	    echo "scan_shift: FAILED, log in $(DFT_DIR)/scan/scan_shift.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Four-state reset check on the RTL
# ----------------------------------------------------------------------------

XCHECK_RESETS := all pat host tap
XCHECK_RTL    ?= $(RTL_FILES)

# The reset synchronizers instantiate a kit mux, whose model comes from
# Liberty with the flops.
xcheck: $(DFT_DIR)/cells/cells.v
	@mkdir -p $(DFT_DIR)/xcheck
	printf '%s\n' $(DFT_DIR)/cells/cells.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v) \
	  tests/cases/sg13g2_slgcp_1.v $(XCHECK_RTL) tests/xcheck_tb.sv > $(DFT_DIR)/xcheck/files.f
	@status=0; for reset in $(XCHECK_RESETS); do \
	  echo "xcheck: reset $$reset"; \
	  $(call simulate,$(DFT_DIR)/xcheck/files.f,xcheck_tb,+reset=$$reset) > $(DFT_DIR)/xcheck/$$reset.log 2>&1; \
	  result=$$?; grep -E 'xcheck|Error|error' $(DFT_DIR)/xcheck/$$reset.log; \
	  if [ $$result -ne 0 ] || ! grep -q 'xcheck: PASSED' $(DFT_DIR)/xcheck/$$reset.log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "xcheck: FAILED, logs in $(DFT_DIR)/xcheck"; exit 1; fi
