#!/usr/bin/env bash
# ============================================================================
# scan_late_flop.sh
# Bad input for scan_sdf: one chain register late, with a long setup
# ============================================================================
# Copies the slow SDF with the clock-to-output delay of the register in the
# middle of chain 3 raised to 39.8 ns, just short of the 40 ns shift cycle,
# and its own scan-data setup limits raised to the whole cycle, so that every
# scan-data change that it takes is flagged; the simulation must fail on
# flush bits and timing checks. The late output alone flagged nothing on
# r27's and r30's views, and only the flush bits differed. Every reset is
# released in shift, so the case also shows that a register's scan-data check
# still fires under the reset condition of the simulation's cell models.
set -euo pipefail
cd "$(dirname "$0")/../../.."

views="${1:?usage: tests/cases/handoff/scan_late_flop.sh HANDOFF_OUT CHAINS}"
chains="${2:?usage: tests/cases/handoff/scan_late_flop.sh HANDOFF_OUT CHAINS}"
out="${HANDOFF_SIM:-build/handoff_sim/cases}/scan_late_flop"
mkdir -p "$out"

# The middle register of chain 3, as the SDF escapes its name
register=$(awk '$1 == "chain" { chain = $2; length_of[chain] = $4; next }
                chain == 3 && $1 == int(length_of[3] / 2) { print $3; exit }' "$chains")
test -n "$register"
escaped=$(printf '%s' "$register" | sed 's/[.$[]/\\&/g; s/\]/\\]/g')
awk -v instance="(INSTANCE $escaped)" '
    /^ *\(CELL/ { found = 0 }
    index($0, instance) { found = 1 }
    found && !late && /IOPATH CLK Q/ { sub(/IOPATH CLK Q .*/, "IOPATH CLK Q (39.800::39.800) (39.800::39.800))"); late++ }
    found && /\(SETUP \((pos|neg)edge SCD\) \(posedge CLK\)/ { sub(/\([-0-9.]*::[-0-9.]*\)\)$/, "(40.000::40.000))"); setup++ }
    { print }
    END { if (late != 1 || setup != 2) exit 1 }' "$views/sdf/gorse_pxb_slow_1p08V_125C.sdf" > "$out/late.sdf"

if SCAN_SDF_OUT="$out" scripts/scan_sdf.sh slow_1p08V_125C "$views/netlist/gorse_pxb.v" "$chains" "$out/late.sdf" \
    | tee "$out/result.log"; then
    echo "BAD INPUT NOT CAUGHT: scan_sdf passed with $register 39.8 ns late and a 40 ns setup"
    exit 1
fi
if ! tail -1 "$out/result.log" | grep -q "^SCAN SDF FAIL .*flush bits differ.*timing-check messages"; then
    echo "BAD INPUT NOT CAUGHT: scan_sdf failed, but not on flush bits and timing checks"
    exit 1
fi
echo "bad input caught: $register 39.8 ns late, 40 ns scan-data setup"
