#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain of a netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:?usage: scripts/scan_shift.sh NETLIST CHAINS}"
chains="${2:?usage: scripts/scan_shift.sh NETLIST CHAINS}"
out="${SCAN_OUT:-build/scan_shift}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
test -f "$netlist" || { echo "SCAN FAIL netlist $netlist not found"; exit 1; }
test -f "$chains"  || { echo "SCAN FAIL chain list $chains not found"; exit 1; }
mkdir -p "$out"

# A run-time copy of the kit's cell models with 50 ps on every storage
# output: with zero delay a register behind more clock buffers than its
# neighbour would take the neighbour's new value.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.05 (int_fwire_IQN, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
grep -q "buf #0.05 (Q, int_fwire_IQ)" "$out/sg13g2_stdcell.v" || { echo "cell model copy failed"; exit 1; }

# Chain lengths from the stitching script's list: "chain N clock length ..."
lengths=$(awk '$1 == "chain" { printf "+length%s=%s ", $2, $4; chain = $2; first = 1; next }
               first && $2 == "fall" { printf "+falling%s=1 ", chain }
               { first = 0 }' "$chains")
test "$(echo "$lengths" | tr ' ' '\n' | grep -c '^+length')" -eq 8 || { echo "SCAN FAIL expected 8 chains in $chains"; exit 1; }

# Bond pads are layout cells with no model: an empty module stands in.
stubs="$out/layout_cells.v"
: > "$stubs"
for cell in $(grep -o "^ *bondpad_[A-Za-z0-9_]* " "$netlist" | sort -u); do
    printf 'module %s (input pad);\nendmodule\n' "$cell" >> "$stubs"
done

iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tests/scan/scan_shift_tb.sv "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$stubs" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "SCAN FAIL compile"; exit 1; }

# shellcheck disable=SC2086
vvp -n "$out/scan_shift.vvp" $lengths | tee "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
