# ============================================================================
# dft.mk    Scan shift, SRAM hold and reset X checks
# ============================================================================

DFT_DIR      := build/dft
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: scan_shift scan_shift_swapped sram_hold_rtl xcheck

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
# Scan shift
# ----------------------------------------------------------------------------

# The shift runs on the placed database, or on the final one with
# SCAN_STAGE=final, each with the chain definition written from it.
SCAN_STAGE          ?= place
SCAN_DATABASE_place  = $(ORFS_RESULTS)/3_place.odb
SCAN_CHAINS_place    = $(FLOW_DIR)/pseq_chains.stil
SCAN_DATABASE_final  = $(ORFS_RESULTS)/6_final.odb
SCAN_CHAINS_final    = $(FINAL_CHAINS)

SCAN_DIR      ?= $(DFT_DIR)/scan_$(SCAN_STAGE)
SCAN_DATABASE ?= $(SCAN_DATABASE_$(SCAN_STAGE))
SCAN_CHAINS   ?= $(SCAN_CHAINS_$(SCAN_STAGE))
SCAN_NETLIST  ?= $(SCAN_DIR)/pseq_scan.v

# SRAM_HOLD=1 also requires every SRAM enable to stay low through the
# shift.
SRAM_HOLD       ?= 1
SCAN_PLUSARGS   := $(if $(filter 1,$(SRAM_HOLD)),+sram_hold)

# The netlist and chain table are written on every run, because the
# database can be rebuilt under them.
scan_shift: $(DFT_DIR)/cells/cells.v
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_DATABASE) || { echo "scan_shift: no database $(SCAN_DATABASE), run make $(SCAN_STAGE)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan_shift: no chain definition $(SCAN_CHAINS), run make $(SCAN_STAGE)"; exit 1; }
ifeq ($(SCAN_NETLIST),$(SCAN_DIR)/pseq_scan.v)
	DATABASE=$(SCAN_DATABASE) NETLIST=$(SCAN_NETLIST) $(LAYOUT) tests/scan_netlist.tcl
endif
	tclsh tests/scan_chain_table.tcl $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' +incdir+$(SCAN_DIR) $(DFT_DIR)/cells/cells.v $(DFT_DIR)/cells/macros.v \
	  tests/cases/sg13g2_slgcp_1.v $(SCAN_NETLIST) tests/sram_hold_probe.sv tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call simulate,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_PLUSARGS)) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	  result=$$?; cat $(SCAN_DIR)/scan_shift.log; \
	  if [ $$result -ne 0 ] || ! grep -q 'scan shift: all' $(SCAN_DIR)/scan_shift.log \
	    $(if $(SCAN_PLUSARGS),|| ! grep -q 'scan shift: no SRAM enable high' $(SCAN_DIR)/scan_shift.log); then \
	    echo "scan_shift: FAILED, log in $(SCAN_DIR)/scan_shift.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Swapped cells in the final chain definition
# ----------------------------------------------------------------------------

# Two neighbouring cells of one chain change places in a copy of the
# definition, and the shift on the final netlist of the signed-off release
# must then report exactly these two cells.
SWAP_DIR   := $(DFT_DIR)/scan_swapped
SWAP_CHAIN := 5
SWAP_CELL  := 200

scan_shift_swapped:
	@mkdir -p $(SWAP_DIR)
	tclsh tests/scan_chain_swap.tcl $(FINAL_CHAINS) $(SWAP_DIR)/swapped_chains.stil $(SWAP_CHAIN) $(SWAP_CELL) \
	  > $(SWAP_DIR)/swapped_cells.txt
	@cat $(SWAP_DIR)/swapped_cells.txt
	@if $(MAKE) --no-print-directory scan_shift SCAN_STAGE=final SCAN_DIR=$(SWAP_DIR) \
	      SCAN_CHAINS=$(SWAP_DIR)/swapped_chains.stil > $(SWAP_DIR)/make.log 2>&1; then \
	  echo "scan_shift_swapped: FAILED, the shift passed with two cells swapped"; exit 1; fi
	@grep -E '^  chain [0-9]+ cell [0-9]+ ' $(SWAP_DIR)/scan_shift.log > $(SWAP_DIR)/mismatches.txt || \
	  { tail -20 $(SWAP_DIR)/make.log; echo "scan_shift_swapped: FAILED, the shift failed without a cell mismatch"; exit 1; }
	@cat $(SWAP_DIR)/mismatches.txt
	@awk 'NR == FNR { swapped[$$0] = 1; next } \
	  { name = $$5; sub(/:$$/, "", name); seen[name] = 1; \
	    if (!(name in swapped)) { print "scan_shift_swapped: FAILED, mismatch at " name ", which was not swapped"; bad = 1 } } \
	  END { for (name in swapped) if (!(name in seen)) { print "scan_shift_swapped: FAILED, no mismatch at " name; bad = 1 } \
	        exit bad }' $(SWAP_DIR)/swapped_cells.txt $(SWAP_DIR)/mismatches.txt
	@echo "scan_shift_swapped: the shift failed at exactly the two swapped cells, as it must"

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

# ----------------------------------------------------------------------------
# SRAM hold during scan shift on the RTL
# ----------------------------------------------------------------------------

SRAM_HOLD_DIR := $(DFT_DIR)/sram_hold_rtl
SRAM_HOLD_RTL ?= $(RTL_FILES)

sram_hold_rtl: $(DFT_DIR)/cells/cells.v
	@mkdir -p $(SRAM_HOLD_DIR)
	printf '%s\n' $(DFT_DIR)/cells/cells.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v) \
	  tests/cases/sg13g2_slgcp_1.v $(SRAM_HOLD_RTL) \
	  model/pseq_model_pkg.sv tb/pseq_bench_pkg.sv \
	  tests/sram_hold_probe.sv tests/sram_hold_tb.sv > $(SRAM_HOLD_DIR)/files.f
	@$(call simulate,$(SRAM_HOLD_DIR)/files.f,sram_hold_tb) > $(SRAM_HOLD_DIR)/sram_hold.log 2>&1; \
	  result=$$?; cat $(SRAM_HOLD_DIR)/sram_hold.log; \
	  if [ $$result -ne 0 ] || ! grep -q '^sram hold: PASSED' $(SRAM_HOLD_DIR)/sram_hold.log; then \
	    echo "sram_hold_rtl: FAILED, log in $(SRAM_HOLD_DIR)/sram_hold.log"; exit 1; fi
