# ============================================================================
# config.mk    Layout settings of pseq for the stock flow
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = pseq
export DESIGN_NICKNAME = pseq

FLOW_SCRIPTS := $(PSEQ_ROOT)/flow
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_1P_1024x64_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PSEQ_NETLIST)
export SDC_FILE            = $(PSEQ_ROOT)/constraints/pseq_func.sdc
export PSEQ_SDC            = $(SDC_FILE)

# The flow times scan paths too, so both test pins stay free of case analysis.
export TEST_PINS_FREE = 1

# The layout closes at the 125 MHz grade's pattern period (FLOW_PERIOD_NS of
# the Makefile), and the 100 MHz part is signed off on the same database
# with the constraints' default.
export PATTERN_PERIOD_NS = $(FLOW_PERIOD_NS)

export ADDITIONAL_LEFS      = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 2,830 x 1,770 um inside a 10 um margin
export DIE_AREA  = 0 0 2850 1790
export CORE_AREA = 10.08 11.34 2840.16 1780.38

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl

# The floorplan script sets its own keep-outs around the macros.
export MACRO_PLACE_HALO = 0 0

export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/post_pdn.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# Scan flops go in ahead of the power grid, because the swap crashes once
# the grid is built. The pins are placed in the floorplan, so the flow skips
# its placement without them, and the chains are stitched after the one
# global placement that runs. The spare groups go in beside the placed
# registers and are held once legalized.
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spare_hold.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.60 the middle band filled to the target, and the trial route
# overflowed where its east-west traffic crosses a strap pair.
export PLACE_DENSITY = 0.45

# The record-fetch FIFO is padded in global and detailed placement alike.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/fifo_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/fifo_padding.tcl

# Slew and load margins for every repair of the design, because routed
# wires at the macro pins came out longer than the estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The hooks build every tree themselves, eight loads to a buffer as the
# Liberty fanout limit asks, with a trunk of wide buffers from each port.
# Buffers 800 um apart on the trunk gave 0.2 ns less latency than 400 um
# on placement estimates. The router lays the trunks on Metal4 and Metal5,
# where 809 um of trunk cost 24 ps at the slow corner on the release-1.6
# layout and each buf_16 stage 0.15 to 0.17 ns, so a buffer goes in every
# 2,000 um: at 1,200 um that layout's 1,616 um pattern trunk took a third
# buffer, and its registers' mean arrival rose to 1.811 ns.
export CLOCK_TRUNK_SPACING = 2000
export PRE_CTS_TCL         = $(FLOW_SCRIPTS)/clock_tree.tcl

# Port budgets follow the built tree, so the constraints are read again
# after it and repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold into the SRAM inputs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap fills every free run of sites that holds one, and plain fill the
# rest. Added after detailed routing, as the stock fill step does, the decaps
# broke M1.b against wires drawn over the empty sites, so they go in after
# the last legalization of global routing and ahead of the detailed router.
# The stock fill step after routing then puts only plain fill into what the
# antenna repair leaves.
export DECAP_CELLS          = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS           = sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap_fill.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Fixes for the last violations run as a scripted step on the routed
# database, ahead of the final reports and the GDS.
export POST_DENSITY_FILL_TCL = $(FLOW_SCRIPTS)/eco.tcl
