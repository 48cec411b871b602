#!/usr/bin/env bash
# ============================================================================
# split_net.sh
# Bad input for flow/split_nets.py: a net whose resistors leave a pin apart
# ============================================================================
# Writes two small SPEF files of one three-pin net: in the first the
# resistors join the driver to both loads, in the second one load hangs on
# a resistor of its own, as the tie net of run r22 did. The script must pass
# the first and name the net in the second.
set -euo pipefail
cd "$(dirname "$0")/../../.."
out="${1:?usage: tests/cases/flow/split_net.sh OUT_DIR}"
mkdir -p "$out"

spef() {
    cat <<SPEF
*SPEF "IEEE 1481-1998"
*DESIGN "case"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 tie_net
*2 u_tie
*3 u_a
*4 u_b

*D_NET *1 0.002
*CONN
*I *2:L_LO O *D sg13g2_tielo
*I *3:D I *D sg13g2_sdfrbpq_1
*I *4:D I *D sg13g2_sdfrbpq_1
*CAP
1 *1:1 0.001
2 *1:2 0.001
*RES
1 *2:L_LO *1:1 10
2 *1:1 *3:D 10
$1
*END
SPEF
}

spef "3 *1:1 *4:D 10" > "$out/joined.spef"
spef "3 *1:2 *4:D 10" > "$out/split.spef"

python3 flow/split_nets.py "$out/joined.spef" > "$out/joined.out" \
    || { cat "$out/joined.out"; echo "GOOD INPUT REJECTED"; exit 1; }
if python3 flow/split_nets.py "$out/split.spef" > "$out/split.out"; then
    echo "BAD INPUT NOT CAUGHT"
    exit 1
fi
grep -qx tie_net "$out/split.out" || { cat "$out/split.out"; echo "BAD INPUT NOT NAMED"; exit 1; }
echo "split_net: split net named, joined net passed"
