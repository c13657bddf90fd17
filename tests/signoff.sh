#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full build, sign-off run and the project's own scripts
# ==============================================================================
set -uo pipefail

passed=0
failed=0
failures=()
levels=("${@:-stripe_splitter stripe_splitter_16}")
levels=(${levels[*]})

step() {
    local name=$1
    shift
    echo "=== $level $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$level:$name")
        echo "--- $name FAILED"
    fi
    tail -12 "$logs/$name.log"
}

# Each level is built and signed off in turn, the 12-lane block first.
for level in "${levels[@]}"; do
    logs=build/signoff_steps/$level
    mkdir -p "$logs"
    run="make LEVEL=$level"

    # --------------------------------------------------------------------------
    # Build to GDS
    # --------------------------------------------------------------------------

    step build           $run gds views

    # --------------------------------------------------------------------------
    # Hand-off views read back
    # --------------------------------------------------------------------------

    step views_check     $run views_check
    step views_check_cut $run views_check_cut

    # --------------------------------------------------------------------------
    # Sign-off command, both modes, SS, TT and FF
    # --------------------------------------------------------------------------

    step signoff         signoff run signoff/$level.toml -j 6 --record

    # --------------------------------------------------------------------------
    # Project scripts
    # --------------------------------------------------------------------------

    step scan_shift      $run scan_shift
    step scan_shift_cut  $run scan_shift_cut
    step fourstate       $run fourstate
    step fourstate_cut   $run fourstate_cut
    step targets         $run check_final
    step kit_rc          $run kit_rc
    step kit_rc_cut      $run kit_rc_cut
    step clock_skew      $run clock_skew
    step correlation     $run correlation
    step hold_corr       $run hold_correlation
    step eco_floor       $run eco_floor
    step eco_floor_cut   $run eco_floor_cut
    step guides          $run guide_fidelity
    step stage_margins   $run stage_margins
    step rc_fit          $run rc_fit
    step scan_enable     $run scan_enable
    step scan_enable_cut $run scan_enable_cut
    step worst_paths     $run worst_paths
    step delay_cells     $run delay_cells

    # The proof covers window_sync, which holds nothing that the lane count
    # changes, so it runs with the 12-lane block alone.
    if [ "$level" = stripe_splitter ]; then
        step window_proof    $run window_proof
        step window_cut      $run window_proof_cut
    fi
done

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
