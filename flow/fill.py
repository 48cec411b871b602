# ============================================================================
# fill.py
# Front-end and metal fill, by KLayout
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

# Tiles, a whole number of the first pattern's pitches on a side
tile_pitches = 70

# Front-end layers that fill keeps clear of where they are drawn in the top
# cell: Activ, GatPoly, Cont, pSD, nSD, NWell, nBuLay, SalBlock, TRANS,
# PWell:block and the no-fill markers
frontend_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (32, 0), (28, 0), (26, 0),
                   (46, 21), (7, 21), (1, 23), (5, 23), (1, 22), (5, 22)]
edgeseal_layer  = (39, 0)

# Manufacturing grid and routing directions from the technology LEF
platform   = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
grid       = None
directions = {}
with open(os.path.join(platform, "lef", "sg13g2_tech.lef")) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["MANUFACTURINGGRID"]:
            grid = um(float(words[1]))
        elif words[:1] == ["LAYER"]:
            layer_name = words[1]
        elif words[:1] == ["DIRECTION"]:
            directions[layer_name] = words[1]
if not grid:
    fail("no manufacturing grid in the technology LEF")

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
# The first pattern lies on a grid from the die corner, and tile edges on its
# pitch, so that its grid runs on across tile edges. Each later pattern fills
# what the ones before it left, placed freely in each piece, inside its tile
# shrunk by the margin: a cell of a later pass then keeps the margin to any
# cell of the next tile. Without a grid every pattern is placed that way.
# Freely placed patterns get one origin per piece, so they are repeated on
# what is left, which finds the narrow gaps that one origin misses. Their
# cells come off the manufacturing grid and are snapped to it at the end, so
# they keep one grid step more than the margins ask.
free_rounds = 3
holder = layout.create_cell("FILL_HOLDER")
corner = pya.Point(die.left, die.bottom)
fill_cells = []


def fill_tiles(area, patterns, margin, on_corner=True):
    cells = []
    for name, box, pitch, shapes in patterns:
        cell = layout.create_cell(name)
        fill_cells.append(cell.cell_index())
        for layer, coordinates in shapes:
            cell.shapes(layer_index(layer)).insert(pya.Box(*[um(value) for value in coordinates]))
        cells.append((cell, pya.Box(0, 0, um(box[0]), um(box[1])), pya.Vector(um(pitch[0]), 0),
                      pya.Vector(0, um(pitch[1]))))
    tile_x = tile_pitches * cells[0][2].x
    tile_y = tile_pitches * cells[0][3].y
    for x in range(die.left, die.right, tile_x):
        for y in range(die.bottom, die.top, tile_y):
            tile = pya.Box(x, y, x + tile_x, y + tile_y)
            remaining = area & pya.Region(tile)
            for number, (cell, box, row_step, column_step) in enumerate(cells):
                on_grid = on_corner and number == 0
                spacing = margin if on_grid else margin + grid
                if not on_grid:
                    remaining = (remaining & pya.Region(tile.enlarged(-margin, -margin))).sized(-grid)
                for round in range(1 if on_grid else free_rounds):
                    if remaining.is_empty():
                        break
                    placed = holder.child_instances()
                    left = pya.Region()
                    holder.fill_region(remaining, cell.cell_index(), box, row_step, column_step,
                                       corner if on_grid else None, left, pya.Vector(spacing, spacing), None)
                    remaining = left
                    if holder.child_instances() == placed:
                        break


frontend_patterns = []
for name, box, pitch, activ, bars in patterns:
    shapes = [(activ_layer, activ)] + [(gatpoly_layer, bar) for bar in bars]
    frontend_patterns.append((name, box, (pitch, pitch), shapes))
fill_tiles(fill_area, frontend_patterns, um(pass_margin))
print(f"front-end fill done ({time.time() - start:.0f} s)")

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# Metal fill covers the whole seal ring hole, core and pad ring alike. It keeps
# clear of every wire, via and pin and of the database's own fill. It stays out
# of a placed cell's extent on every layer that the cell's own layout draws:
# the banks on Metal1 to Metal4, the row cells on Metal1. The banks' bit cells
# are empty placeholders in the kit's layout, so their Metal1 to Metal4 look
# sparse here but are not. The pad ring's cells carry no fill exclusion of
# their own, and their metal is taken shape by shape, as the kit's own filler
# does, because without the fill between them Metal2 misses its global density.
metal_rules  = os.path.join(platform, "fill.json")
metal_blocks = [(26, 0), (160, 0)]
ring_cells   = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
metal_frame  = frame.sized(-um(keepout_margin))

# Routed channels leave few gaps that the rules file's spacings fit. A last
# set of passes puts strips and squares of the kit's minimum fill width there,
# at the kit's own fill spacings (MFil.a1, MFil.b, MFil.c).
kit_rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                         "sg13g2_tech_default.json")
with open(kit_rules) as rules_file:
    kit = json.load(rules_file)["drc_rules"]
fine_side     = kit["MFil_a1"]
fine_space    = kit["MFil_b"]
fine_to_metal = kit["MFil_c"]


def drawn_layers(cell):
    return {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}


# Placed cells and their extents by drawn layer. The wiring search does not
# descend into placed cells, whose extents stand for their shapes.
placed_cells = {}
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if (not cell.name.startswith(("VIA_",) + ring_cells) and cell.name != metal_fill
            and cell.cell_index() not in placed_cells):
        placed_cells[cell.cell_index()] = drawn_layers(cell)

extents = {}
for instance in top.each_inst():
    for drawn in placed_cells.get(instance.cell_index, ()):
        extents.setdefault(drawn, pya.Region()).insert(instance.bbox())


def wiring(layer):
    shapes = top.begin_shapes_rec(layer_index(layer))
    shapes.unselect_cells(list(placed_cells))
    return pya.Region(shapes)


metal_layers = []
with open(metal_rules) as rules_file:
    for name, rule in json.load(rules_file)["layers"].items():
        drawn = rule["layer"]
        rule = rule["non-opc"]
        # Fill shapes run along the layer's routing direction, as the gaps do
        width, height = rule["width"][0], rule["height"][0]
        if (width > height) != (directions[name] == "HORIZONTAL"):
            width, height = height, width
        space = rule["space_to_fill"]

        blocked = pya.Region()
        for datatype in (0, 2, 20, 23, 24):
            blocked += wiring((drawn, datatype))
        for layer in metal_blocks:
            blocked.insert(top.begin_shapes_rec(layer_index(layer)))
        blocked += extents.get(drawn, pya.Region())
        fill_layer = (drawn, rule["datatype"])
        area = metal_frame - blocked.sized(um(rule["space_to_non_fill"])) - wiring(fill_layer).sized(um(space))

        # The rules file's shape first, then a square of its short side in
        # the gaps that the first leaves
        side = min(width, height)
        metal_layers.append((name, fill_layer))
        fill_tiles(area, [(f"FILL_{name.upper()}", (width, height), (width + space, height + space),
                           [(fill_layer, (0, 0, width, height))]),
                          (f"FILL_{name.upper()}_SQUARE", (side, side), (side + space, side + space),
                           [(fill_layer, (0, 0, side, side))])], um(space))

        if name.startswith("Metal"):
            placed = wiring(fill_layer) + pya.Region(holder.begin_shapes_rec(layer_index(fill_layer)))
            fine_area = metal_frame - blocked.sized(um(fine_to_metal)) - placed.sized(um(fine_space))
            fine_patterns = []
            for length in (max(width, height), 2 * fine_side, fine_side):
                size = (length, fine_side) if width > height else (fine_side, length)
                fine_patterns.append((f"FILL_{name.upper()}_FINE{len(fine_patterns)}", size,
                                      (size[0] + fine_space, size[1] + fine_space), [(fill_layer, (0, 0) + size)]))
            fill_tiles(fine_area, fine_patterns, um(fine_space), on_corner=False)
        print(f"{name} fill done ({time.time() - start:.0f} s)")

# ----------------------------------------------------------------------------
# Fill as shapes of the top cell
# ----------------------------------------------------------------------------
# Freely placed cells keep their spacing only to cells placed before them in
# the same piece of area: each piece of a call and each round gets its own
# origin. Run r17's GDS had 98 pairs closer than the kit's fill spacing, on
# Metal2 all between two cells of one free pattern in one tile (16 of the
# 2 um squares, 31 of the 2 x 5 um fine strips). Each layer's fill is
# checked against itself and the database's fill at the kit's fill-to-fill
# spacing (MFil.b, TM1Fil.b, TM2Fil.b), and both cells of every pair that
# breaks it are taken out. Taking shapes out makes no new pair; a pair left
# stops the stage.
fill_spacings = {"TopMetal1": kit["TM1Fil_b"], "TopMetal2": kit["TM2Fil_b"]}
print(f"{'layer':10s} {'shapes':>8s} {'um2':>9s} {'removed':>8s}")
for name, layer in [("Activ", activ_layer), ("GatPoly", gatpoly_layer)] + metal_layers:
    shapes = pya.Region(holder.begin_shapes_rec(layer_index(layer))).snapped(grid, grid)
    removed = 0
    if (name, layer) in metal_layers:
        spacing = um(fill_spacings.get(name, kit["MFil_b"]))
        shapes.merged_semantics = False
        others = wiring(layer)
        pairs = (shapes + others).merged().space_check(spacing)
        if not pairs.is_empty():
            count = shapes.count()
            shapes = shapes.not_interacting(pairs.polygons(1))
            removed = count - shapes.count()
            left = (shapes + others).merged().space_check(spacing)
            if not left.is_empty():
                fail(f"{left.count()} {name} fill pairs closer than {spacing / 1000} um after removal")
    print(f"{name:10s} {shapes.count():8d} {shapes.area() * 1e-6:9.0f} {removed:8d}")
    top.shapes(layer_index(layer)).insert(shapes)
layout.delete_cells([holder.cell_index()] + fill_cells)

if len(layout.top_cells()) != 1:
    fail("fill left extra top cells")
layout.write(os.environ["GDS_OUTPUT"])
print(f"written {os.environ['GDS_OUTPUT']} ({time.time() - start:.0f} s)")
