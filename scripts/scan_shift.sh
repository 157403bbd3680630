#!/usr/bin/env bash
# Gate-level scan shift through every chain of the partition
set -eu -o pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-6_final.odb}
build=${BUILD:-build}
out=$build/client_pair/scan_shift
mkdir -p "$out"

# Netlist of the database
cat > "$out/write_netlist.tcl" <<TCL
source flow/load.tcl
read_views
read_db [file join \$build_dir $database]
write_verilog $out/netlist.v
TCL
LEVEL=client_pair BUILD=$build openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log"

# Cell models: the kit's, less the scan flop that tests/models gives a clock-to-output delay
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
awk '/^module sg13g2_sdfrbpq_1 /{skip=1} !skip{print} /^endmodule/{skip=0}' "$cells/sg13g2_stdcell.v" > "$out/cells.v"

# Chain lengths as the stitching wrote them
lengths=$(awk '!/^#/ {count[$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' "$build/client_pair/scan_chains.txt")

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s scan_shift_pair_tb \
    "$out/netlist.v" "$cells/sg13g2_udp.v" "$out/cells.v" tests/models/sg13g2_sdfrbpq_1.v \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/scan_shift_pair_tb.v 2> "$out/compile.log"
vvp -n "$out/sim" $lengths | tee "$out/sim.log"
grep -q "^SCAN SHIFT PASS" "$out/sim.log"
