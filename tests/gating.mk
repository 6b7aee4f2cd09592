# ============================================================================
# gating.mk    Clock gate checks on the RTL and the final netlist
# ============================================================================

GATE_DIR := $(DFT_DIR)/gating

.PHONY: gate_check gate_check_fault scan_shift_gate_closed

# ----------------------------------------------------------------------------
# Open-gate bench runs
# ----------------------------------------------------------------------------

# Every bench run of design.json, and the memory_reset run that only the
# SRAM probes allow, runs with the probes and with the clock gates replaced
# by an always-open model. The registers behind each gate must hold at every
# edge at which the real gate would be closed. GATE_CHECK_RTL is a folder of
# RTL, so a patched copy can be given.
GATE_CHECK_RTL   ?= rtl

# The expect aligner's gates are the write enables of its entries, which
# have no load enable of their own, so they stay real gates and go
# unchecked. Opening them would write every entry on every edge.
GATE_CHECK_REAL  ?= u_expect_align.
GATE_CHECK_BENCH := model/pseq_model_pkg.sv tb/pseq_bench_pkg.sv tb/pseq_macro_probe.sv tb/pseq_tb.sv
GATE_CHECK_TESTS := tests/gate_open_clock_gate.sv tests/gate_hold_check.sv tests/gate_groups.sv
GATE_SRAM_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v)

# $(call gate_check_run,RTL_FOLDER,OUT_FOLDER) runs one simulation at a time
# and exits 1 on any failed run, changed register or unchecked gate. The RTL
# is listed by the shell, because the folder can be made by the same recipe.
gate_check_run = mkdir -p $(2) && rm -f $(2)/run*.log && \
  { printf '%s\n' $(DFT_DIR)/cells/cells.v $(GATE_SRAM_MODELS); \
    ls $(1)/*.sv | grep -v '/pseq_clock_gate\.sv$$'; \
    printf '%s\n' $(GATE_CHECK_BENCH) $(GATE_CHECK_TESTS); } > $(2)/files.f && \
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(2)/runs.txt && \
  echo '+test=memory_reset' >> $(2)/runs.txt && \
  index=0 && \
  while IFS= read -r plusargs; do \
    log=$(2)/run$$index.log; \
    echo "gate_check: run $$plusargs" > $$log; \
    $(call simulate,$(2)/files.f,pseq_tb,$$plusargs $(BENCH_PROBES) $(if $(GATE_CHECK_REAL),+gate_real=$(GATE_CHECK_REAL))) >> $$log 2>&1 < /dev/null; \
    echo "gate_check: exit $$?" >> $$log; \
    index=$$((index + 1)); \
  done < $(2)/runs.txt && \
  tclsh tests/gate_check_summary.tcl $$(ls $(2)/run*.log | sort -V) | tee $(2)/summary.txt; \
  exit $${PIPESTATUS[0]}

gate_check: SHELL := /bin/bash
gate_check: $(DFT_DIR)/cells/cells.v
	@$(call gate_check_run,$(GATE_CHECK_RTL),$(GATE_DIR)/check)

# ----------------------------------------------------------------------------
# Gate that closes too early
# ----------------------------------------------------------------------------

# The patch narrows the enable of one gate in a copy of the RTL. The target
# passes only when the open-gate runs fail, and only at registers behind
# that gate.
GATE_FAULT_DIR   := $(GATE_DIR)/fault
GATE_FAULT_PATCH ?= tests/faults/gate_closes_early.patch
GATE_FAULT_GATE  ?= u_fail_counters.g_pin[5].u_counter_gate

gate_check_fault: SHELL := /bin/bash
gate_check_fault: $(DFT_DIR)/cells/cells.v
	rm -rf $(GATE_FAULT_DIR) && mkdir -p $(GATE_FAULT_DIR)/src
	cp -r $(GATE_CHECK_RTL) $(GATE_FAULT_DIR)/src/rtl
	patch -p1 -d $(GATE_FAULT_DIR)/src < $(GATE_FAULT_PATCH)
	@if ($(call gate_check_run,$(GATE_FAULT_DIR)/src/rtl,$(GATE_FAULT_DIR))) > $(GATE_FAULT_DIR)/make.log 2>&1; then \
	  cat $(GATE_FAULT_DIR)/summary.txt; \
	  echo "gate_check_fault: FAILED, the check passed with the gate closing early"; exit 1; fi
	@grep -h '^gate_check: FAIL ' $(GATE_FAULT_DIR)/run*.log > $(GATE_FAULT_DIR)/failures.txt || \
	  { tail -30 $(GATE_FAULT_DIR)/make.log; \
	    echo "gate_check_fault: FAILED, the check failed without a changed register"; exit 1; }
	@head -n 8 $(GATE_FAULT_DIR)/failures.txt
	@grep -F -v 'closed gate pseq_tb.dut.$(GATE_FAULT_GATE) ' $(GATE_FAULT_DIR)/failures.txt > $(GATE_FAULT_DIR)/others.txt; \
	  if [ -s $(GATE_FAULT_DIR)/others.txt ]; then head -n 8 $(GATE_FAULT_DIR)/others.txt; \
	    echo "gate_check_fault: FAILED, registers behind other gates changed"; exit 1; fi
	@grep -E '^(Run |\+)' $(GATE_FAULT_DIR)/summary.txt || true
	@echo "gate_check_fault: $$(wc -l < $(GATE_FAULT_DIR)/failures.txt) FAIL lines, all behind $(GATE_FAULT_GATE), as there must be"

# ----------------------------------------------------------------------------
# Scan shift through a closed clock gate
# ----------------------------------------------------------------------------

# The scan enable pin (SCE) of one clock gate is tied low in a copy of the
# final netlist, so the flops behind it shift only when its functional
# enable happens to be high. The target passes only when the shift fails at
# those flops. SCAN_GATE names the gate, by default the first gate cell.
GATE_SCAN_DIR      := $(GATE_DIR)/scan_gate_closed
GATE_SCAN_STAGE    ?= final
GATE_SCAN_DATABASE  = $(if $(filter command line,$(origin SCAN_DATABASE)),$(SCAN_DATABASE),$(SCAN_DATABASE_$(GATE_SCAN_STAGE)))
GATE_SCAN_CHAINS    = $(if $(filter command line,$(origin SCAN_CHAINS)),$(SCAN_CHAINS),$(SCAN_CHAINS_$(GATE_SCAN_STAGE)))
SCAN_GATE          ?= u_fail_counters.g_pin[0].u_counter_gate

scan_shift_gate_closed: $(DFT_DIR)/cells/cells.v
	@mkdir -p $(GATE_SCAN_DIR)
	@test -f $(GATE_SCAN_DATABASE) || { echo "scan_shift_gate_closed: no database $(GATE_SCAN_DATABASE)"; exit 1; }
	@test -f $(GATE_SCAN_CHAINS) || { echo "scan_shift_gate_closed: no chain definition $(GATE_SCAN_CHAINS)"; exit 1; }
	DATABASE=$(GATE_SCAN_DATABASE) GATE='$(SCAN_GATE)' FLOPS=$(GATE_SCAN_DIR)/gate_flops.txt \
	  NETLIST=$(GATE_SCAN_DIR)/gate_closed.v $(LAYOUT) tests/gate_sce_tie.tcl
	@if $(MAKE) --no-print-directory scan_shift SCAN_STAGE=$(GATE_SCAN_STAGE) SRAM_HOLD=0 \
	      SCAN_DATABASE=$(GATE_SCAN_DATABASE) SCAN_CHAINS=$(GATE_SCAN_CHAINS) SCAN_DIR=$(GATE_SCAN_DIR) \
	      SCAN_NETLIST=$(GATE_SCAN_DIR)/gate_closed.v > $(GATE_SCAN_DIR)/make.log 2>&1; then \
	  echo "scan_shift_gate_closed: FAILED, the shift passed with SCE tied low"; exit 1; fi
	@grep -E '^Pass |^  chain +output|^ +[0-9]+ +[0-9]+ +[0-9]+ +-?[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +[1-9]|^ +[0-9]+ +[0-9]+ +[0-9]+ +-?[0-9]+ +[0-9]+ +[0-9]+ +[1-9]' \
	  $(GATE_SCAN_DIR)/scan_shift.log || true
	@tclsh tests/gate_scan_failures.tcl $(GATE_SCAN_DIR)/gate_flops.txt $(GATE_SCAN_CHAINS) $(GATE_SCAN_DIR)/scan_shift.log || \
	  { tail -20 $(GATE_SCAN_DIR)/make.log; echo "scan_shift_gate_closed: FAILED, the failure does not point at the gate"; exit 1; }
	@echo "scan_shift_gate_closed: the shift failed at the flops behind the gate, as it must with SCE tied low"
