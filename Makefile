# ============================================================================
# Makefile    Build of the pseq block
# ============================================================================

.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------

FLOW_DIR       := build/flow/rtl
EQUIV_NETLIST  := $(FLOW_DIR)/place_equiv.v
RTL_FILES      := $(sort $(wildcard rtl/*.sv))
BENCH_FILES    := model/pseq_model_pkg.sv tb/pseq_bench_pkg.sv tb/pseq_macro_probe.sv tb/pseq_tb.sv

# The project's own runs bind the SRAM probes, which the sign-off's bench
# may not, and judge the probes' rule only with this plusarg.
BENCH_PROBES   := +macro_probes

# The layout closes at the 125 MHz grade's pattern period. The constraints
# read it from PATTERN_PERIOD_NS and are at 10.0 ns without it.
FLOW_PERIOD_NS := 8.0

FUNC_SDC  := constraints/pseq_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

include tools/tools.mk
include flow/flow.mk
include flow/decap_trial.mk
include model/model.mk
include tests/dft.mk
include tests/gating.mk
include tests/stream.mk
include tests/probes.mk
include tests/formal.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/decap.mk
include scripts/capture.mk
include tests/eco.mk
include tools/eco.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh
