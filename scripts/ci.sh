#!/usr/bin/env bash
# ============================================================================
# ci.sh    Landing checks: bench, layout, equivalence, sign-off, scan
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# Sign-off verdicts other than FAIL and ERROR exit 0
signoff_step() {
  signoff run signoff/pseq.toml -j 8 "$@"
}

# ----------------------------------------------------------------------------
# Packages and programs
# ----------------------------------------------------------------------------

step packages scripts/install_packages.sh --check

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

step function signoff_step --only lock,design,bench,mutants,coverage
step function-125 signoff run signoff/pseq_125.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/pseq_125.function
step stream-forced-rate make stream_forced_rate
step fetch-equiv make fetch_equiv
step fetch-equiv-fault make fetch_equiv_fault
step captured-valid-proof make captured_valid_proof
step captured-valid-proof-fault make captured_valid_proof_fault
step record-done-proof make record_done_proof
step record-done-proof-fault make record_done_proof_fault
step sram-hold-rtl make sram_hold_rtl
step gate-check make gate_check
step macro-probe-runs make macro_probe_runs
step macro-probe-fault make macro_probe_fault

# ----------------------------------------------------------------------------
# Layout through placement and a trial global route
# ----------------------------------------------------------------------------

step place make place
step trial-route make groute_check
step equivalence make equiv
step early-signoff signoff_step --early build/flow/rtl/place.def --out build/signoff/pseq.early

# ----------------------------------------------------------------------------
# Final layout, its chain definition, and the shift and capture of its netlist
# ----------------------------------------------------------------------------

step final make final
step final-antenna-fault make final_antenna_fault
step final-slack-fault make final_slack_fault
step chain-view signoff_step --only rebuilt --out build/signoff/pseq.rebuilt
step scan-shift-final make scan_shift SCAN_STAGE=final
step capture-power make capture_power_ci
step decap-report make decap_report_ci

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
