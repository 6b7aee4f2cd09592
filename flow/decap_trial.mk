# ============================================================================
# decap_trial.mk    Decap arrangements judged by the sign-off DRC
# ============================================================================

# Each trial takes the routed database of make final, puts decap cells into
# its free sites in one arrangement, merges its GDS as make final does and
# runs the drc group of the sign-off on it, in a folder of its own.
DECAP_TRIAL       ?= post_route
DECAP_TRIAL_START ?= $(ORFS_RESULTS)/6_final.odb
DECAP_TRIAL_DIR    = build/decap_trial/$(DECAP_TRIAL)
DECAP_TRIAL_MERGED = $(DECAP_TRIAL_DIR)/layout/results/ihp-sg13g2/pseq/base
DECAP_TRIAL_MERGE  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(abspath flow/config.mk) \
                     WORK_HOME=$(abspath $(DECAP_TRIAL_DIR)/layout) \
                     PSEQ_ROOT=$(abspath .) \
                     PSEQ_NETLIST=$(abspath $(SYNTH_DIR)/pseq.v)

.PHONY: decap_trial decap_trial_layout decap_markers

decap_trial_layout: SHELL := /bin/bash
decap_trial_layout:
	@test -f $(DECAP_TRIAL_START) || { echo "decap_trial: no routed database $(DECAP_TRIAL_START), run make final"; exit 1; }
	rm -rf $(DECAP_TRIAL_DIR) && mkdir -p $(DECAP_TRIAL_MERGED) $(subst /results/,/logs/,$(DECAP_TRIAL_MERGED))
	if [ $(DECAP_TRIAL) = forced ]; then \
	  DATABASE=$(DECAP_TRIAL_START) TRIAL=forced_sites TRIAL_DIR=$(DECAP_TRIAL_DIR) \
	    $(LAYOUT) flow/decap_trial.tcl > $(DECAP_TRIAL_DIR)/sites.log 2>&1 || { tail -5 $(DECAP_TRIAL_DIR)/sites.log; exit 1; }; fi
	DATABASE=$(DECAP_TRIAL_START) TRIAL=$(DECAP_TRIAL) TRIAL_DIR=$(DECAP_TRIAL_DIR) \
	  $(LAYOUT) flow/decap_trial.tcl 2>&1 | tee $(DECAP_TRIAL_DIR)/trial.log; exit $${PIPESTATUS[0]}
	cp $(DECAP_TRIAL_DIR)/final.def $(DECAP_TRIAL_MERGED)/6_final.def
	$(DECAP_TRIAL_MERGE) do-gds
	klayout -b -r flow/gds_pins.py -rd input=$(DECAP_TRIAL_MERGED)/6_final.gds -rd output=$(DECAP_TRIAL_DIR)/final.gds

# The verdict of a --only run is PARTIAL, so the trial reads the drc
# check's own status and markers.
decap_trial: decap_trial_layout
	signoff run signoff/pseq_decap_trial.toml --only drc -D trial=$(DECAP_TRIAL_DIR) \
	  --out $(DECAP_TRIAL_DIR)/signoff > $(DECAP_TRIAL_DIR)/signoff.log 2>&1 || true
	tail -n 3 $(DECAP_TRIAL_DIR)/signoff.log
	$(MAKE) --no-print-directory decap_markers

decap_markers:
	$(PYTHON_EXE) scripts/decap_markers.py --signoff $(DECAP_TRIAL_DIR)/signoff --def $(DECAP_TRIAL_DIR)/final.def \
	  --lef $(CELL_LEF) --output $(DECAP_TRIAL_DIR)/markers.txt
