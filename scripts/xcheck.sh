#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Icarus four-state reset check of a netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:?usage: scripts/xcheck.sh NETLIST}"
out="${XCHECK_OUT:-build/xcheck}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
test -f "$netlist" || { echo "XCHECK FAIL netlist $netlist not found"; exit 1; }
mkdir -p "$out"

# A run-time copy of the kit's cell models with 50 ps on every storage
# output: with zero delay a register behind more clock buffers than its
# neighbour would take the neighbour's new value.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.05 (int_fwire_IQN, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
grep -q "buf #0.05 (Q, int_fwire_IQ)" "$out/sg13g2_stdcell.v" || { echo "cell model copy failed"; exit 1; }

# Specify blocks are left out: the kit's use edge paths that Icarus refuses,
# and the check is about values, not delays.
# Bond pads are layout cells with no model: an empty module stands in.
stubs="$out/layout_cells.v"
: > "$stubs"
for cell in $(grep -o "^ *bondpad_[A-Za-z0-9_]* " "$netlist" | sort -u); do
    printf 'module %s (input pad);\nendmodule\n' "$cell" >> "$stubs"
done

iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$stubs" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "XCHECK FAIL compile"; exit 1; }

vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
