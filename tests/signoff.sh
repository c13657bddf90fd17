#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full build, sign-off run and the project's own scripts
# ==============================================================================
set -uo pipefail

levels=("${@:-stripe_splitter stripe_splitter_16}")
levels=(${levels[*]})

# The levels are built and signed off side by side. Detailed route peaks at
# 24 GB (12 lanes) and 30 GB (16 lanes) on a 47 GB machine, so the two
# routes, and the sign-off runs that follow them, never overlap: each takes
# the machine's route lock (flow/back.mk, ROUTE_LOCK) and waits for it.
export ROUTE_LOCK=${ROUTE_LOCK:-/tmp/stripe_splitter.route.lock}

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

# One level's steps; its counts go to $logs/result.
run_level() {
    level=$1
    passed=0
    failed=0
    failures=()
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

    step signoff         flock "$ROUTE_LOCK" signoff run signoff/$level.toml -j 6 --record

    # --------------------------------------------------------------------------
    # Project scripts
    # --------------------------------------------------------------------------

    step scan_shift      $run scan_shift
    step scan_shift_cut  $run scan_shift_cut
    step fourstate       $run fourstate
    step fourstate_cut   $run fourstate_cut
    step restart_fill    $run restart_fill
    step restart_cut     $run restart_fill_cut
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
    step swap_cost       $run swap_cost

    # The proof covers window_sync, which holds nothing that the lane count
    # changes, so it runs with the 12-lane block alone.
    if [ "$level" = stripe_splitter ]; then
        step window_proof    $run window_proof
        step window_cut      $run window_proof_cut
    fi
    echo "$passed $failed ${failures[*]:-}" > "$logs/result"
}

mkdir -p build/signoff_steps
pids=()
for level in "${levels[@]}"; do
    rm -f "build/signoff_steps/$level/result"
    run_level "$level" > "build/signoff_steps/$level.log" 2>&1 &
    pids+=($!)
    echo "=== $level: started, steps in build/signoff_steps/$level.log"
done
for pid in "${pids[@]}"; do wait "$pid"; done

passed=0
failed=0
failures=()
for level in "${levels[@]}"; do
    echo
    cat "build/signoff_steps/$level.log"
    if [ ! -f "build/signoff_steps/$level/result" ]; then
        failed=$((failed + 1))
        failures+=("$level:ended without a result")
        continue
    fi
    read -r level_passed level_failed level_failures < "build/signoff_steps/$level/result"
    passed=$((passed + level_passed))
    failed=$((failed + level_failed))
    [ -n "${level_failures:-}" ] && failures+=($level_failures)
done

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
