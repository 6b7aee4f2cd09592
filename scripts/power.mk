# ============================================================================
# power.mk    Macro access counts, macro power and shift power
# ============================================================================

POWER_RUNS   := workload bist
TYPICAL_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# GRADE=100 (the default) or GRADE=125 picks the speed grade: the bench's
# pattern period, and the sign-off runs and configurations whose
# power/instances.tsv, activity/activity.tcl and macro_mw the counts are
# compared with, one for each bench run.
GRADE ?= 100
ifeq ($(GRADE),100)
POWER_DIR             := build/power
POWER_PERIOD_ARG      :=
SIGNOFF_RUN_workload  ?= build/signoff/pseq
SIGNOFF_RUN_bist      ?= build/signoff/pseq_bist
POWER_CONFIG_workload := signoff/pseq.toml
POWER_CONFIG_bist     := signoff/pseq_bist.toml
else ifeq ($(GRADE),125)
POWER_DIR             := build/power/125
POWER_PERIOD_ARG      := +period_ns=8.0
SIGNOFF_RUN_workload  ?= build/signoff/pseq_125
SIGNOFF_RUN_bist      ?= build/signoff/pseq_125_bist
POWER_CONFIG_workload := signoff/pseq_125.toml
POWER_CONFIG_bist     := signoff/pseq_125_bist.toml
else
$(error GRADE must be 100 or 125)
endif

.PHONY: macro_accesses macro_power

# ----------------------------------------------------------------------------
# Access trace of every macro port on the RTL
# ----------------------------------------------------------------------------

$(POWER_DIR)/files.f: $(DFT_DIR)/cells/cells.v FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(DFT_DIR)/cells/cells.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v) \
	  tests/cases/sg13g2_slgcp_1.v $(RTL_FILES) $(BENCH_FILES) tests/macro_access_count.sv > $@

# A run counts only if the bench passes, since a failing run can stop short
# of the window.
macro_accesses: $(POWER_DIR)/files.f
	@status=0; for run in $(POWER_RUNS); do \
	  echo "macro_accesses: +test=$$run"; \
	  $(call simulate,$(POWER_DIR)/files.f,pseq_tb,+test=$$run $(POWER_PERIOD_ARG) $(BENCH_PROBES)) > $(POWER_DIR)/$$run.log 2>&1; \
	  result=$$?; grep -E '^FIGURE|BENCH' $(POWER_DIR)/$$run.log; \
	  if [ $$result -ne 0 ] || ! tail -n 20 $(POWER_DIR)/$$run.log | grep -q '^BENCH PASS'; then \
	    echo "macro_accesses: +test=$$run FAILED, log in $(POWER_DIR)/$$run.log"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Macro power from the counts and the typical Liberty
# ----------------------------------------------------------------------------

WINDOW_workload := playback_start_ns playback_end_ns
WINDOW_bist     := bist_start_ns bist_end_ns

macro_power:
	@status=0; \
	$(foreach run,$(POWER_RUNS),$(PYTHON_EXE) scripts/macro_power.py --trace $(POWER_DIR)/$(run).log \
	  --from $(word 1,$(WINDOW_$(run))) --to $(word 2,$(WINDOW_$(run))) --signoff $(SIGNOFF_RUN_$(run)) --config $(POWER_CONFIG_$(run)) \
	  $(addprefix --lib ,$(TYPICAL_LIBS)) > $(POWER_DIR)/macro_power_$(run).txt || status=1; \
	  cat $(POWER_DIR)/macro_power_$(run).txt;) \
	exit $$status

# ----------------------------------------------------------------------------
# Shift power on the final netlist
# ----------------------------------------------------------------------------

# The shift simulation of the final netlist dumps the end of its first flush,
# where every scan cell toggles on every edge, and power is taken from that
# activity with the typical libraries and parasitics in the shift mode.
SHIFT_POWER_DIR := $(DFT_DIR)/shift_power
SHIFT_POWER_VCD := $(SHIFT_POWER_DIR)/flush.vcd
TYPICAL_SPEF    := $(HANDOFF_DIR)/pseq_typ_1p20V_25C.spef

.PHONY: shift_power

shift_power: $(TYPICAL_SPEF)
	@mkdir -p $(SHIFT_POWER_DIR)
	$(MAKE) --no-print-directory scan_shift SCAN_STAGE=final
	@$(call simulate,$(DFT_DIR)/scan_final/files.f,scan_shift_tb,+dump_flush=$(SHIFT_POWER_VCD)) \
	  > $(SHIFT_POWER_DIR)/simulation.log 2>&1; \
	  result=$$?; grep -E '^dump:|scan shift:' $(SHIFT_POWER_DIR)/simulation.log; \
	  if [ $$result -ne 0 ] || ! grep -q 'scan shift: all' $(SHIFT_POWER_DIR)/simulation.log; then \
	    echo "shift_power: FAILED, log in $(SHIFT_POWER_DIR)/simulation.log"; exit 1; fi
	python3 scripts/vcd_window.py $(SHIFT_POWER_VCD) $(SHIFT_POWER_DIR)/window.vcd
	DATABASE=$(ORFS_RESULTS)/6_final.odb SPEF=$(TYPICAL_SPEF) VCD=$(SHIFT_POWER_DIR)/window.vcd \
	  $(LAYOUT) scripts/shift_power.tcl > $(SHIFT_POWER_DIR)/power.log 2>&1 || { tail -5 $(SHIFT_POWER_DIR)/power.log; exit 1; }
	@grep -E '^(pass|FAIL|shift power)' $(SHIFT_POWER_DIR)/power.log
	@grep -q '^shift power: all passed' $(SHIFT_POWER_DIR)/power.log

# ----------------------------------------------------------------------------
# Macro power in shift by pin class
# ----------------------------------------------------------------------------

# The macro share of the shift power, read pin by pin from the flush window
# that make shift_power dumped and the macros' typical Liberty.
.PHONY: macro_pin_power macro_pin_power_fault

macro_pin_power: $(TYPICAL_SPEF)
	@test -f $(SHIFT_POWER_DIR)/window.vcd || { echo "macro_pin_power: no shift window, run make shift_power"; exit 1; }
	DATABASE=$(ORFS_RESULTS)/6_final.odb SPEF=$(TYPICAL_SPEF) VCD=$(SHIFT_POWER_DIR)/window.vcd \
	  $(LAYOUT) scripts/macro_pin_power.tcl > $(SHIFT_POWER_DIR)/macro_pins.log 2>&1 || { tail -5 $(SHIFT_POWER_DIR)/macro_pins.log; exit 1; }
	@sed -n '/^Shift power of the SRAM macros/,$$p' $(SHIFT_POWER_DIR)/macro_pins.log
	@grep -q '^macro pin power: all passed' $(SHIFT_POWER_DIR)/macro_pins.log

# The sum of the pin classes must fail the comparison with the power check
# when the data inputs, nearly all of the macros' shift power, are left out
# of it. Every other line must still pass.
macro_pin_power_fault: $(TYPICAL_SPEF)
	@test -f $(SHIFT_POWER_DIR)/window.vcd || { echo "macro_pin_power_fault: no shift window, run make shift_power"; exit 1; }
	@if DATABASE=$(ORFS_RESULTS)/6_final.odb SPEF=$(TYPICAL_SPEF) VCD=$(SHIFT_POWER_DIR)/window.vcd PIN_CLASS_LEFT_OUT="data in" \
	  $(LAYOUT) scripts/macro_pin_power.tcl > $(SHIFT_POWER_DIR)/macro_pins_fault.log 2>&1; then \
	  grep -E '^(pass|FAIL|macro pin power)' $(SHIFT_POWER_DIR)/macro_pins_fault.log; \
	  echo "macro_pin_power_fault: FAILED, the sum without the data inputs passed"; exit 1; fi
	@grep -E '^(pass|FAIL|macro pin power)' $(SHIFT_POWER_DIR)/macro_pins_fault.log
	@grep -q '^FAIL  pin classes .* against the power check' $(SHIFT_POWER_DIR)/macro_pins_fault.log && \
	  [ $$(grep -c '^FAIL' $(SHIFT_POWER_DIR)/macro_pins_fault.log) -eq 1 ] || \
	  { tail -5 $(SHIFT_POWER_DIR)/macro_pins_fault.log; echo "macro_pin_power_fault: FAILED, the comparison is not the one line that failed"; exit 1; }
	@echo "macro_pin_power_fault: the sum without the data inputs failed the comparison, as it must"
