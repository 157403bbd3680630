#!/usr/bin/env bash
# Continuous-integration steps, each counted as passed or failed
set -u -o pipefail
cd "$(dirname "$0")/.."

# The flow runs at 8 threads while the mutants take 4 cores beside it
THREADS=${THREADS:-8}
export THREADS
mkdir -p build/ci
passed=0
failed=0
failures=""

report() {
    local name=$1
    local status=$2
    echo "=== $name"
    tail -n 15 "build/ci/$name.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name"
    fi
}

step() {
    local name=$1
    shift
    local status=0
    "$@" > "build/ci/$name.log" 2>&1 || status=$?
    report "$name" "$status"
}

# Function checks of the top, mutants and coverage included, in the background
signoff run signoff/galium_gmp.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function -j 4 \
    > build/ci/signoff_top_function.log 2>&1 &
top_function=$!

step model_selftest python3 -m model.selftest
step signoff_pair_function signoff run signoff/client_pair.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_pair_function -j 4
step synth_top make synth-top
step flow_pair make ci-flow
step signoff_pair_early signoff run signoff/client_pair.toml --early build/client_pair/5_1_global_place.odb --out build/signoff/ci_pair_early -j 4
step signoff_top_early signoff run signoff/galium_gmp.toml --early build/galium_gmp/1_synth.v --out build/signoff/ci_top_early -j 4
step check_floorplan make check-floorplan
step prove_exceptions_pair env LEVEL=client_pair BUILD=build DATABASE=5_1_global_place.odb \
    openroad -no_init -no_splash -exit -threads "$THREADS" scripts/prove_exceptions.tcl
step four_state scripts/four_state.sh
step egress_latency scripts/egress_latency.sh
step cases make cases
step reset_paths make reset-paths

status=0
wait "$top_function" || status=$?
report signoff_top_function "$status"

echo
if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
