#!/usr/bin/env bash
# ============================================================================
# prove_bist_fail.sh
# Proof that a variant of the BIST collar changes no output of the collar and
# its engine (tests/formal/bist_fail.sby)
# ============================================================================
# Usage: scripts/prove_bist_fail.sh VARIANT OUTDIR
#   VARIANT  none, no_reset or no_clear (tests/formal/bank_variant.py)
# Prints PROOF PASS when SymbiYosys proves the claim, and PROOF FAIL with the
# engine's status otherwise: a counterexample, an induction that fails, a
# time-out or an error.
set -uo pipefail

variant=${1:?variant}
out=${2:?output folder}
root=$(cd "$(dirname "$0")/.." && pwd)

for tool in sby yosys yosys-smtbmc yices-smt2 python3; do
    command -v "$tool" >/dev/null || { echo "PROOF FAIL bist_fail $variant: missing tool $tool"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
python3 "$root/tests/formal/bank_variant.py" "$variant" "$root/rtl/sram_bank.sv" "$out/sram_bank_variant.sv" ||
    { echo "PROOF FAIL bist_fail $variant: variant not written"; exit 1; }
sed -e "s|@ROOT@|$root|g" -e "s|@VARIANT@|$out/sram_bank_variant.sv|" \
    "$root/tests/formal/bist_fail.sby" > "$out/bist_fail.sby"

(cd "$out" && timeout 600 sby -f bist_fail.sby > sby.log 2>&1)
status=$?
summary=$(grep -E 'summary: (successful proof|failed assertion|engine_0 .* returned)|DONE' "$out/sby.log" | sed 's/^SBY  *[0-9:]* \[bist_fail\] //' | tr '\n' ';')
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS' "$out/sby.log" && grep -q 'successful proof by k-induction' "$out/sby.log"; then
    echo "PROOF PASS bist_fail $variant: $summary"
    exit 0
fi
echo "PROOF FAIL bist_fail $variant (sby exit $status, log $out/sby.log): $summary"
exit 1
