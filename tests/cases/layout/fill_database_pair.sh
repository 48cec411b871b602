#!/usr/bin/env bash
# ============================================================================
# fill_database_pair.sh
# Bad input for the GDS stage's fill spacing check: two database fill shapes
# ============================================================================
# Writes a 200 um square layout with a seal ring and, in the database's fill
# cell, two Metal2 fill shapes 0.3 um apart, closer than the kit's fill
# spacing. The fill script takes out its own cells that break the spacing but
# not the database's, so it must stop on them. The layout's DEF is not used.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out="${2:?usage: tests/cases/layout/fill_database_pair.sh DEF OUT_DIR}"
mkdir -p "$out"
klayout="${KLAYOUT:-klayout}"

cat > "$out/bad.py" <<'PY'
import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gorse_pxb")
seal = layout.create_cell("sealring")
ring = pya.Region(pya.Box(0, 0, 200000, 200000)) - pya.Region(pya.Box(10000, 10000, 190000, 190000))
seal.shapes(layout.layer(39, 0)).insert(ring)
top.insert(pya.CellInstArray(seal.cell_index(), pya.Trans()))
fill = layout.create_cell("gorse_pxb_DEF_FILL")
fill.shapes(layout.layer(10, 22)).insert(pya.Box(100000, 100000, 102000, 105000))
fill.shapes(layout.layer(10, 22)).insert(pya.Box(102300, 100000, 104300, 105000))
top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))
layout.write(os.environ["BAD_GDS"])
PY
BAD_GDS="$out/bad.gds" "$klayout" -zz -r "$out/bad.py" > "$out/bad.log" 2>&1 || { cat "$out/bad.log"; echo "BAD INPUT NOT WRITTEN"; exit 1; }
test -s "$out/bad.gds" || { echo "BAD INPUT NOT WRITTEN"; exit 1; }

if GDS_INPUT="$out/bad.gds" GDS_OUTPUT="$out/filled.gds" "$klayout" -zz -r flow/fill.py > "$out/fill.log" 2>&1; then
    cat "$out/fill.log"
    echo "BAD INPUT NOT CAUGHT"
    exit 1
fi
cat "$out/fill.log"
grep -q "^Error: 1 Metal2 fill pairs closer than 0.6 um after removal$" "$out/fill.log" \
    || { echo "BAD INPUT NOT CAUGHT: other failure"; exit 1; }
echo "FAIL  fill: the database's Metal2 fill pair 0.3 um apart stops the GDS stage"
