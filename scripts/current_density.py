#!/usr/bin/env python3
# ============================================================================
# current_density.py
# Supply current density against the technology LEF limits
# ============================================================================
"""Each row of IR_DIR/NET.current.csv is one resistor of the solved grid: its
two nodes (layer, x, y in um) and its current in amperes. The files give no
widths, so each wire resistor takes the width of the supply shape under both
of its nodes, and each via resistor the cut count of the nearest via, from a
DEF of the same layout. The kit states DCCURRENTDENSITY in mA per um of
width on routing layers and in mA per cut on cut layers. Resistors inside
the pins of cells, banks and pads are the libraries' own metal: they are
counted, not judged.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

LIMIT_SHARE = 0.70
BUCKET_UM   = 20.0
TOLERANCE   = 0.01
VIA_REACH   = 5.0

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF: layer order, limits and fixed vias
# ----------------------------------------------------------------------------
def read_tech_lef(path):
    layers, kinds, limits, vias = [], {}, {}, {}
    layer = via = via_layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0].upper()
            if key == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif key == "LAYER" and via is not None:
                via_layer = words[1].rstrip(";")
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {}
            elif key == "TYPE" and layer:
                kinds[layer] = words[1].rstrip(";")
                if kinds[layer] in ("ROUTING", "CUT"):
                    layers.append(layer)
            elif key == "DCCURRENTDENSITY" and layer:
                if len(words) < 3 or words[1].upper() != "AVERAGE":
                    raise Failure(f"{path}: DCCURRENTDENSITY of {layer} is not a plain average: {line.strip()}")
                limits[layer] = float(words[2].rstrip(";"))
            elif key == "RECT" and via is not None:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                vias[via].setdefault(via_layer, []).append((x0, y0, x1, y1))
            elif key == "END" and len(words) == 2:
                if words[1] == layer:
                    layer = None
                if words[1] == via:
                    via = via_layer = None
    return layers, kinds, limits, vias


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ----------------------------------------------------------------------------
# DEF: supply wires, vias and pins
# ----------------------------------------------------------------------------
def sections(path, names):
    """Lines of the named DEF sections, joined into statements ending in ';'."""
    found = {name: [] for name in names}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names:
                    current = words[0]
                elif words[0] == "UNITS":
                    found["UNITS"] = int(words[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                found[current].append(statement)
                statement = []
    return found


def generated_via(words):
    """Metal rectangles (dbu, about the origin) and cut count of a DEF via made by a via rule."""
    fields = {}
    for index, word in enumerate(words):
        if word == "+":
            fields[words[index + 1]] = words[index + 2:index + 8]
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][:2])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"][:2])
    bottom, cut, top = fields["LAYERS"][:3]
    enclosure = [int(value) for value in fields["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in fields["ROWCOL"][:2]) if "ROWCOL" in fields else (1, 1)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return {
        bottom: [(-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])],
        top:    [(-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])],
        cut:    [(-half_x + column * (cut_x + space_x), -half_y + row * (cut_y + space_y),
                  -half_x + column * (cut_x + space_x) + cut_x, -half_y + row * (cut_y + space_y) + cut_y)
                 for row in range(rows) for column in range(columns)],
    }


def read_def(path, nets, fixed_vias, cut_layers, sizes):
    found = sections(path, ["VIAS", "COMPONENTS", "SPECIALNETS", "PINS"])
    dbu = found.get("UNITS", 1000)
    vias = {name: {layer: [tuple(value * dbu for value in box) for box in boxes] for layer, boxes in shapes.items()}
            for name, shapes in fixed_vias.items()}
    for words in found["VIAS"]:
        if "VIARULE" in words:
            vias[words[1]] = generated_via(words)
        else:
            shapes = {}
            for index, word in enumerate(words):
                if word == "RECT":
                    numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                    shapes.setdefault(words[index + 1], []).append(tuple(numbers[:4]))
            vias[words[1]] = shapes

    # Shapes of each net: (layer, x0, y0, x1, y1) in um, and vias as (cut layer, box, cuts)
    wires = defaultdict(list)
    cuts = defaultdict(list)
    for words in found["SPECIALNETS"]:
        net = words[1]
        if net not in nets:
            continue
        text = " ".join(words)
        for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            tokens = part.split()
            layer, width = tokens[0], int(tokens[1])
            raw = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", part)
            points, last = [], None
            for x, y in raw:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            after = part.rsplit(")", 1)[-1].split()
            via_name = after[0] if after and after[0] in vias else None
            if via_name:
                x, y = points[-1]
                for via_layer, boxes in vias[via_name].items():
                    placed = [(x + b[0], y + b[1], x + b[2], y + b[3]) for b in boxes]
                    if via_layer in cut_layers:
                        box = (min(b[0] for b in placed), min(b[1] for b in placed),
                               max(b[2] for b in placed), max(b[3] for b in placed))
                        cuts[net].append((via_layer, tuple(v / dbu for v in box), len(placed)))
                    else:
                        wires[net].extend((via_layer, *(v / dbu for v in b)) for b in placed)
                points = points[:-1]
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                wires[net].append((layer, *(v / dbu for v in box)))

    # Block pins of the supply nets, which the IR run turns into wires
    for words in found["PINS"]:
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = words[words.index("NET") + 1]
        text = " ".join(words)
        for port in text.split("+ PORT")[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            box = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not (layer and place and box):
                continue
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in box.groups())
            if place.group(3) not in ("N", "S", "FN", "FS"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            wires[net].append((layer.group(1), (x + min(x0, x1)) / dbu, (y + min(y0, y1)) / dbu,
                               (x + max(x0, x1)) / dbu, (y + max(y0, y1)) / dbu))

    # Instance outlines, in um
    outlines = []
    for words in found["COMPONENTS"]:
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                if words[2] not in sizes:
                    raise Failure(f"{path}: no LEF size for {words[2]} of {words[1]}")
                width, height = sizes[words[2]]
                if words[index + 5] not in ("N", "S", "FN", "FS"):
                    width, height = height, width
                x, y = int(words[index + 2]) / dbu, int(words[index + 3]) / dbu
                outlines.append((x, y, x + width, y + height))
    return wires, cuts, outlines


# ----------------------------------------------------------------------------
# Spatial look-up
# ----------------------------------------------------------------------------
class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(math.floor(x0 / BUCKET_UM)), int(math.floor(x1 / BUCKET_UM)) + 1):
            for j in range(int(math.floor(y0 / BUCKET_UM)), int(math.floor(y1 / BUCKET_UM)) + 1):
                self.buckets[key, i, j].append((box, item))

    def at(self, key, x, y):
        i, j = int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))
        return [item for box, item in self.buckets.get((key, i, j), ())
                if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]

    def nearest(self, key, x, y, reach):
        i, j = int(math.floor(x / BUCKET_UM)), int(math.floor(y / BUCKET_UM))
        best = None
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for box, item in self.buckets.get((key, i + di, j + dj), ()):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, item)
        return best


# ----------------------------------------------------------------------------
# Current files
# ----------------------------------------------------------------------------
def read_currents(path, known):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    rows = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Failure(f"{path}: empty file")
        if [name.strip() for name in header] != CSV_HEADER:
            raise Failure(f"{path}: unexpected header {','.join(header)}")
        for row in reader:
            try:
                if len(row) != 7 or row[0] not in known or row[3] not in known:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except ValueError:
                raise Failure(f"{path}:{reader.line_num}: unparsed line: {','.join(row)}")
    if not rows:
        raise Failure(f"{path}: no resistor rows")
    return rows


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF limits")
    parser.add_argument("tech_lef")
    parser.add_argument("def_file")
    parser.add_argument("ir_dir")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--cell-lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        layers, kinds, limits, fixed_vias = read_tech_lef(arguments.tech_lef)
        cut_layers = {layer for layer in layers if kinds[layer] == "CUT"}
        routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
        cut_between = {}
        for lower, upper in zip(routing, routing[1:]):
            between = layers[layers.index(lower) + 1:layers.index(upper)]
            if len(between) != 1:
                raise Failure(f"{arguments.tech_lef}: no single cut layer between {lower} and {upper}")
            cut_between[lower, upper] = cut_between[upper, lower] = between[0]
        missing = [layer for layer in routing + sorted(cut_layers) if layer not in limits and layer != "Cont"]
        if missing:
            raise Failure(f"{arguments.tech_lef}: no DCCURRENTDENSITY for {', '.join(missing)}")

        sizes = read_cell_sizes(arguments.cell_lef)
        wires, cuts, outlines = read_def(arguments.def_file, set(arguments.nets), fixed_vias, cut_layers, sizes)
        cells = Index()
        for box in outlines:
            cells.add("cell", box, True)
        worst = {}
        unmatched = defaultdict(int)
        in_pins = defaultdict(int)
        checked = 0
        for net in arguments.nets:
            if not wires[net]:
                raise Failure(f"{arguments.def_file}: no supply shapes of {net}")
            index = Index()
            for layer, *box in wires[net]:
                index.add(layer, box, min(box[2] - box[0], box[3] - box[1]))
            for layer, box, count in cuts[net]:
                index.add(layer, box, count)

            for layer0, x0, y0, layer1, x1, y1, amperes in read_currents(f"{arguments.ir_dir}/{net}.current.csv", set(routing)):
                if layer0 == layer1:
                    layer = layer0
                    ends = [index.at(layer, x0, y0), index.at(layer, x1, y1)]
                    if not all(ends):
                        inside = cells.at("cell", x0, y0) and cells.at("cell", x1, y1)
                        (in_pins if inside else unmatched)[layer] += 1
                        continue
                    size = min(max(end) for end in ends)
                    unit = "um"
                else:
                    layer = cut_between.get((layer0, layer1))
                    if layer is None:
                        raise Failure(f"{net}: resistor between {layer0} and {layer1}, which are not adjacent")
                    # The solver joins a via to the grid nodes nearest to it,
                    # which can lie a little outside its cut array.
                    found = index.nearest(layer, (x0 + x1) / 2, (y0 + y1) / 2, VIA_REACH)
                    if not found:
                        inside = cells.at("cell", x0, y0) and cells.at("cell", x1, y1)
                        (in_pins if inside else unmatched)[layer] += 1
                        continue
                    size = found[1]
                    unit = "cuts"
                checked += 1
                density = amperes * 1e3 / size
                share = density / limits[layer]
                if layer not in worst or share > worst[layer][0]:
                    worst[layer] = (share, density, amperes * 1e3, size, unit, net, x0, y0)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  current_density: {error}")
        return 1

    # ----------------------------------------------------------------------------
    # Report
    # ----------------------------------------------------------------------------
    print(f"{'layer':<10} {'limit':>14} {'worst mA':>10} {'width/cuts':>12} {'density':>10} {'share':>7}  {'net':<4} location (um)")
    for layer in layers:
        if layer not in worst:
            continue
        share, density, milliamps, size, unit, net, x, y = worst[layer]
        per = "mA/um" if unit == "um" else "mA/cut"
        print(f"{layer:<10} {limits[layer]:>8.2f} {per:<5} {milliamps:>10.4f} {size:>8.3g} {unit:<4}"
              f"{density:>10.4f} {share:>6.1%}  {net:<4} {x:.2f} {y:.2f}")
    if in_pins:
        print("inside cell, bank and pad pins, not judged: "
              + ", ".join(f"{layer} {in_pins[layer]}" for layer in layers if layer in in_pins))
    problems = []
    for layer, count in sorted(unmatched.items()):
        problems.append(f"{count} resistors on {layer} lie on no supply shape and in no instance")
    for layer, (share, *_rest) in worst.items():
        if share > LIMIT_SHARE:
            problems.append(f"{layer} reaches {share:.1%} of its LEF limit")
    if not checked:
        problems.append("no resistor judged")
    if problems:
        for problem in problems:
            print(f"FAIL  current_density: {problem}")
        return 1
    layer = max(worst, key=lambda name: worst[name][0])
    print(f"PASS  current_density: {checked} resistors of {', '.join(arguments.nets)}, worst {worst[layer][0]:.1%} "
          f"of the LEF limit on {layer}, within {LIMIT_SHARE:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
