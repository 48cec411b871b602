# ============================================================================
# fill.py
# Front-end and pad-ring metal fill, by KLayout
# ============================================================================

import json
import os
import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def um(value):
    return int(round(value * 1000))


# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------
# Each fill cell is a dummy device: an Activ block crossed by GatPoly bars
# that overhang it by 0.2 um at both ends (GFil.j asks 0.18). A coarse pass
# is followed by a medium one in what it leaves. Spacing between cells is the
# pitch less the cell box: Activ keeps 1.0 um or more (AFil.b) and GatPoly
# 0.8 um or more (GFil.c), also between the bars of one cell. The coarse cell
# gives 64% Activ and 42% GatPoly.
activ_layer   = (1, 22)
gatpoly_layer = (5, 22)

patterns = [
    # name          box          pitch  activ                  gatpoly bars
    ("FILL_COARSE", (5.0, 5.0),  6.0,   (0.2, 0.0, 4.8, 5.0),  [(0.0, 0.2, 5.0, 1.2), (0.0, 2.0, 5.0, 3.0),
                                                                (0.0, 3.8, 5.0, 4.8)]),
    ("FILL_MEDIUM", (2.4, 2.4),  3.4,   (0.2, 0.0, 2.2, 2.4),  [(0.0, 0.5, 2.4, 1.9)]),
]

# Fill keeps this far from every cell's extent and every front-end shape of
# the top cell, which covers AFil.c, d, e, i and GFil.d, e, f (1.5 um at most).
keepout_margin = 1.5

# Space kept between the coarse fill and the medium fill put in beside it
pass_margin = 1.2

# Square tiles, a whole number of pattern pitches on a side
tile_pitches = 70

# The database's own metal fill covers the core only. Around it, metal fill
# follows the same rules file, and keeps this far outside the core edge so
# that it never meets the core's wires or fill.
metal_rules  = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "fill.json")
core_margin  = 5.0
metal_blocks = [(26, 0), (160, 0)]

# Front-end layers that fill keeps clear of where they are drawn in the top
# cell: Activ, GatPoly, Cont, pSD, nSD, NWell, nBuLay, SalBlock, TRANS,
# PWell:block and the no-fill markers
frontend_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (32, 0), (28, 0), (26, 0),
                   (46, 21), (7, 21), (1, 23), (5, 23), (1, 22), (5, 22)]
edgeseal_layer  = (39, 0)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(os.environ["GDS_INPUT"])
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{len(top_cells)} top cells in {os.environ['GDS_INPUT']}")
top = top_cells[0]
die = top.bbox()


def layer_index(layer):
    return layout.layer(layer[0], layer[1])


# ----------------------------------------------------------------------------
# Seal ring into the top cell
# ----------------------------------------------------------------------------
# The kit's script places the ring as an instance of its own cell. It is
# flattened so that the top cell holds the only shapes that the database
# does not.
seal_rings = [instance for instance in top.each_inst()
              if layout.cell(instance.cell_index).name == "sealring"]
if len(seal_rings) != 1:
    fail(f"{len(seal_rings)} seal rings in the top cell")
seal_cell = seal_rings[0].cell_index
seal_rings[0].flatten()
layout.delete_cell_rec(seal_cell)

edgeseal = pya.Region(top.shapes(layer_index(edgeseal_layer))).merged()
frame = pya.Region()
for ring in edgeseal.each():
    for hole in range(ring.holes()):
        frame.insert(pya.Polygon([point for point in ring.each_point_hole(hole)]))
if frame.is_empty():
    fail("no seal ring hole to fill")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Every placed cell is kept clear by its extent. Vias and the database's
# metal fill, which the stream holds as cells too, are no keep-out.
metal_fill = f"{top.name}_DEF_FILL"
keepout = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith("VIA_") and name != metal_fill:
        keepout.insert(instance.bbox())
for layer in frontend_layers:
    keepout.insert(top.shapes(layer_index(layer)))
keepout.merge()

fill_area = (frame.sized(-um(keepout_margin)) - keepout.sized(um(keepout_margin))).merged()
print(f"fill area {fill_area.area() * 1e-6:.0f} um2 of {die.area() * 1e-6:.0f} um2 "
      f"({time.time() - start:.0f} s)")

# ----------------------------------------------------------------------------
# Fill in tiles
# ----------------------------------------------------------------------------
# Tile edges and pattern origins lie on the first pattern's pitch, so that its
# grid runs on across tile edges and none of its cells is lost at one. Each
# later pattern fills what the ones before it left.
holder = layout.create_cell("FILL_HOLDER")
origin = pya.Point(die.left, die.bottom)


def fill_tiles(area, patterns):
    cells = []
    for name, box, pitch, shapes in patterns:
        cell = layout.create_cell(name)
        for layer, coordinates in shapes:
            cell.shapes(layer_index(layer)).insert(pya.Box(*[um(value) for value in coordinates]))
        cells.append((cell, pya.Box(0, 0, um(box[0]), um(box[1])), pya.Vector(um(pitch[0]), 0),
                      pya.Vector(0, um(pitch[1]))))
    tile = tile_pitches * cells[0][2].x
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            remaining = area & pya.Region(pya.Box(x, y, x + tile, y + tile))
            for cell, box, row_step, column_step in cells:
                if remaining.is_empty():
                    break
                left = pya.Region()
                holder.fill_region(remaining, cell.cell_index(), box, row_step, column_step, origin, left,
                                   pya.Vector(um(pass_margin), um(pass_margin)), None)
                remaining = left


frontend_patterns = []
for name, box, pitch, activ, bars in patterns:
    shapes = [(activ_layer, activ)] + [(gatpoly_layer, bar) for bar in bars]
    frontend_patterns.append((name, box, (pitch, pitch), shapes))
fill_tiles(fill_area, frontend_patterns)
print(f"front-end fill done ({time.time() - start:.0f} s)")

# ----------------------------------------------------------------------------
# Metal fill around the core
# ----------------------------------------------------------------------------
# The core box comes from the database, in microns.
with open(os.environ["GDS_CORE"]) as core_file:
    core = pya.DBox(*[float(value) for value in core_file.read().split()]).to_itype(layout.dbu)
if core.empty() or not die.contains(core.p1) or not die.contains(core.p2):
    fail(f"core box {core} not inside the die {die}")
outside = frame.sized(-um(keepout_margin)) - pya.Region(core.enlarged(um(core_margin), um(core_margin)))
strips = [pya.Box(die.left, die.bottom, die.right, core.bottom), pya.Box(die.left, core.top, die.right, die.top),
          pya.Box(die.left, core.bottom, core.left, core.top), pya.Box(core.right, core.bottom, die.right, core.top)]
print(f"core {core.to_dtype(layout.dbu)}")

metal_layers = []
with open(metal_rules) as rules_file:
    for name, rule in json.load(rules_file)["layers"].items():
        drawn = rule["layer"]
        rule = rule["non-opc"]
        blocked = pya.Region()
        for datatype in (0, 2, rule["datatype"], 23, 24):
            index = layer_index((drawn, datatype))
            for strip in strips:
                blocked.insert(top.begin_shapes_rec_overlapping(index, strip))
        for layer in metal_blocks:
            blocked.insert(top.begin_shapes_rec(layer_index(layer)))
        spacing = um(rule["space_to_non_fill"])
        area = outside - keepout.sized(spacing) - blocked.sized(spacing)
        width, height, space = rule["width"][0], rule["height"][0], rule["space_to_fill"]
        fill_layer = (drawn, rule["datatype"])
        metal_layers.append((name, fill_layer))
        fill_tiles(area, [(f"FILL_{name.upper()}", (width, height), (width + space, height + space),
                           [(fill_layer, (0, 0, width, height))])])
print(f"metal fill done ({time.time() - start:.0f} s)")

# ----------------------------------------------------------------------------
# Fill as shapes of the top cell
# ----------------------------------------------------------------------------
print(f"{'layer':10s} {'shapes':>8s} {'um2':>9s}")
for name, layer in [("Activ", activ_layer), ("GatPoly", gatpoly_layer)] + metal_layers:
    shapes = pya.Region(holder.begin_shapes_rec(layer_index(layer)))
    print(f"{name:10s} {shapes.count():8d} {shapes.area() * 1e-6:9.0f}")
    top.shapes(layer_index(layer)).insert(shapes)
layout.delete_cell_rec(holder.cell_index())

if len(layout.top_cells()) != 1:
    fail("fill left extra top cells")
layout.write(os.environ["GDS_OUTPUT"])
print(f"written {os.environ['GDS_OUTPUT']} ({time.time() - start:.0f} s)")
