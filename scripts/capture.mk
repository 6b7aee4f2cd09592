# ============================================================================
# capture.mk    Scan capture power and its static drop
# ============================================================================

# GRADE comes from scripts/power.mk: 100 (the default) or 125. The capture
# pulse of each grade is its pattern period.
CAPTURE_PERIOD_100 := 10.0
CAPTURE_PERIOD_125 := 8.0
CAPTURE_PERIOD     := $(CAPTURE_PERIOD_$(GRADE))

CAPTURE_SEED     ?= 1
CAPTURE_PATTERNS ?= 32
CAPTURE_DIR      ?= $(DFT_DIR)/capture/$(GRADE)
CAPTURE_DATABASE ?= $(ORFS_RESULTS)/6_final.odb
CAPTURE_SPEF     ?= build/signoff/pseq/parasitics/typ_1p20V_25C.spef

CAPTURE_WINDOWS := $(CAPTURE_DIR)/windows
CAPTURE_WORST   := $(CAPTURE_DIR)/worst_instances.tsv

.PHONY: capture_power capture_power_grades capture_simulation capture_windows \
        capture_power_fault_window capture_power_fault_activity capture_power_ci

# ----------------------------------------------------------------------------
# Random loads and captures on the final netlist
# ----------------------------------------------------------------------------

# The scan shift of the final netlist writes the netlist and chain table
# that the capture testbench reads, and must pass first.
capture_simulation:
	$(MAKE) --no-print-directory scan_shift SCAN_STAGE=final
	@mkdir -p $(CAPTURE_DIR)
	printf '%s\n' +incdir+$(DFT_DIR)/scan_final $(DFT_DIR)/cells/cells.v $(DFT_DIR)/cells/macros.v \
	  tests/cases/sg13g2_slgcp_1.v $(DFT_DIR)/scan_final/pseq_scan.v tests/sram_read_model.sv \
	  tests/scan_capture_tb.sv > $(CAPTURE_DIR)/files.f
	@$(call simulate,$(CAPTURE_DIR)/files.f,scan_capture_tb,+seed=$(CAPTURE_SEED) +patterns=$(CAPTURE_PATTERNS) \
	  +capture_period=$(CAPTURE_PERIOD) +dump=$(CAPTURE_DIR)/capture.vcd) > $(CAPTURE_DIR)/simulation.log 2>&1; \
	  result=$$?; grep -E '^capture: (seed|[0-9]|all)|^shift window|FAILED' $(CAPTURE_DIR)/simulation.log; \
	  if [ $$result -ne 0 ] || ! grep -q '^capture: all .* patterns PASSED' $(CAPTURE_DIR)/simulation.log; then \
	    echo "capture_simulation: FAILED, log in $(CAPTURE_DIR)/simulation.log"; exit 1; fi

capture_windows: capture_simulation
	rm -rf $(CAPTURE_WINDOWS)
	python3 scripts/capture_windows.py --vcd $(CAPTURE_DIR)/capture.vcd --log $(CAPTURE_DIR)/simulation.log \
	  --out $(CAPTURE_WINDOWS) $(addprefix --lib ,$(TYPICAL_LIBS))

# ----------------------------------------------------------------------------
# Power of each capture cycle and the drop at the worst
# ----------------------------------------------------------------------------

capture_power: capture_windows
	@test -f $(CAPTURE_SPEF) || { echo "capture_power: no parasitics $(CAPTURE_SPEF), run make signoff"; exit 1; }
	DATABASE=$(CAPTURE_DATABASE) SPEF=$(CAPTURE_SPEF) WINDOWS=$(CAPTURE_WINDOWS) INSTANCES=$(CAPTURE_WORST) \
	  $(LAYOUT) scripts/capture_power.tcl > $(CAPTURE_DIR)/power.log 2>&1 || { grep -E '^(FAIL|capture)' $(CAPTURE_DIR)/power.log; exit 1; }
	@sed -n '/^Capture cycles/,/^capture power: all/p' $(CAPTURE_DIR)/power.log
	DATABASE=$(CAPTURE_DATABASE) INSTANCES=$(CAPTURE_WORST) IR_DIR=$(CAPTURE_DIR)/ir \
	  $(LAYOUT) scripts/capture_ir.tcl > $(CAPTURE_DIR)/ir.log 2>&1; \
	  result=$$?; grep -E '^(pass|FAIL|Static drop|  rail|  VDD |  VSS |capture drop)' $(CAPTURE_DIR)/ir.log; exit $$result

capture_power_grades:
	$(MAKE) --no-print-directory capture_power GRADE=100
	$(MAKE) --no-print-directory capture_power GRADE=125

# ----------------------------------------------------------------------------
# The analysis must fail on a window without an edge and on a thin dump
# ----------------------------------------------------------------------------

# The capture edges of the log are moved one capture period late, into the
# quiet period that the dump still holds, so that no window holds an edge.
CAPTURE_FAULT_DIR := $(CAPTURE_DIR)/faults

capture_power_fault_window:
	@test -f $(CAPTURE_DIR)/capture.vcd || { echo "$@: no dump, run make capture_windows GRADE=$(GRADE)"; exit 1; }
	@mkdir -p $(CAPTURE_FAULT_DIR)
	awk '/^capture: pattern / { $$5 = sprintf("%.3f", $$5 + $$8) } { print }' $(CAPTURE_DIR)/simulation.log \
	  > $(CAPTURE_FAULT_DIR)/late_edges.log
	@if python3 scripts/capture_windows.py --vcd $(CAPTURE_DIR)/capture.vcd --log $(CAPTURE_FAULT_DIR)/late_edges.log \
	    --out $(CAPTURE_FAULT_DIR)/late_windows $(addprefix --lib ,$(TYPICAL_LIBS)) > $(CAPTURE_FAULT_DIR)/late_windows.log 2>&1; then \
	  echo "$@: FAILED, the windows were cut without a capture edge"; exit 1; fi
	@cat $(CAPTURE_FAULT_DIR)/late_windows.log
	@grep -q 'holds no capture edge' $(CAPTURE_FAULT_DIR)/late_windows.log || \
	  { echo "$@: FAILED, the cut failed for another reason"; exit 1; }
	@echo "$@: the cut failed on a window without a capture edge, as it must"

# The second half of the signals of the second capture window are moved
# into a scope that the netlist does not have, so that the dump covers only
# part of the pins. The first window is whole, so that activity left over
# from it would hide the fault.
capture_power_fault_activity:
	@test -f $(CAPTURE_WINDOWS)/windows.tsv || { echo "$@: no windows, run make capture_windows GRADE=$(GRADE)"; exit 1; }
	@test -f $(CAPTURE_SPEF) || { echo "$@: no parasitics $(CAPTURE_SPEF), run make signoff"; exit 1; }
	rm -rf $(CAPTURE_FAULT_DIR)/thin && mkdir -p $(CAPTURE_FAULT_DIR)/thin
	cp $(CAPTURE_WINDOWS)/windows.tsv $(CAPTURE_WINDOWS)/macro_edges.tsv $(CAPTURE_WINDOWS)/shift.vcd $(CAPTURE_FAULT_DIR)/thin/
	vars=$$(sed '/^\$$enddefinitions/q' $(CAPTURE_WINDOWS)/capture_001.vcd | grep -c '^\$$var'); \
	  awk -v half=$$((vars / 2)) '/^\$$var/ && ++count == half { print "$$scope module detached $$end"; open = 1 } \
	    /^\$$upscope/ && open { print "$$upscope $$end"; open = 0 } { print }' \
	    $(CAPTURE_WINDOWS)/capture_001.vcd > $(CAPTURE_FAULT_DIR)/thin/capture_001.vcd
	@for window in $$(awk 'NR > 1 && $$2 == "capture" && $$1 != "capture_001" { print $$1 }' $(CAPTURE_WINDOWS)/windows.tsv); do \
	  ln -sf $(abspath $(CAPTURE_WINDOWS))/$$window.vcd $(CAPTURE_FAULT_DIR)/thin/$$window.vcd; done
	@if DATABASE=$(CAPTURE_DATABASE) SPEF=$(CAPTURE_SPEF) WINDOWS=$(CAPTURE_FAULT_DIR)/thin \
	    INSTANCES=$(CAPTURE_FAULT_DIR)/thin/worst_instances.tsv \
	    $(LAYOUT) scripts/capture_power.tcl > $(CAPTURE_FAULT_DIR)/thin.log 2>&1; then \
	  echo "$@: FAILED, the analysis passed on a dump that covers part of the pins"; exit 1; fi
	@grep -E '^(FAIL|      )' $(CAPTURE_FAULT_DIR)/thin.log
	@test $$(grep -c '^FAIL' $(CAPTURE_FAULT_DIR)/thin.log) -eq 1 && \
	  grep -q '^FAIL  capture_001: the dump gives activity to .* leaf pins' $(CAPTURE_FAULT_DIR)/thin.log || \
	  { echo "$@: FAILED, the analysis failed for another reason"; exit 1; }
	@echo "$@: the analysis failed on a dump that covers too few pins, as it must"

# ----------------------------------------------------------------------------
# Short run for the landing checks
# ----------------------------------------------------------------------------

# The landing checks have no sign-off parasitics, so this run takes the
# hand-off typical SPEF, which make builds from the final layout, and eight
# patterns at the 100 MHz grade in a folder of its own. Its figures are not
# the record's.
CAPTURE_CI_ARGS := GRADE=100 CAPTURE_DIR=$(DFT_DIR)/capture/ci CAPTURE_SPEF=$(TYPICAL_SPEF)

capture_power_ci: $(TYPICAL_SPEF)
	$(MAKE) --no-print-directory capture_power $(CAPTURE_CI_ARGS) CAPTURE_PATTERNS=8
	$(MAKE) --no-print-directory capture_power_fault_window $(CAPTURE_CI_ARGS)
	$(MAKE) --no-print-directory capture_power_fault_activity $(CAPTURE_CI_ARGS)
