#!/usr/bin/env bash
# ============================================================================
# prove_bist_status.sh
# Proof that BRIDGE_STATUS never shows a BIST result the engine never held
# ============================================================================
# Usage: scripts/prove_bist_status.sh VARIANT OUTDIR
#   VARIANT  none or two_edges (tests/formal/config_variant.py)
# Prints PROOF PASS when SymbiYosys proves the claim of
# tests/formal/bist_status.sby, and PROOF FAIL with the engine's status
# otherwise: a counterexample, a time-out or an error.
set -uo pipefail

variant=${1:?variant}
out=${2:?output folder}
root=$(cd "$(dirname "$0")/.." && pwd)

for tool in sby yosys yosys-abc python3; do
    command -v "$tool" >/dev/null || { echo "PROOF FAIL bist_status $variant: missing tool $tool"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
python3 "$root/tests/formal/config_variant.py" "$variant" "$root/rtl/pcix_config.sv" "$out/pcix_config_variant.sv" ||
    { echo "PROOF FAIL bist_status $variant: variant not written"; exit 1; }
sed -e "s|@ROOT@|$root|g" -e "s|@VARIANT@|$out/pcix_config_variant.sv|" \
    "$root/tests/formal/bist_status.sby" > "$out/bist_status.sby"

(cd "$out" && timeout 900 sby -f bist_status.sby > sby.log 2>&1)
status=$?
summary=$(grep -E 'summary: (successful proof|failed assertion|engine_0 .* returned|counterexample)|DONE' "$out/sby.log" | sed 's/^SBY  *[0-9:]* \[bist_status\] //' | tr '\n' ';')
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS' "$out/sby.log"; then
    echo "PROOF PASS bist_status $variant: $summary"
    exit 0
fi
echo "PROOF FAIL bist_status $variant (sby exit $status, log $out/sby.log): $summary"
exit 1
