# ============================================================================
# eco.mk    Metal-only changes on the routed database
# ============================================================================

ECO          ?= eco/test_spare
ECO_NAME      = $(notdir $(ECO))
ECO_DIR       = build/eco/$(ECO_NAME)
ECO_START    := $(ORFS_RESULTS)/6_final.odb
ECO_OUTPUTS   = eco.odb eco.sdc final.def final.gds final.spef pseq.v pseq_scan.v
KIT_LAYERS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

.PHONY: eco_metal eco_rtl eco_base_layers eco_base_layers_fault eco_refusals eco_lvs eco_lvs_fault \
        eco_chains eco_chains_fault \
        eco_signoff eco_signoff_125 eco_paths eco_frozen_fault eco_checks

# ----------------------------------------------------------------------------
# Change on a copy of the release database
# ----------------------------------------------------------------------------

# The GDS is merged by the stock flow from the changed DEF, in a flow folder
# of the change's own, and the pins are copied as in make final.
ECO_MERGE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/config.mk) \
            WORK_HOME=$(abspath $(ECO_DIR)/layout) \
            PSEQ_ROOT=$(abspath .) \
            PSEQ_NETLIST=$(abspath $(SYNTH_DIR)/pseq.v)
ECO_MERGED = $(ECO_DIR)/layout/results/ihp-sg13g2/pseq/base

eco_metal: SHELL := /bin/bash
eco_metal:
	@test -f $(ECO)/change.tcl || { echo "eco_metal: no change file $(ECO)/change.tcl"; exit 1; }
	@test -f $(ECO_START) || { echo "eco_metal: no routed database $(ECO_START), run make final"; exit 1; }
	mkdir -p $(ECO_DIR)
	rm -rf $(ECO_DIR)/layout $(addprefix $(ECO_DIR)/,$(ECO_OUTPUTS))
	cp $(ECO_START) $(ECO_DIR)/start.odb
	cp $(ECO_START:.odb=.sdc) $(ECO_DIR)/start.sdc
	DATABASE=$(ECO_DIR)/start.odb CHANGE=$(ECO)/change.tcl ECO_DIR=$(ECO_DIR) RC_RULES=$(RC_RULES) \
	  $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log; exit $${PIPESTATUS[0]}
	@test -f $(ECO_DIR)/final.spef || { echo "eco_metal: the change stage wrote no parasitics"; exit 1; }
	cp $(ECO_DIR)/start.sdc $(ECO_DIR)/eco.sdc
	DATABASE=$(ECO_DIR)/eco.odb NETLIST=$(ECO_DIR)/pseq.v $(LAYOUT) flow/write_netlist.tcl
	mkdir -p $(ECO_MERGED) $(subst /results/,/logs/,$(ECO_MERGED))
	cp $(ECO_DIR)/final.def $(ECO_MERGED)/6_final.def
	$(ECO_MERGE) do-gds
	klayout -b -r flow/gds_pins.py -rd input=$(ECO_MERGED)/6_final.gds -rd output=$(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The design descriptions of the change, one for each grade, name the
# patched copy in place of rtl/.
eco_rtl:
	@test -f $(ECO)/rtl.patch || { echo "eco_rtl: no patch $(ECO)/rtl.patch"; exit 1; }
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) < $(ECO)/rtl.patch
	for design in design.json design_125.json; do \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[2])); \
	    design["files"] = [sys.argv[1] + name if name.startswith("rtl/") else name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[1] + sys.argv[2], "w"), indent=2)' $(ECO_DIR)/ $$design || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layers under Metal1
# ----------------------------------------------------------------------------

compare_base_layers = $(PYTHON_EXE) scripts/compare_base_layers.py \
  --map $(KIT_LAYERS)/sg13g2.map --properties $(KIT_LAYERS)/sg13g2.lyp $(FINAL_GDS) $(1)

eco_base_layers: SHELL := /bin/bash
eco_base_layers:
	$(call compare_base_layers,$(ECO_DIR)/final.gds) 2>&1 | tee $(ECO_DIR)/base_layers.log; exit $${PIPESTATUS[0]}

# The planted change adds an antenna diode on a fill cell, and the stage runs
# with its cell check switched off. The comparison must then fail on the
# device layers.
ECO_ADDED := build/eco/eco_new_cell

eco_base_layers_fault: SHELL := /bin/bash
eco_base_layers_fault:
	$(MAKE) --no-print-directory eco_metal ECO=tests/cases/eco_new_cell ECO_TEST_CELLS=1 ECO_CELL_CHECK=0 \
	  > $(ECO_ADDED).log 2>&1 || { tail -20 $(ECO_ADDED).log; echo "eco_base_layers_fault: the stage did not run"; exit 1; }
	grep 'metal_eco: cell changed' $(ECO_ADDED)/eco.log
	@if $(call compare_base_layers,$(ECO_ADDED)/final.gds) > $(ECO_ADDED)/base_layers.log 2>&1; then \
	  cat $(ECO_ADDED)/base_layers.log; echo "eco_base_layers_fault: FAILED, an added cell passed"; exit 1; fi
	@cat $(ECO_ADDED)/base_layers.log
	@echo "eco_base_layers_fault: the added cell failed the comparison, as it must"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Equivalence holds scan_en at 0 and LVS follows the changed database, so
# the chains of the changed layout are traced and compared with the release
# chain definition, which the tester keeps.
eco_chains_run = DATABASE=$(1)/eco.odb CHAINS=$(1)/chains.stil $(LAYOUT) scripts/scan_chains.tcl > $(1)/chains.log 2>&1 && \
  diff -q $(FINAL_CHAINS) $(1)/chains.stil

eco_chains:
	@$(call eco_chains_run,$(ECO_DIR)) && echo "eco_chains: the 16 chains equal the release chain definition"

# A change that moves one scan input to a spare inverter is accepted by the
# stage, and the chain comparison must fail on it.
ECO_BROKEN := build/eco/eco_chain_break

eco_chains_fault:
	$(MAKE) --no-print-directory eco_metal ECO=tests/cases/eco_chain_break > $(ECO_BROKEN).log 2>&1 || \
	  { tail -20 $(ECO_BROKEN).log; echo "eco_chains_fault: the stage did not run"; exit 1; }
	@if $(call eco_chains_run,$(ECO_BROKEN)); then echo "eco_chains_fault: FAILED, a broken chain passed"; exit 1; fi
	@echo "eco_chains_fault: the moved scan input failed the chain comparison, as it must"

# ----------------------------------------------------------------------------
# Changes the stage must refuse
# ----------------------------------------------------------------------------

# $(call eco_refused,CASE,MESSAGE,SETTINGS) passes only if the stage stops
# on the change of tests/cases/CASE and prints MESSAGE.
eco_refused = $(MAKE) --no-print-directory eco_metal ECO=tests/cases/$(1) $(3) > build/eco/$(1).log 2>&1 && \
  { echo "eco_refusals: FAILED, $(1) was accepted"; exit 1; }; \
  grep -F '$(2)' build/eco/$(1)/eco.log || { echo "eco_refusals: FAILED, $(1) stopped without '$(2)'"; exit 1; }

eco_refusals:
	@mkdir -p build/eco
	@$(call eco_refused,eco_other_command,change refused: invalid command name "foreach")
	@$(call eco_refused,eco_existing_net,is not a spare pin)
	@$(call eco_refused,eco_move_cell,change refused: invalid command name "move_instance")
	@$(call eco_refused,eco_move_cell,metal_eco: cell changed,ECO_TEST_CELLS=1)
	@$(call eco_refused,eco_flip_spare,change refused: invalid command name "flip_instance")
	@$(call eco_refused,eco_flip_spare,metal_eco: cell changed: spare_g088_flop sg13g2_dfrbp_1 ,ECO_TEST_CELLS=1)
	@$(call eco_refused,eco_resize_cell,change refused: invalid command name "resize_instance")
	@$(call eco_refused,eco_resize_cell,metal_eco: cell changed: output6543 sg13g2_buf_2 ,ECO_TEST_CELLS=1)
	@$(call eco_refused,eco_open_input,is left open)
	@echo "eco_refusals: every planted change was stopped"

# ----------------------------------------------------------------------------
# Sign-off of the changed layout
# ----------------------------------------------------------------------------

ECO_SIGNOFF_ARGS ?=
ECO_LVS_OUT      ?= build/signoff/pseq_eco_lvs

eco_lvs:
	signoff run signoff/pseq_eco.toml --only lvs -j 4 --out $(ECO_LVS_OUT) -D eco=$(ECO_DIR)

eco_signoff:
	signoff run signoff/pseq_eco.toml -j 4 --out build/signoff/pseq_eco -D eco=$(ECO_DIR) $(ECO_SIGNOFF_ARGS)

eco_signoff_125:
	signoff run signoff/pseq_eco_125.toml -j 4 --out build/signoff/pseq_eco_125 -D eco=$(ECO_DIR) $(ECO_SIGNOFF_ARGS)

# Slack of the changed endpoints in every mode and corner of both sign-off
# runs of the change
ECO_PATH_RUNS ?= build/signoff/pseq_eco build/signoff/pseq_eco_125

eco_paths:
	python3 scripts/eco_paths.py $(ECO_PATH_RUNS)

# ----------------------------------------------------------------------------
# Every check of the change
# ----------------------------------------------------------------------------

# The change, its RTL and its synthesis are built first, and nothing is
# judged if that fails. With ECO_SIGNOFF_AFTER set to a file, the two
# sign-off runs wait until that file exists, for at most four hours, and
# then run side by side, so that a full sign-off run holds two
# configurations in memory at once and not three.
ECO_SIGNOFF_AFTER ?=
wait_for = timeout 14400 bash -c 'until [ -e $(1) ]; do sleep 20; done'

eco_checks: SHELL := /bin/bash
eco_checks:
	$(MAKE) --no-print-directory eco_metal eco_synth
	@status=0; \
	step() { echo "=== $$1"; shift; start=$$SECONDS; \
	  if "$$@"; then echo "=== pass, $$((SECONDS - start)) s"; else status=1; echo "=== FAIL, $$((SECONDS - start)) s"; fi; }; \
	step "planted changes refused" $(MAKE) --no-print-directory eco_refusals; \
	step "layers under Metal1 unchanged" $(MAKE) --no-print-directory eco_base_layers; \
	step "a moved cell fails the layer comparison" $(MAKE) --no-print-directory eco_base_layers_fault; \
	step "chains equal the release chain definition" $(MAKE) --no-print-directory eco_chains; \
	step "a moved scan input fails the chain comparison" $(MAKE) --no-print-directory eco_chains_fault; \
	step "equivalence with the patched RTL" $(MAKE) --no-print-directory eco_equiv; \
	step "difference from the unchanged RTL" $(MAKE) --no-print-directory eco_equiv_fault; \
	if [ -n '$(ECO_SIGNOFF_AFTER)' ]; then \
	  step "both parts' sign-off done first" $(call wait_for,$(ECO_SIGNOFF_AFTER)); \
	  $(MAKE) --no-print-directory eco_signoff_125 > build/eco/signoff_125.log 2>&1 & grade_pid=$$!; \
	  step "sign-off of the changed layout" $(MAKE) --no-print-directory eco_signoff; \
	  step "sign-off of the changed layout, 125 MHz (build/eco/signoff_125.log)" wait $$grade_pid; \
	  tail -n 3 build/eco/signoff_125.log; \
	else \
	  step "sign-off of the changed layout" $(MAKE) --no-print-directory eco_signoff; \
	  step "sign-off of the changed layout, 125 MHz" $(MAKE) --no-print-directory eco_signoff_125; \
	fi; \
	step "slack of the changed endpoints at both grades" $(MAKE) --no-print-directory eco_paths; \
	if [ $$status -ne 0 ]; then echo "eco_checks: FAILED"; exit 1; fi; \
	echo "eco_checks: all steps passed"
