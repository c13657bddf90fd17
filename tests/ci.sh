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

step model          make model
step cases          make check-cases
step fourstate      make fourstate
step fourstate_cut  make fourstate_cut
step signoff_bench  signoff run signoff/stripe_splitter.toml --only lock,design,bench,mutants --out build/ci/signoff
step flow_place     make place
step signoff_early  signoff run signoff/stripe_splitter.toml --early build/place/3_place.odb

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
