#!/usr/bin/env bash
# ============================================================================
# bist_sim.sh
# Memory BIST run of the testbench on a netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
out="${BIST_OUT:-build/bistsim/run}"
# The time-out only stops a hung run. r27's netlist ran in 590 s and r29's in
# 679 s on an idle machine, and r29's ran past 900 s twice beside a sign-off
# run, so the bound leaves three times the idle figure.
seconds="${BIST_SECONDS:-2400}"
kit="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"

fail() {
    echo "BIST FAIL $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
test -n "$netlist" || fail "usage: scripts/bist_sim.sh NETLIST"
test -f "$netlist" || fail "netlist $netlist not found"
grep -q "^ *module gorse_pxb\b" "$netlist" || fail "netlist $netlist holds no module gorse_pxb"
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

udp="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
pads="$kit/sg13g2_io/verilog/sg13g2_io.v"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
sram_core="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for model in "$udp" "$cells" "$pads" "$sram" "$sram_core"; do
    test -f "$model" || fail "model $model not found"
done

bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') ||
    fail "bench files not read from design.json"
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for file in $bench; do
    test -f "$file" || fail "bench file $file not found"
done

mkdir -p "$out"
rm -rf "$out/obj" "$out/compile.log" "$out/run.log"

# ----------------------------------------------------------------------------
# Run-time copies of the kit's models
# ----------------------------------------------------------------------------
# The bench is written for Verilator, which neither delays nor drives the
# delayed_* nets of $setuphold and $recrem, so the copy drops the specify
# blocks and wires each cell to its own pins. Every storage output gets 50 ps:
# with zero delay a register behind more clock buffers than its neighbour
# would take the neighbour's new value.
sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' \
    -e 's/\bdelayed_//g' \
    -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.05 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.05 (int_fwire_IQN, int_fwire_IQ);/' \
    "$cells" > "$out/sg13g2_stdcell.v"
grep -q "buf #0.05 (Q, int_fwire_IQ)" "$out/sg13g2_stdcell.v" || fail "cell model copy"
! grep -q "specify\|delayed_" "$out/sg13g2_stdcell.v" || fail "cell model copy kept timing checks"

# Pad pins are inout in the kit's models; Verilator cannot drive a top-level
# input through them, so input and output pads get the Liberty direction.
awk '/^module / { cell = $2 }
     /^[ \t]*inout pad;/ && cell == "sg13g2_IOPadIn"  { sub(/inout/, "input") }
     /^[ \t]*inout pad;/ && cell ~ /^sg13g2_IOPadOut/ { sub(/inout/, "output") }
     { print }' "$pads" > "$out/sg13g2_io.v"
test "$(grep -cE "^\s*(input|output) pad;" "$out/sg13g2_io.v")" -eq 4 || fail "pad model copy"

# Bond pads of the ring are layout only. The stub's pin is an input, so it
# drives no pad net.
stubs="$out/layout_cells.v"
: > "$stubs"
for cell in $(grep -o "^ *bondpad_[A-Za-z0-9_]* " "$netlist" | sort -u); do
    printf 'module %s (input pad);\nendmodule\n' "$cell" >> "$stubs"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
start=$(date +%s)
# shellcheck disable=SC2086
verilator --cc --exe --main --timing --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$bench_top" -Mdir "$out/obj" -o sim \
    $bench "$netlist" "$stubs" \
    "$udp" "$out/sg13g2_stdcell.v" "$out/sg13g2_io.v" "$sram" "$sram_core" \
    > "$out/compile.log" 2>&1 || { grep "%Error" "$out/compile.log" | head -20; fail "compile"; }

# The bench's initial process becomes one coroutine of over 100,000 lines,
# which takes gcc a quarter of an hour to optimize. Its files are built at
# -O0 first and then kept (make -o), and the netlist's evaluation is built at
# -O1. The precompiled header is dropped in between because it must match
# the optimization level of the files that include it.
initial=$(grep -l "___eval_initial__TOP" "$out"/obj/*.cpp | xargs -n1 basename | sed 's/\.cpp$/.o/')
test -n "$initial" || fail "compile: no initial process in the generated model"
keep=$(printf -- "-o %s " $initial)
make -C "$out/obj" -f "V$bench_top.mk" -j 4 OPT_FAST=-O0 $initial >> "$out/compile.log" 2>&1 &&
    rm -f "$out"/obj/*.gch &&
    make -C "$out/obj" -f "V$bench_top.mk" -j 4 $keep OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 sim \
        >> "$out/compile.log" 2>&1 ||
    { grep -m20 "error" "$out/compile.log"; fail "compile"; }
built=$(date +%s)
echo "bist_sim: built in $((built - start)) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
timeout "$seconds" "$out/obj/sim" +test=bist +period_ns="$period" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "bist_sim: ran in $(($(date +%s) - built)) s"
test "$status" -ne 124 || fail "time-out after $seconds s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep -q "test bist," "$out/run.log" || fail "the bench did not start its bist run"

# BRIDGE_STATUS at the end of BIST: [3] done, [4] pass, [27:16] fail mask
result=$(grep -m1 -o "bist: finished after .* us, BRIDGE_STATUS [0-9a-fA-F]*" "$out/run.log") ||
    fail "no BIST result in the bench output"
word=$((16#${result##* }))
mask=$(((word >> 16) & 0xFFF))
banks=(drc0 drc1 drc2 drc3 hsc0 hsc1 hsc2 hsc3 pwd0 pwd1 pwu0 pwu1)
failing=""
for i in "${!banks[@]}"; do
    if (((mask >> i) & 1)); then
        failing="$failing ${banks[$i]}"
    fi
done
test -z "$failing" || fail "failing banks:$failing (BRIDGE_STATUS ${result##* })"
(((word >> 3) & 1)) || fail "BIST done not set (BRIDGE_STATUS ${result##* })"
(((word >> 4) & 1)) || fail "BIST pass not set (BRIDGE_STATUS ${result##* })"

# The rest of the run: traffic before and after BIST, and the core reset
! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/run.log" ||
    fail "bench: $(grep -m1 "BENCH FAIL\|%Error\|Assertion failed" "$out/run.log")"
test "$status" -eq 0 || fail "simulator exit status $status"
test "$(grep "^BENCH " "$out/run.log" | tail -1)" = "BENCH PASS" || fail "no BENCH PASS line"

echo "BIST PASS ${result#bist: }"
