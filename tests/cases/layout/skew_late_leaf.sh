#!/usr/bin/env bash
# ============================================================================
# skew_late_leaf.sh
# Bad input for the skew stage: a core_clk leaf made a delay cell
# ============================================================================
# Runs the skew stage on the sized database with the leaf buffer of
# u_core.u_tlp_tx.header_word[15] swapped for a sg13g2_dlygate4sd3_1, so
# that its registers arrive well after the rest of core_clk at the slow
# corner. The stage neither resizes nor bypasses a delay cell, so it must
# stop on core_clk over its window instead of writing a database. The case reads the sized
# database of FLOW_BUILD (build/flow unless set) and writes nothing there.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out="${2:?usage: tests/cases/layout/skew_late_leaf.sh DEF OUT_DIR}"
build="$(realpath "${FLOW_BUILD:-build/flow}")"
threads="${LAYOUT_THREADS:-4}"
for file in "$build/size2.odb" "$build/size2.spef" "$build/lib"; do
    test -e "$file" || { echo "CASE NOT RUN: $file is missing"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/reports" "$out/logs"
ln -s "$build/lib" "$out/lib"

cat > "$out/late_leaf.tcl" <<'TCL'
set block [ord::get_db_block]
set register NULL
foreach inst [$block getInsts] {
    if {[plain_name [$inst getName]] eq {u_core.u_tlp_tx.header_word[15]$_DFF_PN0_}} {
        set register $inst
        break
    }
}
if {$register eq "NULL"} {
    error "case: no register u_core.u_tlp_tx.header_word[15]"
}
set leaf [[net_driver [[$register findITerm CLK] getNet]] getInst]
if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    error "case: [$leaf getName] is not a leaf buffer"
}

# The delay cell keeps the buffer's pin names and fits in its footprint, so
# the layout stays legal and routed.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set flag [$leaf isDoNotTouch]
$leaf setDoNotTouch 0
if {![$leaf swapMaster $delay_master]} {
    error "case: [$leaf getName] cannot take [$delay_master getName]"
}
$leaf setDoNotTouch $flag
puts "case: [$leaf getName] is now a [$delay_master getName]"
TCL

status=0
FLOW_BUILD="$out" FLOW_INPUT="$build/size2.odb" FLOW_OUTPUT="$out/skew.odb" FLOW_CASE="$out/late_leaf.tcl" \
    openroad -exit -no_init -threads "$threads" flow/skew.tcl > "$out/logs/skew.log" 2>&1 || status=$?
grep -E '^skew: .*(before|after|window)' "$out/logs/skew.log" || true
grep -q '^case: .* is now a sg13g2_dlygate4sd3_1' "$out/logs/skew.log" || { echo "BAD INPUT NOT WRITTEN"; exit 1; }
if [ "$status" -eq 0 ] || [ -e "$out/skew.odb" ]; then
    echo "BAD INPUT NOT CAUGHT: the stage wrote $out/skew.odb"
    exit 1
fi
stop=$(grep -m1 "^Error: .*skew: core_clk [0-9.]* ns.* over the stage's 0.40* ns window" "$out/logs/skew.log") \
    || { tail -5 "$out/logs/skew.log"; echo "BAD INPUT NOT CAUGHT: other failure"; exit 1; }
echo "FAIL  skew: ${stop#Error: }"
