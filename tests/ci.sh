#!/usr/bin/env bash
# ==============================================================================
# ci.sh : continuous-integration steps with a pass and fail count
# ==============================================================================
set -uo pipefail

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
        tail -5 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED"
        tail -40 "build/ci/$name.log"
    fi
}

# Waits for a background job and shows its log
finished() {
    local status=0
    wait "$1" || status=$?
    cat "$2"
    return $status
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# The bench, coverage and mutant runs of both levels take a few minutes on
# their own threads, so they run beside the flows.
echo "=== signoff_bench: both levels started in the background"
signoff run signoff/stripe_splitter.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff \
    > build/ci/signoff_bench_run.log 2>&1 &
bench_pid=$!
signoff run signoff/stripe_splitter_16.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_16 \
    > build/ci/signoff_bench_16_run.log 2>&1 &
bench_16_pid=$!

step model             make model
step cases             make check-cases
step fourstate         make fourstate
step fourstate_cut     make fourstate_cut
step fourstate_16      make fourstate LEVEL=stripe_splitter_16
step fourstate_cut_16  make fourstate_cut LEVEL=stripe_splitter_16
step restart_fill      make restart_fill
step restart_fill_cut  make restart_fill_cut
step restart_fill_16   make restart_fill LEVEL=stripe_splitter_16
step restart_fill_cut_16 make restart_fill_cut LEVEL=stripe_splitter_16

# The two levels' flows run side by side, five threads each.
echo "=== flow_place: both levels started in the background"
make place THREADS=5 > build/ci/flow_place_run.log 2>&1 &
place_pid=$!
make place LEVEL=stripe_splitter_16 THREADS=5 > build/ci/flow_place_16_run.log 2>&1 &
place_16_pid=$!

step flow_place        finished $place_pid build/ci/flow_place_run.log
step signoff_early     signoff run signoff/stripe_splitter.toml --early build/place/3_place.odb --out build/ci/early
step flow_place_16     finished $place_16_pid build/ci/flow_place_16_run.log
step signoff_early_16  signoff run signoff/stripe_splitter_16.toml --early build/stripe_splitter_16/place/3_place.odb \
                           --out build/ci/early_16

step signoff_bench     finished $bench_pid build/ci/signoff_bench_run.log
step signoff_bench_16  finished $bench_16_pid build/ci/signoff_bench_16_run.log

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
