#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full build, sign-off run and the project's own scripts
# ==============================================================================
set -uo pipefail

passed=0
failed=0
failures=()
logs=build/signoff_steps
mkdir -p "$logs"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED"
    fi
    tail -12 "$logs/$name.log"
}

# ------------------------------------------------------------------------------
# Build to GDS
# ------------------------------------------------------------------------------

step build           make gds views

# ------------------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------------------

step views_check     make views_check
step views_check_cut make views_check_cut

# ------------------------------------------------------------------------------
# Sign-off command, both modes, SS, TT and FF
# ------------------------------------------------------------------------------

step signoff         signoff run signoff/stripe_splitter.toml -j 6 --record

# ------------------------------------------------------------------------------
# Project scripts
# ------------------------------------------------------------------------------

step scan_shift      make scan_shift
step scan_shift_cut  make scan_shift_cut
step fourstate       make fourstate
step fourstate_cut   make fourstate_cut
step targets         make check_final
step kit_rc          make kit_rc
step kit_rc_cut      make kit_rc_cut
step clock_skew      make clock_skew
step correlation     make correlation
step hold_corr       make hold_correlation
step eco_floor       make eco_floor
step eco_floor_cut   make eco_floor_cut
step guides          make guide_fidelity
step stage_margins   make stage_margins
step rc_fit          make rc_fit
step scan_enable     make scan_enable
step scan_enable_cut make scan_enable_cut
step window_proof    make window_proof
step window_cut      make window_proof_cut
step worst_paths     make worst_paths
step delay_cells     make delay_cells

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
