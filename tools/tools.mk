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

# The tree builder spends skew on data paths unless a limit bounds it. The
# clock tree hook appends these to the flow's own options.
CTS_TOOL_ARGS := -max_skew 0.2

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
	@sha256sum $(RTL_FILES) $(FUNC_SDC) $(SDC_FILES) tools/synth.tcl $(SYNTH_DIR)/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/pseq.v: $(SYNTH_INPUT)
	rm -rf $(SYNTH_DIR)/stages
	TEST_PINS_FREE=1 $(SYNTHESIS) tools/synth.tcl \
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

# Four-state run of a file list with its top, $(call simulate,LIST,TOP,ARGS).
# Timing is off, so a netlist runs at zero delay.
simulate = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 4 --seed 1 --error-exit 1 -f $(1) --top $(2) $(3)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------

# The trial route passes only on a final congestion table whose total is
# zero. A log without the table fails.
.PHONY: groute_check
groute_check: groute
	@awk '/Final congestion report/ { table = 1 } \
	  table && $$1 == "Total" { found = 1; total = $$NF } \
	  END { if (!found) { print "groute_check: no final congestion table in " FILENAME; exit 1 } \
	        print "groute_check: " total " tracks over the adjusted capacity"; exit (total != 0) }' \
	  $(FLOW_DIR)/groute/groute.log

# ----------------------------------------------------------------------------
# Release 1.1: synthesis of the patched sources
# ----------------------------------------------------------------------------

# $(call synthesize,FILE_LIST,NETLIST,STAGES) runs the synthesis script of
# the frozen design on other sources.
synthesize = TEST_PINS_FREE=1 $(SYNTHESIS) tools/synth.tcl \
  TOP=pseq \
  FILES=$(1) \
  SDC=$(FUNC_SDC) \
  SDC_DIR=/opt/signoff \
  NETLIST=$(2) \
  STAGES=$(3) \
  TECH_LEF=$(TECH_LEF) \
  "STD_LIB=$(STD_SLOW_LIB)" \
  "MACRO_LIBS=$(MACRO_SLOW_LIBS)" \
  "MACRO_LEFS=$(CELL_LEF) $(MACRO_LEFS)" \
  "DONT_USE=$(SYNTH_DONT_USE)"

ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_SYNTH_INPUT := $(ECO_SYNTH_DIR)/inputs.sha

$(ECO_SYNTH_INPUT): $(ECO_INPUT) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	@sha256sum $(ECO_RTL_FILES) $(FUNC_SDC) $(SDC_FILES) tools/synth.tcl $(ECO_SYNTH_DIR)/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SYNTH_DIR)/pseq.v: $(ECO_SYNTH_INPUT)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(call synthesize,$(ECO_SYNTH_DIR)/files.f,$@,$(ECO_SYNTH_DIR)/stages) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@test -s $@

.PHONY: eco_synth
eco_synth: $(ECO_SYNTH_DIR)/pseq.v

# ----------------------------------------------------------------------------
# Release 1.1: the change is confined to scan shift
# ----------------------------------------------------------------------------

# Proofs on the 1.1 netlist. Against the 1.1 RTL with every input free, it
# is the synthesis check. Against the 1.0 RTL with scan_en held at 0, it
# shows that function, capture and BIST are those of release 1.0, and with
# scan_en free it must find the hold. Exit 0 is equal, 1 a difference and 2
# no answer, which never passes.
RTL_EQUIV_DIR := $(ECO_DIR)/rtl_equiv
EQUIV_LIBS    := $(subst $(space),$(comma) ,$(foreach lib,$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))

# $(call equiv_job,GOLDEN,CONSTANTS) writes a job file to stdout.
equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/$(1).v', 'in/$(1).v.boxes']" \
  "  - ['in/net.v', 'in/$(1).v.boxes']" \
  "verilog_design1_top: 'pseq'" \
  "verilog_design2_top: 'pseq'" \
  "liberty_files: [$(EQUIV_LIBS)]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['pat_clk', 'host_clk', 'tck']" \
  "control_rule: off" \
  $(if $(2),"constants: $(2)") \
  "report_json: $(1).json" \
  "budget_wall_s: 1800"

# $(call reference,SOURCES,NAME,FOLDER) writes the word-level reference.
reference = $(SYNTHESIS) ref --top pseq --lib $(STD_SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
  -o $(3)/in/$(2).v --findings $(3)/$(2).findings $(1)

# $(call prove,FOLDER,NAME,WHAT) runs one job and prints its exit code.
prove = cd $(1) && $(EQUIVALENCE) --config $(2).yaml > $(2).log 2>&1; \
  status=$$?; grep -E 'Verdict' $(2).log | tail -1; echo "rtl_equiv: $(3), exit $$status"

.PHONY: rtl_equiv rtl_equiv_fault
rtl_equiv: release_sources $(ECO_SYNTH_DIR)/pseq.v
	@mkdir -p $(RTL_EQUIV_DIR)/in
	$(call reference,$(RTL_FILES:%=$(RELEASE_DIR)/%),release,$(RTL_EQUIV_DIR))
	$(call reference,$(ECO_RTL_FILES),eco,$(RTL_EQUIV_DIR))
	cp $(ECO_SYNTH_DIR)/pseq.v $(RTL_EQUIV_DIR)/in/net.v
	$(call equiv_job,eco,) > $(RTL_EQUIV_DIR)/eco.yaml
	$(call equiv_job,release,{scan_en: 0}) > $(RTL_EQUIV_DIR)/release.yaml
	@$(call prove,$(RTL_EQUIV_DIR),eco,1.1 netlist against the 1.1 RTL); [ $$status -eq 0 ]
	@$(call prove,$(RTL_EQUIV_DIR),release,1.1 netlist against the 1.0 RTL with scan_en at 0); [ $$status -eq 0 ]
	cp $(RTL_EQUIV_DIR)/in/release.v $(RTL_EQUIV_DIR)/in/release_free.v
	cp $(RTL_EQUIV_DIR)/in/release.v.boxes $(RTL_EQUIV_DIR)/in/release_free.v.boxes
	$(call equiv_job,release_free,) > $(RTL_EQUIV_DIR)/release_free.yaml
	@$(call prove,$(RTL_EQUIV_DIR),release_free,1.1 netlist against the 1.0 RTL with scan_en free); \
	  if [ $$status -ne 1 ]; then echo "rtl_equiv: FAILED, the hold in shift was not found (exit $$status)"; exit 1; fi

# The same proof against the 1.0 RTL must find the deliberate functional
# change of tests/faults/eco_write_lost.patch, with exit 1.
FAULT_EQUIV_DIR := $(ECO_DIR)/rtl_equiv_fault

rtl_equiv_fault: release_sources $(ECO_INPUT)
	rm -rf $(FAULT_EQUIV_DIR) && mkdir -p $(FAULT_EQUIV_DIR)/in
	cp -r $(ECO_SRC) $(FAULT_EQUIV_DIR)/src
	patch -p1 -d $(FAULT_EQUIV_DIR)/src < tests/faults/eco_write_lost.patch
	printf '%s\n' $(RTL_FILES:%=$(FAULT_EQUIV_DIR)/src/%) > $(FAULT_EQUIV_DIR)/files.f
	$(call synthesize,$(FAULT_EQUIV_DIR)/files.f,$(FAULT_EQUIV_DIR)/in/net.v,$(FAULT_EQUIV_DIR)/stages) \
	  > $(FAULT_EQUIV_DIR)/synth.log 2>&1
	$(call reference,$(RTL_FILES:%=$(RELEASE_DIR)/%),release,$(FAULT_EQUIV_DIR))
	$(call equiv_job,release,{scan_en: 0}) > $(FAULT_EQUIV_DIR)/release.yaml
	@$(call prove,$(FAULT_EQUIV_DIR),release,netlist with a lost write against the 1.0 RTL with scan_en at 0); \
	  if [ $$status -eq 1 ]; then echo "rtl_equiv_fault: the proof found the functional change, as it must"; \
	  else echo "rtl_equiv_fault: FAILED, exit $$status where a difference (1) was expected"; exit 1; fi
