#!/usr/bin/env bash
# ============================================================================
# density_hot_strap.sh
# Bad input for current_density: twice the limit on one strap
# ============================================================================
# Writes current files in the IR run's format with one resistor on the first
# Metal5 stripe of VDD carrying twice the stripe's limit (2 mA/um of width),
# and a small current on one of VSS. current_density.py must fail on Metal5.
set -euo pipefail
cd "$(dirname "$0")/../../.."

def="${1:?usage: tests/cases/layout/density_hot_strap.sh DEF OUT_DIR}"
out="${2:?usage: tests/cases/layout/density_hot_strap.sh DEF OUT_DIR}"
lef="$FLOW_HOME/platforms/ihp-sg13g2/lef"
mkdir -p "$out"

# First Metal5 stripe of a net: one resistor from its start to its middle
stripe_row() {
    awk -v net="$1" -v milliamps_per_um="$2" '
        $1 == "UNITS" && $2 == "DISTANCE" { dbu = $4 }
        $1 == "SPECIALNETS" { inside = 1 }
        $1 == "END" && $2 == "SPECIALNETS" { inside = 0 }
        inside && $1 == "-" { current = $2 }
        inside && current == net {
            for (i = 1; i + 11 <= NF; i++) {
                if ($i == "Metal5" && $(i + 1) > 0 && $(i + 3) == "SHAPE" && $(i + 5) == "(" && $(i + 9) == "(" \
                    && $(i + 10) != "*" && $(i + 11) != "*") {
                    x0 = $(i + 6) / dbu; y0 = $(i + 7) / dbu
                    x1 = ($(i + 6) + $(i + 10)) / 2 / dbu; y1 = ($(i + 7) + $(i + 11)) / 2 / dbu
                    amperes = milliamps_per_um * $(i + 1) / dbu / 1000
                    printf "Metal5,%.4f,%.4f,Metal5,%.4f,%.4f,%.4e\n", x0, y0, x1, y1, amperes
                    exit
                }
            }
        }' "$def"
}

header="Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
{ echo "$header"; stripe_row VDD 4.0; } > "$out/VDD.current.csv"
{ echo "$header"; stripe_row VSS 0.01; } > "$out/VSS.current.csv"
cat "$out/VDD.current.csv" "$out/VSS.current.csv"

if python3 scripts/current_density.py --cell-lef "$lef/sg13g2_stdcell.lef" "$lef/sg13g2_io.lef" \
    "$lef/bondpad_70x70.lef" "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" -- \
    "$lef/sg13g2_tech.lef" "$def" "$out" > "$out/current_density.log"; then
    cat "$out/current_density.log"
    echo "BAD INPUT NOT CAUGHT"
    exit 1
fi
cat "$out/current_density.log"
grep -q "^FAIL  current_density: Metal5 reaches" "$out/current_density.log" || { echo "BAD INPUT NOT CAUGHT: other failure"; exit 1; }
echo "bad input caught"
