#!/usr/bin/env bash
# ============================================================================
# tm2_ring_gap.sh
# Bad input for check_tm2_wide_space: core rings 2 um apart on TopMetal2
# ============================================================================
# Writes the TopMetal2 runs of the core rings along the south and north
# edges with a 2.0 um gap between them instead of the flow's 5.0 um (10 um
# rings, 4 um from the core of 3,757.92 x 1,379.70 um at (355.20, 355.32)),
# beside two near misses that the rule leaves alone: a line 40 um long 2 um
# from a wide one, and two 4 um lines 2.5 um apart over 100 um. The check
# must mark the two ring gaps alone, at the middle of each run. The layout's
# DEF is not used.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out="${2:?usage: tests/cases/layout/tm2_ring_gap.sh DEF OUT_DIR}"
mkdir -p "$out"
klayout="${KLAYOUT:-klayout}"

cat > "$out/bad.py" <<'PY'
import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gorse_pxb")
metal = layout.layer(134, 0)


def box(x0, y0, x1, y1):
    top.shapes(metal).insert(pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))


core_x, core_y, core_w, core_h = 355.20, 355.32, 3757.92, 1379.70
offset, width, gap = 4.0, 10.0, 2.0
inner = offset + width
outer = inner + gap + width
# South: inner ring (VSS) above the outer ring (VDD); north mirrored
box(core_x - inner, core_y - inner, core_x + core_w + inner, core_y - offset)
box(core_x - outer, core_y - outer, core_x + core_w + outer, core_y - inner - gap)
box(core_x - inner, core_y + core_h + offset, core_x + core_w + inner, core_y + core_h + inner)
box(core_x - outer, core_y + core_h + inner + gap, core_x + core_w + outer, core_y + core_h + outer)
# Near misses inside the core: a 40 um run beside a wide line, and a narrow pair
box(1000, 800, 1100, 810)
box(1000, 812, 1040, 814)
box(1000, 900, 1100, 904)
box(1000, 906.5, 1100, 910.5)
layout.write(os.environ["BAD_GDS"])
PY
BAD_GDS="$out/bad.gds" "$klayout" -zz -r "$out/bad.py" > "$out/bad.log" 2>&1 || { cat "$out/bad.log"; echo "BAD INPUT NOT WRITTEN"; exit 1; }
test -s "$out/bad.gds" || { echo "BAD INPUT NOT WRITTEN"; exit 1; }

if "$klayout" -b -r scripts/check_tm2_wide_space.drc -rd input="$out/bad.gds" -rd stop=1 > "$out/check_tm2_wide_space.log" 2>&1; then
    cat "$out/check_tm2_wide_space.log"
    echo "BAD INPUT NOT CAUGHT"
    exit 1
fi
cat "$out/check_tm2_wide_space.log"
grep -q "^FAIL  tm2_wide_space: 2 space(s) under the rule: 2.00 um at (2234.16, 340.32); 2.00 um at (2234.16, 1750.02);" \
    "$out/check_tm2_wide_space.log" || { echo "BAD INPUT NOT CAUGHT: other failure"; exit 1; }
echo "bad input caught"
