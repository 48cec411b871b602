#!/usr/bin/env bash
# ============================================================================
# stuck_bit_hsc2.sh
# Bad input for bist_sim: one bank with a stuck bit
# ============================================================================
# Writes a copy of the given netlist in which bank hsc2 uses a copy of the
# kit's SRAM model whose array holds data bit 17 at 1, then runs the BIST
# simulation on it; it must fail and name hsc2 alone.
set -euo pipefail
cd "$(dirname "$0")/../../.."

netlist="${1:?usage: tests/cases/bist/stuck_bit_hsc2.sh NETLIST}"
out=build/bistsim/bad
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
bad="$out/netlist.v"
mkdir -p "$out"

# Bank hsc2 on the faulty macro
sed 's/^\(\s*\)RM_IHPSG13_1P_512x64_c2_bm_bist \(\\u_core\.u_buf_mgr\.u_bank_hsc2\.u_sram \)/\1RM_IHPSG13_1P_512x64_c2_bm_bist_stuck \2/' \
    "$netlist" > "$bad"
test "$(grep -c "RM_IHPSG13_1P_512x64_c2_bm_bist_stuck " "$bad")" -eq 1

# Faulty macro: the kit's wrapper and core, renamed, bit 17 stuck at 1
sed -e 's/\bRM_IHPSG13_1P_512x64_c2_bm_bist\b/RM_IHPSG13_1P_512x64_c2_bm_bist_stuck/' \
    -e 's/\bSRAM_1P_behavioral_bm_bist\b/SRAM_1P_behavioral_bm_bist_stuck/' \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" >> "$bad"
sed -e 's/\bSRAM_1P_behavioral_bm_bist\b/SRAM_1P_behavioral_bm_bist_stuck/' \
    -e 's/memory\[ADDR_MUX\] <= (memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX);/& memory[ADDR_MUX][17] <= 1'"'"'b1;/' \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$bad"
grep -q "memory\[ADDR_MUX\]\[17\] <= 1'b1;" "$bad"

if BIST_OUT="$out/run" scripts/bist_sim.sh "$bad" | tee "$out/result.log"; then
    echo "BAD INPUT NOT CAUGHT"
    exit 1
fi
if ! tail -1 "$out/result.log" | grep -q "^BIST FAIL failing banks: hsc2 "; then
    echo "BAD INPUT NOT CAUGHT: expected a BIST failure of bank hsc2 alone"
    exit 1
fi
echo "bad input caught"
