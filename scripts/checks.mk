# ============================================================================
# checks.mk    Own layout checks and the full sign-off run
# ============================================================================

PYTHON_EXE  ?= python3
FINAL_DB    := $(ORFS_RESULTS)/6_final.odb
FINAL_SPEF  := $(ORFS_RESULTS)/6_final.spef
CHECK_MODES := func shift capture bist

.PHONY: check_layout check_tm2_spacing check_clock_slew spare_report own_checks signoff drc_extra tap_currents clock_report scan_enable_slack

# ----------------------------------------------------------------------------
# Own checks on the routed block
# ----------------------------------------------------------------------------

check_layout:
	DATABASE=$(FINAL_DB) $(LAYOUT) scripts/check_layout.tcl

check_tm2_spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FLOW_DIR)/final.gds

check_clock_slew:
	@status=0; for mode in $(CHECK_MODES); do \
	  DATABASE=$(FINAL_DB) SPEF=$(FINAL_SPEF) MODE=$$mode $(LAYOUT) scripts/check_clock_slew.tcl || status=1; \
	done; exit $$status

# Spare groups of the final layout, their share of the area and their reach
spare_report:
	DATABASE=$(FINAL_DB) $(LAYOUT) scripts/spare_report.tcl

# Every check runs, and any failure fails the target.
own_checks:
	@status=0; \
	for target in check_layout check_tm2_spacing check_clock_slew spare_report; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "own_checks: $$target FAILED"; }; \
	done; exit $$status

# Clock arrivals of each tree at every hand-off corner, one corner a session,
# with the hand-off parasitics, held to the targets at the slow corner
clock_report: $(HANDOFF_SPEFS)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  env -u PATTERN_PERIOD_NS DATABASE=$(FINAL_DB) SPEF=$(HANDOFF_DIR)/pseq_$$corner.spef CORNER=$$corner \
	    $(LAYOUT) scripts/clock_report.tcl > $(HANDOFF_WORK)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock|pat_clk|host_clk|tck|FAIL) ' $(HANDOFF_WORK)/clock_$$corner.log; \
	done; exit $$status

# Capture-mode slack from the scan_en port to every scan select and clock-gate
# test input, one corner a session, with the hand-off parasitics, at each
# speed grade
SCAN_ENABLE_LOG_100 := $(HANDOFF_WORK)/scan_enable_
SCAN_ENABLE_LOG_125 := $(HANDOFF_WORK)/scan_enable_125_

scan_enable_slack: $(HANDOFF_SPEFS)
	@status=0; \
	$(foreach grade,$(GRADES),for corner in $(HANDOFF_CORNERS); do \
	  env $(GRADE_ENV_$(grade)) DATABASE=$(FINAL_DB) SPEF=$(HANDOFF_DIR)/pseq_$$corner.spef CORNER=$$corner \
	    $(LAYOUT) scripts/scan_enable_slack.tcl > $(SCAN_ENABLE_LOG_$(grade))$$corner.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|OPEN)  |^      ' $(SCAN_ENABLE_LOG_$(grade))$$corner.log; \
	done;) \
	exit $$status

# Current of each supply tap in a sign-off run's IR analysis
SIGNOFF_RUN ?= build/signoff/pseq

tap_currents:
	python3 scripts/tap_currents.py $(SIGNOFF_RUN)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# The layout is rebuilt from the checkout first, and nothing is judged if
# that fails. The sign-off command exits 0 on PASS and OPEN and nonzero on
# FAIL and ERROR, and the own checks pass items listed in signoff/pending.
# SIGNOFF_ARGS passes options such as --release and --record to the whole
# run.
SIGNOFF_ARGS ?=

# The metal-only change and its checks run beside the other steps, on four
# cores, from the same final layout, and so does the sign-off of the 125 MHz
# grade, on six. Its run has its own folder and log.
#
# SIGNOFF_SIDE_BY_SIDE is the number of whole sign-off configurations that
# run at once. At 3 the metal-only stage's two sign-offs run one after the
# other beside both parts. At 2 they wait until both parts are done and then
# run side by side, beside the power and drop runs of BIST. Three at once
# reached 39.8 GB of the machine's 47 GB.
SIGNOFF_SIDE_BY_SIDE ?= 2
PARTS_DONE           := build/signoff/parts.done
ECO_WAIT_ARGS_3      :=
ECO_WAIT_ARGS_2      := ECO_SIGNOFF_AFTER=$(PARTS_DONE)

signoff:
	@scripts/install_packages.sh --check
	@case '$(SIGNOFF_SIDE_BY_SIDE)' in 2|3) ;; *) echo "signoff: SIGNOFF_SIDE_BY_SIDE must be 2 or 3"; exit 1;; esac
	$(MAKE) --no-print-directory final
	@mkdir -p build/eco build/signoff
	@rm -f $(PARTS_DONE)
	@status=0; \
	step() { echo "=== $$1"; shift; if "$$@"; then echo "=== pass"; else status=1; echo "=== FAIL"; fi; }; \
	$(MAKE) --no-print-directory eco_checks $(ECO_WAIT_ARGS_$(SIGNOFF_SIDE_BY_SIDE)) > build/eco/checks.log 2>&1 & eco_pid=$$!; \
	eco_wait() { wait $$eco_pid; eco_status=$$?; grep -E '^=== |^eco_' build/eco/checks.log; return $$eco_status; }; \
	signoff run signoff/pseq_125.toml -j 6 --out build/signoff/pseq_125 $(SIGNOFF_ARGS) > build/signoff/pseq_125.log 2>&1 & grade_pid=$$!; \
	grade_wait() { wait $$grade_pid; grade_status=$$?; tail -n 3 build/signoff/pseq_125.log; return $$grade_status; }; \
	step "sign-off command, 100 MHz part" signoff run signoff/pseq.toml -j 6 $(SIGNOFF_ARGS); \
	step "sign-off command, 125 MHz part (build/signoff/pseq_125.log)" grade_wait; \
	touch $(PARTS_DONE); \
	step "both parts in the record" $(MAKE) --no-print-directory record_check SIGNOFF_ARGS="$(SIGNOFF_ARGS)"; \
	step "power and IR drop in BIST" signoff run signoff/pseq_bist.toml --only power,ir -j 8 --out build/signoff/pseq_bist; \
	step "power and IR drop in BIST, 125 MHz" signoff run signoff/pseq_125_bist.toml --only power,ir -j 8 --out build/signoff/pseq_125_bist; \
	step "macro power against counted accesses" $(MAKE) --no-print-directory macro_accesses macro_power; \
	step "macro power against counted accesses, 125 MHz" $(MAKE) --no-print-directory macro_accesses macro_power GRADE=125; \
	step "supply tap currents, playback" $(MAKE) --no-print-directory tap_currents SIGNOFF_RUN=build/signoff/pseq; \
	step "supply tap currents, BIST" $(MAKE) --no-print-directory tap_currents SIGNOFF_RUN=build/signoff/pseq_bist; \
	step "supply tap currents, playback at 125 MHz" $(MAKE) --no-print-directory tap_currents SIGNOFF_RUN=build/signoff/pseq_125; \
	step "supply tap currents, BIST at 125 MHz" $(MAKE) --no-print-directory tap_currents SIGNOFF_RUN=build/signoff/pseq_125_bist; \
	step "scan shift" $(MAKE) --no-print-directory scan_shift SCAN_STAGE=final; \
	step "scan shift, two chain cells swapped" $(MAKE) --no-print-directory scan_shift_swapped; \
	step "record_done mutant changes nothing" $(MAKE) --no-print-directory record_done_proof; \
	step "record_done proof fails on a kept record_upper" $(MAKE) --no-print-directory record_done_proof_fault; \
	step "SRAM hold at RTL" $(MAKE) --no-print-directory sram_hold_rtl; \
	step "four-state reset" $(MAKE) --no-print-directory xcheck XCHECK_RTL="$(RTL_FILES)"; \
	step "floorplan on the final layout" env DEF=$(FLOW_DIR)/final.def $(LAYOUT) scripts/check_floorplan.tcl; \
	step "own layout checks" $(MAKE) --no-print-directory own_checks; \
	step "finishing step stops on an antenna violation" $(MAKE) --no-print-directory final_antenna_fault; \
	step "finishing step stops on negative slack" $(MAKE) --no-print-directory final_slack_fault; \
	step "hand-off views held to the layout" $(MAKE) --no-print-directory handoff check_views; \
	step "clock latencies against their targets" $(MAKE) --no-print-directory clock_report; \
	step "open-gate bench runs" $(MAKE) --no-print-directory gate_check; \
	step "open-gate check fails on an early-closing gate" $(MAKE) --no-print-directory gate_check_fault; \
	step "bench runs with the SRAM probes" $(MAKE) --no-print-directory macro_probe_runs; \
	step "SRAM probes fail on the damaged reset copies" $(MAKE) --no-print-directory macro_probe_fault; \
	step "shift fails through a closed clock gate" $(MAKE) --no-print-directory scan_shift_gate_closed; \
	step "shift power on the final netlist" $(MAKE) --no-print-directory shift_power; \
	step "macro shift power by pin class" $(MAKE) --no-print-directory macro_pin_power; \
	step "pin class sum fails without the data inputs" $(MAKE) --no-print-directory macro_pin_power_fault; \
	step "capture power and its drop at both grades" $(MAKE) --no-print-directory capture_power_grades; \
	step "capture power fails on a window without an edge" $(MAKE) --no-print-directory capture_power_fault_window; \
	step "capture power fails on a thin dump" $(MAKE) --no-print-directory capture_power_fault_activity; \
	step "decap against switched capacitance" $(MAKE) --no-print-directory decap_report; \
	step "decap report fails on a layout without decap" $(MAKE) --no-print-directory decap_report_fault; \
	step "scan_en slack in capture" $(MAKE) --no-print-directory scan_enable_slack; \
	step "metal-only change and its checks (build/eco/checks.log)" eco_wait; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED"; exit 1; fi; \
	echo "signoff: all steps passed"

# Both parts run at once, so after a recording run the record must hold each
# part's setup slack as its report gives it, to the record's six digits.
.PHONY: record_check
record_check:
	@if echo '$(SIGNOFF_ARGS)' | grep -q -- '--record'; then \
	  for part in pseq pseq_125; do \
	    python3 -c 'import csv, json, sys; part = sys.argv[1]; \
	      figure = json.load(open(f"build/signoff/{part}/report.json"))["figures"]["setup_slack_ns"]; \
	      rows = [float(r["value"]) for r in csv.DictReader(open("runs/signoff.csv")) if r["name"] == part and r["figure"] == "setup_slack_ns"]; \
	      ok = len(rows) == 1 and abs(rows[0] - figure) <= 1e-5 * max(1.0, abs(figure)); \
	      print(f"record_check: {part} setup slack {figure} in the report, {rows} in runs/signoff.csv"); \
	      sys.exit(0 if ok else 1)' $$part || exit 1; \
	  done; \
	else echo "record_check: not a recording run"; fi

# ----------------------------------------------------------------------------
# Extra DRC rules
# ----------------------------------------------------------------------------

# The whole run leaves the kit's extra rules out at this size. They run
# alone here, from a copy of the configuration with them switched on.
drc_extra:
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/pseq.toml > build/signoff/pseq_extra_rules.toml
	@grep -q '^extra_rules = true$$' build/signoff/pseq_extra_rules.toml || { echo "drc_extra: extra_rules not switched on"; exit 1; }
	signoff run build/signoff/pseq_extra_rules.toml -j 4 --only drc --out build/signoff/extra_rules
