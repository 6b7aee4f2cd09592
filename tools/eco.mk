# ============================================================================
# eco.mk    Synthesis and equivalence of a metal-only change
# ============================================================================

ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_EQUIV_DIR = $(ECO_DIR)/equiv

.PHONY: eco_synth eco_equiv eco_equiv_fault

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The sign-off comparison takes this netlist as the synthesis of the change.
eco_synth: SHELL := /bin/bash
eco_synth: eco_rtl
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	ls $(ECO_DIR)/rtl/*.sv | sort > $(ECO_SYNTH_DIR)/files.f
	TEST_PINS_FREE=1 $(SYNTHESIS) tools/synth.tcl \
	  TOP=pseq \
	  FILES=$(ECO_SYNTH_DIR)/files.f \
	  SDC=$(FUNC_SDC) \
	  SDC_DIR=/opt/signoff \
	  NETLIST=$(ECO_SYNTH_DIR)/pseq.v \
	  STAGES=$(ECO_SYNTH_DIR)/stages \
	  TECH_LEF=$(TECH_LEF) \
	  "STD_LIB=$(STD_SLOW_LIB)" \
	  "MACRO_LIBS=$(MACRO_SLOW_LIBS)" \
	  "MACRO_LEFS=$(CELL_LEF) $(MACRO_LEFS)" \
	  "DONT_USE=$(SYNTH_DONT_USE)" \
	  2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; exit $${PIPESTATUS[0]}
	@test -s $(ECO_SYNTH_DIR)/pseq.v

# ----------------------------------------------------------------------------
# Equivalence of the changed netlist
# ----------------------------------------------------------------------------

# $(call eco_equiv_run,RTL_FILES,FOLDER) compares the changed netlist, with
# its scan outputs removed, against a reference of the RTL in FOLDER, with
# the job of make equiv. The spare flop is compared with the new register
# by what it does, because the job leaves registers free, not paired by
# name.
eco_equiv_run = rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTHESIS) ref --top pseq --lib $(STD_SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
    --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/ref.findings $(1) && \
  sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))|" \
    -e 's|@STAGES@|$(realpath $(SYNTH_DIR)/stages)|' tools/equiv.yaml > $(2)/job.yaml && \
  cp $(ECO_DIR)/pseq.v $(2)/in/net.v && \
  (cd $(2) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1); \
  status=$$?; tail -n 25 $(2)/equiv.log

eco_equiv: eco_rtl
	@$(call eco_equiv_run,$(sort $(wildcard $(ECO_DIR)/rtl/*.sv)),$(ECO_EQUIV_DIR)/patched); exit $$status

# Against the unchanged RTL the netlist must differ, which only exit 1 with
# a difference in the report shows. Exit 2 is no answer, not a difference.
eco_equiv_fault:
	@$(call eco_equiv_run,$(RTL_FILES),$(ECO_EQUIV_DIR)/unchanged); \
	if [ $$status -ne 1 ]; then \
	  echo "eco_equiv_fault: FAILED, exit $$status against the unchanged RTL, where 1 is a difference"; exit 1; fi; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); comparison = report["comparison"]; \
	  print("eco_equiv_fault:", report["verdict"] + ",", report["why"]); \
	  [print("  difference at", difference["golden"], "after", difference["frames"], "cycles,", comparison["difference_kind"]) for difference in comparison["differences"][:4]]; \
	  sys.exit(comparison["differences_found"] == 0)' $(ECO_EQUIV_DIR)/unchanged/eqcheck_report.json || \
	  { echo "eco_equiv_fault: FAILED, no counterexample in the report"; exit 1; }
	@echo "eco_equiv_fault: the changed netlist differs from the unchanged RTL, as it must"
