# ============================================================================
# decap.mk    Decap against switched capacitance of the final layout
# ============================================================================

DECAP_DIR ?= build/decap
DECAP_DEF := $(FLOW_DIR)/final.def

# Full-rate playback at each grade from the sign-off power runs, and the
# worst scan capture cycle of each grade from make capture_power_grades
DECAP_PERIOD_100 := 10.0
DECAP_PERIOD_125 := 8.0
DECAP_POWER_100  ?= build/signoff/pseq
DECAP_POWER_125  ?= build/signoff/pseq_125
CAPTURE_POWER    := $(DFT_DIR)/capture
DECAP_CAPTURE    ?= capture_100=$(CAPTURE_POWER)/100/worst_instances.tsv:$(DECAP_PERIOD_100) \
                    capture_125=$(CAPTURE_POWER)/125/worst_instances.tsv:$(DECAP_PERIOD_125)

DECAP_WORKLOADS := playback_100=$(DECAP_POWER_100)/power/instances.tsv:$(DECAP_PERIOD_100) \
                   playback_125=$(DECAP_POWER_125)/power/instances.tsv:$(DECAP_PERIOD_125) \
                   $(DECAP_CAPTURE)
DECAP_SRAM      := playback_100=signoff/pseq.toml playback_125=signoff/pseq_125.toml

DECAP_ARGS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)) --kit $(PDK_ROOT)/ihp-sg13g2 \
             $(addprefix --workload ,$(DECAP_WORKLOADS)) $(addprefix --sram-power ,$(DECAP_SRAM)) \
             --bar-workload playback_125 --bar 10

.PHONY: decap_report decap_report_fault decap_report_ci

# ----------------------------------------------------------------------------
# Report and tile map
# ----------------------------------------------------------------------------

decap_report:
	@mkdir -p $(DECAP_DIR)
	$(PYTHON_EXE) scripts/decap_report.py --def $(DECAP_DEF) $(DECAP_ARGS) \
	  --report $(DECAP_DIR)/decap_report.txt --map $(DECAP_DIR)/decap_ratio.png

# ----------------------------------------------------------------------------
# Seen failing on a layout without decap
# ----------------------------------------------------------------------------

# The bad input is the final DEF with its decap cells deleted, or any DEF
# given as DECAP_FAULT_DEF (a release before 1.5 holds none). The target
# passes only when the report fails, and fails for the missing decap.
DECAP_FAULT_DIR := $(DECAP_DIR)/fault
DECAP_FAULT_DEF ?= $(DECAP_FAULT_DIR)/no_decap.def

$(DECAP_FAULT_DIR)/no_decap.def: $(DECAP_DEF)
	@mkdir -p $(@D)
	grep -v ' sg13g2_decap_[0-9]* ' $< > $@

decap_report_fault: $(DECAP_FAULT_DEF)
	@mkdir -p $(DECAP_FAULT_DIR)
	@if $(PYTHON_EXE) scripts/decap_report.py --def $(DECAP_FAULT_DEF) $(DECAP_ARGS) \
	    --report $(DECAP_FAULT_DIR)/decap_report.txt --map $(DECAP_FAULT_DIR)/decap_ratio.png \
	    > $(DECAP_FAULT_DIR)/run.log 2>&1; then \
	  echo "decap_report_fault: FAIL, the report passed $(DECAP_FAULT_DEF)"; exit 1; fi; \
	grep 'decap_report: FAIL' $(DECAP_FAULT_DIR)/run.log; \
	if grep -q 'decap_report: FAIL: .*no decap cells' $(DECAP_FAULT_DIR)/run.log; then \
	  echo "decap_report_fault: pass, the report failed on the missing decap of $(DECAP_FAULT_DEF)"; \
	else \
	  echo "decap_report_fault: FAIL, the report failed for another reason, log in $(DECAP_FAULT_DIR)/run.log"; exit 1; fi

# ----------------------------------------------------------------------------
# Short run for the landing checks
# ----------------------------------------------------------------------------

# The landing checks run no full sign-off, so the playback power of each
# part comes from the sign-off command's power check alone, in folders of
# its own, and the capture cycle from the eight patterns of
# make capture_power_ci at 100 MHz. The figures are not the record's.
DECAP_CI_ARGS := DECAP_DIR=$(DECAP_DIR)/ci DECAP_POWER_100=build/signoff/pseq.power \
                 DECAP_POWER_125=build/signoff/pseq_125.power \
                 DECAP_CAPTURE=capture_100=$(CAPTURE_POWER)/ci/worst_instances.tsv:$(DECAP_PERIOD_100)

decap_report_ci:
	@test -f $(CAPTURE_POWER)/ci/worst_instances.tsv || { echo "$@: no capture cycle, run make capture_power_ci"; exit 1; }
	signoff run signoff/pseq.toml --only power -j 8 --out build/signoff/pseq.power
	signoff run signoff/pseq_125.toml --only power -j 8 --out build/signoff/pseq_125.power
	$(MAKE) --no-print-directory decap_report $(DECAP_CI_ARGS)
	$(MAKE) --no-print-directory decap_report_fault $(DECAP_CI_ARGS)
