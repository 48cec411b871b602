#!/usr/bin/env bash
# ============================================================================
# top_layer_wire.sh
# Bad input for check_top_layer: one signal wire on TopMetal2
# ============================================================================
# Copies the DEF with a TopMetal2 segment added to the first routed signal
# net. check_top_layer.py must fail on it.
set -euo pipefail
cd "$(dirname "$0")/../../.."

def="${1:?usage: tests/cases/layout/top_layer_wire.sh DEF OUT_DIR}"
out="${2:?usage: tests/cases/layout/top_layer_wire.sh DEF OUT_DIR}"
mkdir -p "$out"

awk '$1 == "NETS" { inside = 1 }
     $1 == "END" && $2 == "NETS" { inside = 0 }
     inside && !done && $1 == "+" && $2 == "ROUTED" {
         print; print "      NEW TopMetal2 ( 100000 100000 ) ( 200000 100000 )"; done = 1; next }
     { print }' "$def" > "$out/bad.def"
grep -q 'NEW TopMetal2 ( 100000 100000 )' "$out/bad.def" || { echo "BAD INPUT NOT WRITTEN"; exit 1; }

if python3 scripts/check_top_layer.py "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" "$out/bad.def" \
    > "$out/check_top_layer.log"; then
    cat "$out/check_top_layer.log"
    echo "BAD INPUT NOT CAUGHT"
    exit 1
fi
cat "$out/check_top_layer.log"
grep -q "^FAIL  top_layer: 1 problems: .* has a wire on TopMetal2$" "$out/check_top_layer.log" \
    || { echo "BAD INPUT NOT CAUGHT: other failure"; exit 1; }
echo "bad input caught"
