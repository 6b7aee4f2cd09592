# ============================================================================
# tools.mk    Tool variables and synthesis rules
# ============================================================================

SYNTHESIS   ?= gatesyn
LAYOUT_EXE  ?= /usr/local/bin/laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

# Batch command lines for the flow's own scripts. NUM_CORES comes from
# flow/flow.mk, which is read after this file.
LAYOUT       = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)
LAYOUT_VIEW  = openroad -exit -no_init

# The clock tree hooks build the trees, and the tree builder only keeps
# them. A skew limit here would let repair rebuild them, so none is given.
CTS_TOOL_ARGS :=

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist \
          RM_IHPSG13_1P_256x32_c2_bm_bist \
          RM_IHPSG13_2P_512x32_c2_bm_bist

STD_SLOW_LIB    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LEFS      := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Clock gates only by instance, scan flops and latches only from the scan
# step, and no delay, tri-state, probe or physical cells in the logic.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
                  sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR   := $(FLOW_DIR)/synth
SYNTH_INPUT := $(SYNTH_DIR)/inputs.sha

# The stage reruns only when the content of its inputs changes.
$(SYNTH_INPUT): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	@{ sha256sum $(RTL_FILES) $(FUNC_SDC) $(SDC_FILES) tools/synth.tcl $(SYNTH_DIR)/files.f; echo 'period $(FLOW_PERIOD_NS)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/pseq.v: $(SYNTH_INPUT)
	rm -rf $(SYNTH_DIR)/stages
	TEST_PINS_FREE=1 PATTERN_PERIOD_NS=$(FLOW_PERIOD_NS) $(SYNTHESIS) tools/synth.tcl \
	  TOP=pseq \
	  FILES=$(SYNTH_DIR)/files.f \
	  SDC=$(FUNC_SDC) \
	  SDC_DIR=/opt/signoff \
	  NETLIST=$@ \
	  STAGES=$(SYNTH_DIR)/stages \
	  TECH_LEF=$(TECH_LEF) \
	  "STD_LIB=$(STD_SLOW_LIB)" \
	  "MACRO_LIBS=$(MACRO_SLOW_LIBS)" \
	  "MACRO_LEFS=$(CELL_LEF) $(MACRO_LEFS)" \
	  "DONT_USE=$(SYNTH_DONT_USE)" \
	  2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR := $(FLOW_DIR)/equiv

comma := ,
space := $(subst ,, )

$(EQUIV_DIR)/job.yaml: tools/equiv.yaml $(SYNTH_DIR)/pseq.v
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top pseq --lib $(STD_SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/ref.findings $(RTL_FILES)
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))|" -e 's|@STAGES@|$(abspath $(SYNTH_DIR)/stages)|' tools/equiv.yaml > $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_NETLIST)
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state run of a file list with its top, $(call simulate,LIST,TOP,ARGS),
# on 4 threads. Timing is off, so a netlist runs at zero delay. A fourth
# argument sets the thread count of the run and of its build, which
# otherwise starts a thread for every core.
simulate = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads $(or $(4),4) $(if $(4),--build-threads $(4)) \
  --seed 1 --error-exit 1 -f $(1) --top $(2) $(3)

.PHONY: FORCE
FORCE:

# The four project tools must be on the path before anything is built.
.PHONY: tools_present
tools_present:
	@status=0; for program in $(SYNTHESIS) $(LAYOUT_EXE) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$program >/dev/null 2>&1 || { echo "tools_present: $$program missing, see tools/README.rst"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------

# The trial route passes only on a final congestion table whose total is
# zero. A log without the table fails. An overflow listed under the key
# trial_route_overflow in signoff/pending is printed as open, and a listed
# key on a route without overflow fails, so that the list cannot go stale.
.PHONY: groute_check
groute_check: groute
	@listed=$$(grep -c '^trial_route_overflow ' signoff/pending 2>/dev/null); \
	awk -v listed=$${listed:-0} '/Final congestion report/ { table = 1 } \
	  table && $$1 == "Total" { found = 1; total = $$NF } \
	  END { if (!found) { print "groute_check: no final congestion table in " FILENAME; exit 1 } \
	        print "groute_check: " total " tracks over the adjusted capacity"; \
	        if (total != 0 && listed) { print "groute_check: OPEN, listed in signoff/pending"; exit 0 } \
	        if (total == 0 && listed) { print "groute_check: FAIL, no overflow but trial_route_overflow is listed in signoff/pending"; exit 1 } \
	        exit (total != 0) }' \
	  $(FLOW_DIR)/groute/groute.log
