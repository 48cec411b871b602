#!/usr/bin/env python3
# ============================================================================
# split_nets.py
# Nets whose extracted resistor network does not join all of their pins
# ============================================================================
# Usage: split_nets.py FILE.spef
# Prints one net name a line and exits 1 when any net's *RES section leaves
# a pin of its *CONN section apart from the others; exits 0 with no output
# when every net is joined. Run r22's first detailed route left the tie net
# of a spare group in two parts that the extraction could not join (the
# router wrote the two parts of the wire without a junction between them).
import sys


def main(path):
    names = {}
    split = []
    net = None
    pins = []
    parent = {}
    section = None

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def close():
        if net is None or len(pins) < 2:
            return
        roots = {find(pin) for pin in pins}
        if len(roots) > 1:
            split.append(names.get(net, net))

    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                close()
                net, pins, parent, section = fields[1], [], {}, "net"
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                close()
                net, section = None, None
            elif section == "conn" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "res" and len(fields) >= 4:
                parent[find(fields[1])] = find(fields[2])
    if net is not None:
        raise SystemExit(f"{path}: the last net has no *END")
    for name in split:
        print(name)
    return 1 if split else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: split_nets.py FILE.spef")
    sys.exit(main(sys.argv[1]))
