#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output is unknown after reset
set -eu -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}/four_state
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

iverilog -g2012 -DFUNCTIONAL -o "$build/sim" -s four_state_tb \
    rtl/common/*.v rtl/pair/*.v rtl/top/*.v \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" tb/four_state_tb.v 2> "$build/compile.log"
vvp -n "$build/sim" | tee "$build/sim.log"
grep -q "^FOUR-STATE PASS" "$build/sim.log"
