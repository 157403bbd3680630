#!/usr/bin/env bash
# Egress latency of the client pair in Icarus, from SRAM read address to client pins
set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}/egress_latency
limit=${EGRESS_LIMIT:-12}
# 256 event messages take some 42,000 tx_clk cycles, about a minute in Icarus
seconds=300
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if ! iverilog -g2012 -DFUNCTIONAL -o "$build/sim" -s egress_latency_tb \
    rtl/common/*.v rtl/pair/*.v \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/egress_latency_tb.v 2> "$build/compile.log"; then
    cat "$build/compile.log"
    echo "EGRESS LATENCY no result, compile error, limit $limit, FAIL"
    exit 1
fi

# The bench prints its verdict last, so anything else there is a failure
timeout "$seconds" vvp -n "$build/sim" +limit="$limit" | tee "$build/sim.log"
status=$?
last=$(tail -n 1 "$build/sim.log")
if [ "$status" -eq 124 ]; then
    echo "EGRESS LATENCY no result, timeout after $seconds s, limit $limit, FAIL"
    exit 1
fi
if [ "$status" -eq 0 ] && [[ $last =~ ^EGRESS\ LATENCY\ [0-9]+\ cycles,\ [1-9][0-9]*\ samples,\ limit\ [0-9]+,\ PASS$ ]]; then
    exit 0
fi
if ! [[ $last =~ ^EGRESS\ LATENCY\ .*,\ FAIL$ ]]; then
    echo "EGRESS LATENCY no result, simulation status $status, limit $limit, FAIL"
fi
exit 1
