# ============================================================================
# handoff.mk    Views and files for chip integration
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work

FINAL_ODB    := $(ORFS_RESULTS)/6_final.odb
FINAL_GDS    := $(FLOW_DIR)/final.gds
FINAL_CHAINS := $(FLOW_DIR)/final_chains.stil

RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift capture bist

# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
CORNER_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
CORNER_LIBS_typ_1p20V_25C   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
CORNER_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Maximum capacitance at the slow corner and minimum at the fast one
CAPACITANCE_SCALE_slow_1p08V_125C := 1.12
CAPACITANCE_SCALE_typ_1p20V_25C   := 1
CAPACITANCE_SCALE_fast_1p32V_m40C := 0.88

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

# The constraints take the pattern period from PATTERN_PERIOD_NS. The 100 MHz
# part is written and checked without it, so that a value left in the
# caller's environment cannot reach its files.
GRADES           := 100 125
GRADE_PERIOD_100 := 10.0
GRADE_PERIOD_125 := 8.0
GRADE_ENV_100    := -u PATTERN_PERIOD_NS
GRADE_ENV_125    := PATTERN_PERIOD_NS=$(GRADE_PERIOD_125)
GRADE_PREFIX_100 := pseq_
GRADE_PREFIX_125 := pseq_125_

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

HANDOFF_GDS       := $(HANDOFF_DIR)/pseq.gds
HANDOFF_ABSTRACT  := $(HANDOFF_DIR)/pseq.lef
HANDOFF_NETLISTS  := $(HANDOFF_DIR)/pseq.v $(HANDOFF_DIR)/pseq_pg.v
HANDOFF_VIEWS     := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/pseq_%.lib)
HANDOFF_VIEWS_125 := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/pseq_125_%.lib)
HANDOFF_SPEFS     := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/pseq_%.spef)
HANDOFF_SDCS      := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/pseq_%.sdc)
HANDOFF_SDCS_125  := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/pseq_125_%.sdc)
HANDOFF_CHAINS    := $(HANDOFF_DIR)/pseq_chains.stil

HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_ABSTRACT) $(HANDOFF_NETLISTS) $(HANDOFF_VIEWS) \
                 $(HANDOFF_VIEWS_125) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_SDCS_125) $(HANDOFF_CHAINS)

FIGURE_PORTS := pe_vector[0] pe_compare[0] tg_edge_in[0] tg_edge_out[0] \
                host_rx_data[0] host_tx_data[0] tap_tdi tap_tdo scan_in[0] scan_out[0]

.PHONY: handoff

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	python3 scripts/liberty_figures.py $(foreach port,$(FIGURE_PORTS),--port '$(port)') $(HANDOFF_VIEWS) \
	  > $(HANDOFF_DIR)/figures.txt
	cat $(HANDOFF_DIR)/figures.txt

# ----------------------------------------------------------------------------
# Inputs from the routed flow
# ----------------------------------------------------------------------------

# These files are never made here. The rule only stops the build with the
# name of the file that is missing.
$(FINAL_ODB) $(FINAL_GDS) $(FINAL_CHAINS) $(RC_RULES) $(CELL_CDL):
	@echo "handoff: $@ is missing, it comes from the routed flow, the platform or the PDK" >&2
	@exit 1

# ----------------------------------------------------------------------------
# Layout, chains and abstract
# ----------------------------------------------------------------------------

$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAINS): $(FINAL_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# Cells without a device in the kit's CDL are left out of pseq_pg.v.
CELL_DEVICES := $(HANDOFF_WORK)/cell_devices.tsv

$(CELL_DEVICES): $(CELL_CDL) scripts/cdl_devices.py
	@mkdir -p $(@D)
	python3 scripts/cdl_devices.py $(CELL_CDL) --out $@

$(HANDOFF_ABSTRACT) $(HANDOFF_NETLISTS) &: $(FINAL_ODB) $(CELL_DEVICES) flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$(FINAL_ODB) ABSTRACT=$(HANDOFF_ABSTRACT) CELL_DEVICES=$(CELL_DEVICES) MACROS="$(MACROS)" \
	  NETLIST=$(HANDOFF_DIR)/pseq.v POWER_NETLIST=$(HANDOFF_DIR)/pseq_pg.v \
	  $(LAYOUT) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# ----------------------------------------------------------------------------
# Parasitics and timing views, one corner a session
# ----------------------------------------------------------------------------

# The views are written from the functional constraints without their
# driving cells, because the model would otherwise count the clock port's
# driver into every arc.
VIEW_SDC_DIR := $(HANDOFF_WORK)/view_sdc
VIEW_SDC     := $(VIEW_SDC_DIR)/pseq_func.sdc

$(VIEW_SDC): constraints/pseq_func.sdc constraints/pseq_ports.sdc constraints/pseq_crossings.sdc
	@mkdir -p $(@D)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $(@D)/$$(basename $$file); done
	@! grep -n set_driving_cell $(VIEW_SDC_DIR)/*.sdc

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/pseq_%.lib: $(FINAL_ODB) $(RC_RULES) $(VIEW_SDC) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	env -u TEST_PINS_FREE $(GRADE_ENV_100) \
	  DATABASE=$(FINAL_ODB) RC_RULES=$(RC_RULES) SDC=$(VIEW_SDC) \
	  LIBERTY="$(CORNER_LIBS_$*)" CAPACITANCE_SCALE=$(CAPACITANCE_SCALE_$*) \
	  SPEF=$(HANDOFF_DIR)/pseq_$*.spef LIBRARY=$@ LIBRARY_NAME=pseq_$* \
	  $(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/pseq_%.spef: $(HANDOFF_DIR)/pseq_%.lib
	@test -s $@ || { echo "handoff: $@ was not written, see $(HANDOFF_WORK)/views_$*.log" >&2; exit 1; }

# The 125 MHz views read the corner's hand-off SPEF instead of extracting
# again, so that both grades are timed on the same parasitics.
$(HANDOFF_VIEWS_125): $(HANDOFF_DIR)/pseq_125_%.lib: $(FINAL_ODB) $(HANDOFF_DIR)/pseq_%.spef $(VIEW_SDC) \
                      flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	env -u TEST_PINS_FREE $(GRADE_ENV_125) \
	  DATABASE=$(FINAL_ODB) SDC=$(VIEW_SDC) LIBERTY="$(CORNER_LIBS_$*)" \
	  SPEF=$(HANDOFF_DIR)/pseq_$*.spef LIBRARY=$@ LIBRARY_NAME=pseq_125_$* \
	  $(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/views_125_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_125_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Each mode is read as sign-off reads it, with the test pins held, and
# written out with the port budgets resolved on this layout, so that it reads
# without the repository.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/pseq_%.sdc: constraints/pseq_%.sdc constraints/pseq_ports.sdc \
                 constraints/pseq_crossings.sdc $(FINAL_ODB) $(HANDOFF_SPEFS) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	env -u TEST_PINS_FREE $(GRADE_ENV_100) \
	  DATABASE=$(FINAL_ODB) MODE_SDC=$< FLAT_SDC=$@ \
	  CORNER_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(CORNER_LIBS_$(corner))})" \
	  CORNER_SPEF="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/pseq_$(corner).spef)" \
	  $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

$(HANDOFF_SDCS_125): $(HANDOFF_DIR)/pseq_125_%.sdc: constraints/pseq_%.sdc constraints/pseq_ports.sdc \
                     constraints/pseq_crossings.sdc $(FINAL_ODB) $(HANDOFF_SPEFS) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	env -u TEST_PINS_FREE $(GRADE_ENV_125) \
	  DATABASE=$(FINAL_ODB) MODE_SDC=$< FLAT_SDC=$@ \
	  CORNER_LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(CORNER_LIBS_$(corner))})" \
	  CORNER_SPEF="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/pseq_$(corner).spef)" \
	  $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_125_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_125_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Views held to the layout
# ----------------------------------------------------------------------------

CHECK_VIEWS_DIR := build/check_views
FINAL_DEF       := $(FLOW_DIR)/final.def

CHECK_PORTS := pe_vector[0] pe_vector[255] pe_compare[0] pe_compare[127] \
               tg_edge_in[0] tg_edge_in[159] tg_edge_out[0] tg_edge_out[159] \
               host_rx_valid host_rx_data[0] host_rx_data[63] host_rx_ready \
               host_tx_valid host_tx_data[0] host_tx_data[63] host_tx_ready \
               tap_tdi tap_tms tap_tdo scan_in[0] scan_in[15] scan_out[0] scan_out[15]

# $(call run_check_views,VIEWS,WORK,GRADE) checks the views in VIEWS at the
# speed grade GRADE and keeps its sessions' tables and logs in WORK.
run_check_views = env $(GRADE_ENV_$(3)) python3 scripts/check_views.py check --layout "$(LAYOUT)" \
  --views $(1) --work $(2) --prefix $(GRADE_PREFIX_$(3)) --period $(GRADE_PERIOD_$(3)) \
  --database $(FINAL_ODB) --def $(FINAL_DEF) --sdc $(VIEW_SDC) --tech-lef $(TECH_LEF) \
  --cdl $(CELL_CDL) $(foreach macro,$(MACROS),--macro $(macro)) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) "$(CORNER_LIBS_$(corner))") \
  $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) $(foreach port,$(CHECK_PORTS),--port '$(port)')

# CHECK_GRADES=125 checks one grade alone.
CHECK_GRADES ?= $(GRADES)

DAMAGES := liberty abstract netlist decap corner unparsed grade_view grade_sdc

# The grade damages are checked at the 125 MHz grade, the others at 100 MHz.
DAMAGE_GRADE = $(if $(filter grade_%,$(1)),125,100)

.PHONY: check_views check_views_damaged

check_views: $(VIEW_SDC)
	@status=0; \
	$(foreach grade,$(CHECK_GRADES),$(call run_check_views,$(HANDOFF_DIR),$(CHECK_VIEWS_DIR)/handoff_$(grade),$(grade)) \
	  || status=1;) \
	exit $$status

# $(call check_damaged,KIND) damages a copy of the views and checks it. Any
# outcome but a failure with the line that the damage calls for sets status.
check_damaged = out=$(CHECK_VIEWS_DIR)/damaged_$(1); \
  python3 scripts/check_views.py damage --kind $(1) --views $(HANDOFF_DIR) --out $$out || exit 1; \
  if $(call run_check_views,$$out/views,$$out/work,$(call DAMAGE_GRADE,$(1))) > $$out/check.log 2>&1; then \
    echo "check_views_damaged: $(1) damage passed the check"; status=1; \
  elif ! grep -qF -f $$out/expected.txt $$out/check.log; then \
    echo "check_views_damaged: $(1) damage failed without the line: $$(cat $$out/expected.txt)"; status=1; \
  else \
    echo "check_views_damaged: $(1) damage fails as it should"; grep '^FAIL' $$out/check.log; \
  fi;

check_views_damaged: $(VIEW_SDC)
	@status=0; \
	$(foreach kind,$(DAMAGES),$(call check_damaged,$(kind))) \
	exit $$status

# ----------------------------------------------------------------------------
# Against the views of an earlier release
# ----------------------------------------------------------------------------

# The earlier release is built from its own commit into a folder of its own
# (README, releases). The abstracts are compared and the port figures of the
# timing views are listed side by side.
HANDOFF_BEFORE ?= build/handoff-1.1

.PHONY: handoff_compare

handoff_compare: handoff
	@test -f $(HANDOFF_BEFORE)/pseq.lef || { echo "handoff_compare: no views in $(HANDOFF_BEFORE)"; exit 1; }
	python3 scripts/compare_handoff.py --before $(HANDOFF_BEFORE) --after $(HANDOFF_DIR) \
	  > $(HANDOFF_DIR)/compare.txt; status=$$?; cat $(HANDOFF_DIR)/compare.txt; exit $$status
