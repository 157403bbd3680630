#!/usr/bin/env bash
# Continuous-integration steps, each counted as passed or failed
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name"
    fi
    tail -n 15 "build/ci/$name.log"
}

# The verdict line of a sign-off run: OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" -j "$THREADS"
}

step model_selftest python3 -m model.selftest
signoff_step signoff_pair_function signoff/client_pair.toml --only lock,design,bench --out build/signoff/ci_pair_function
signoff_step signoff_top_function signoff/galium_gmp.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function
step synth_top make synth-top
step flow_pair make ci-flow
signoff_step signoff_pair_early signoff/client_pair.toml --early build/client_pair/5_1_global_place.odb --out build/signoff/ci_pair_early
signoff_step signoff_top_early signoff/galium_gmp.toml --early build/galium_gmp/1_synth.v --out build/signoff/ci_top_early
step check_floorplan make check-floorplan

echo
if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
