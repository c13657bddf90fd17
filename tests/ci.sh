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

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# The bench, coverage and mutant run takes a few minutes on its own threads, so it
# runs beside the flow.
echo "=== signoff_bench: started in the background"
signoff run signoff/stripe_splitter.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff \
    > build/ci/signoff_bench_run.log 2>&1 &
bench_pid=$!

step model          make model
step cases          make check-cases
step fourstate      make fourstate
step fourstate_cut  make fourstate_cut
step flow_place     make place
step signoff_early  signoff run signoff/stripe_splitter.toml --early build/place/3_place.odb --out build/ci/early

step signoff_bench  wait $bench_pid
tail -12 build/ci/signoff_bench_run.log

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
