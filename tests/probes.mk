# ============================================================================
# probes.mk    Bench runs with the SRAM input probes
# ============================================================================

PROBE_DIR := build/bench/macro_probes

.PHONY: macro_probe_runs macro_probe_fault

# $(call probe_files,RTL,LIST) writes the file list of a run with the probes
probe_files = printf '%s\n' $(DFT_DIR)/cells/cells.v $(GATE_SRAM_MODELS) tests/cases/sg13g2_slgcp_1.v \
  $(1) $(BENCH_FILES) > $(2)

# ----------------------------------------------------------------------------
# Every test with the probes
# ----------------------------------------------------------------------------

# The sign-off's bench may not bind the probes into the macros, so the SRAM
# input rule and memory_reset are judged here. Every test runs alone at
# both grades' periods, each in its own log, and passes only with exit 0
# and BENCH PASS.
PROBE_TESTS   ?= workload bist records burst stream host_reset pat_reset resets compare tap scan_hold \
                 drain port_reset memory_reset
PROBE_PERIODS ?= 10.0 8.0

# A run on one simulator thread keeps a second thread of the simulator busy
# as well, so two runs side by side hold the target to 4 threads.
PROBE_SIDE_BY_SIDE := 2

macro_probe_runs: SHELL := /bin/bash
macro_probe_runs: $(DFT_DIR)/cells/cells.v
	@rm -rf $(PROBE_DIR)/runs && mkdir -p $(PROBE_DIR)/runs
	@$(call probe_files,$(RTL_FILES),$(PROBE_DIR)/files.f)
	@for period in $(PROBE_PERIODS); do \
	  for test in $(PROBE_TESTS); do \
	    while [ $$(jobs -rp | wc -l) -ge $(PROBE_SIDE_BY_SIDE) ]; do wait -n; done; \
	    log=$(PROBE_DIR)/runs/$${test}_$$period.log; \
	    : > $$log; \
	    /usr/bin/time -a -o $$log -f 'macro_probe_runs: exit %x after %e s' \
	      $(call simulate,$(PROBE_DIR)/files.f,pseq_tb,+test=$$test +period_ns=$$period $(BENCH_PROBES),1) \
	      >> $$log 2>&1 < /dev/null & \
	  done; \
	done; \
	wait
	@status=0; \
	for period in $(PROBE_PERIODS); do \
	  for test in $(PROBE_TESTS); do \
	    log=$(PROBE_DIR)/runs/$${test}_$$period.log; \
	    seconds=$$(sed -n 's/^macro_probe_runs: exit 0 after \(.*\) s$$/\1/p' $$log); \
	    if [ -n "$$seconds" ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      result="pass, $$seconds s"; \
	    else \
	      result="FAILED, $$(grep -m 1 -E '^[0-9]+ errors$$|^macro_probe_runs: ' $$log || echo 'no result'), log in $$log"; \
	      status=1; \
	    fi; \
	    printf 'macro_probe_runs: %-13s %4s ns  %s\n' $$test $$period "$$result"; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "macro_probe_runs: FAILED"; exit 1; fi; \
	echo "macro_probe_runs: all $(words $(PROBE_TESTS)) tests passed with the probes at $(PROBE_PERIODS) ns"

# ----------------------------------------------------------------------------
# Damaged copies seen by the probes alone
# ----------------------------------------------------------------------------

# Each patch damages its own copy of the RTL. The first moves a write in
# flight to row 0 or index 0, and the second inverts the bypass select of
# the memory reset, so that it follows the asynchronous pattern reset. The
# target passes only when memory_reset fails on the SRAM input rule on every
# copy.
PROBE_FAULT_DIR     := $(PROBE_DIR)/fault
PROBE_FAULT_PATCHES ?= tests/faults/write_moved_by_reset.patch tests/faults/memory_reset_bypass_inverted.patch

probe_fault_label_write_moved_by_reset         := the write moved
probe_fault_label_memory_reset_bypass_inverted := the memory reset bypass inverted

# $(call probe_fault_run,PATCH) runs memory_reset on the copy of one patch
probe_fault_name = $(basename $(notdir $(1)))
probe_fault_folder = $(PROBE_FAULT_DIR)/$(call probe_fault_name,$(1))
probe_fault_label = $(or $(probe_fault_label_$(call probe_fault_name,$(1))),$(call probe_fault_name,$(1)))

define probe_fault_run
	mkdir -p $(call probe_fault_folder,$(1))/src
	cp -r rtl $(call probe_fault_folder,$(1))/src/rtl
	patch -s -p1 -d $(call probe_fault_folder,$(1))/src < $(1)
	@$(call probe_files,$(addprefix $(call probe_fault_folder,$(1))/src/,$(RTL_FILES)),$(call probe_fault_folder,$(1))/files.f)
	@$(call simulate,$(call probe_fault_folder,$(1))/files.f,pseq_tb,+test=memory_reset $(BENCH_PROBES),1) \
	  > $(call probe_fault_folder,$(1))/memory_reset.log 2>&1 < /dev/null; \
	  echo "macro_probe_fault: simulator exit $$?"
	@grep -m 2 'ERROR .*SRAM input pins moved' $(call probe_fault_folder,$(1))/memory_reset.log || true
	@grep -E '^[0-9]+ errors$$|^BENCH' $(call probe_fault_folder,$(1))/memory_reset.log || true
	@grep -q '^BENCH FAIL' $(call probe_fault_folder,$(1))/memory_reset.log || \
	  { echo "macro_probe_fault: FAILED, memory_reset did not fail with $(call probe_fault_label,$(1))"; exit 1; }
	@grep -q 'ERROR .*SRAM input pins moved between clock edges' $(call probe_fault_folder,$(1))/memory_reset.log || \
	  { echo "macro_probe_fault: FAILED, memory_reset did not fail on the SRAM input rule"; exit 1; }
	@echo "macro_probe_fault: memory_reset failed on the SRAM input rule with $(call probe_fault_label,$(1)), as it must"

endef

macro_probe_fault: $(DFT_DIR)/cells/cells.v
	rm -rf $(PROBE_FAULT_DIR)
	$(foreach patch,$(PROBE_FAULT_PATCHES),$(call probe_fault_run,$(patch)))
