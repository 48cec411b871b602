#!/usr/bin/env python3
# ============================================================================
# check_top_layer.py
# Own stand-in for the routing top-layer item: no signal wire above Metal5
# ============================================================================
# Reads the regular NETS section of a DEF (not SPECIALNETS, which hold the
# grid) and fails if any wire, patch or via of a signal net lies on a layer
# outside the signal layers. A pad's bond-pad pin is part of the pad's own
# layout and is no wire of the net, so it is not counted here.
import re
import sys

SIGNAL_LAYERS = {f"Metal{i}" for i in range(1, 6)}
SIGNAL_CUTS = {"Cont"} | {f"Via{i}" for i in range(1, 5)}


def via_layers(tech_lef, def_text):
    """Layers of every via that the LEF or the DEF defines."""
    layers = {}
    text = open(tech_lef).read()
    for name, body in re.findall(r"^\s*(?i:VIA)\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
        layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if vias:
        for entry in vias.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            found = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", match.group(2)))
            found |= set(sum((m.split() for m in re.findall(r"\+\s*LAYERS\s+(\S+\s+\S+\s+\S+)", match.group(2))), []))
            layers[match.group(1)] = found
    return layers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_top_layer.py TECH_LEF DEF")
    tech_lef, def_file = sys.argv[1:]
    text = open(def_file).read()
    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        print(f"FAIL  top_layer: no NETS section in {def_file}")
        return 1
    vias = via_layers(tech_lef, text)
    allowed = SIGNAL_LAYERS | SIGNAL_CUTS
    problems, routed, count = [], 0, 0
    for entry in nets.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        count += 1
        name, body = match.groups()
        if "ROUTED" not in body:
            continue
        routed += 1
        tokens = body.split()
        for i, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(tokens):
                layer = tokens[i + 1]
                if layer not in SIGNAL_LAYERS:
                    problems.append(f"{name} has a wire on {layer}")
            elif token in vias and not vias[token] <= allowed:
                problems.append(f"{name} has the via {token} on {' '.join(sorted(vias[token] - allowed))}")
            elif re.match(r"^[A-Za-z]\w*$", token) and i > 0 and tokens[i - 1] == ")" and token not in vias \
                    and token not in ("NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE",
                                      "USE", "SOURCE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "PATTERN"):
                problems.append(f"{name} has the via {token}, which no LEF or DEF defines")
    if int(nets.group(1)) != count:
        problems.append(f"the NETS section declares {nets.group(1)} nets and holds {count}")
    if routed == 0:
        problems.append("no routed net")
    if problems:
        print(f"FAIL  top_layer: {len(problems)} problems: " + "; ".join(problems[:10])
              + (f" and {len(problems) - 10} more" if len(problems) > 10 else ""))
        return 1
    print(f"PASS  top_layer: {routed} routed signal nets of {count}, wired on Metal1 to Metal5 only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
