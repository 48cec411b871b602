# ============================================================================
# gds_stream.py
# DEF and cell layouts merged into one GDS
# ============================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]

lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
cell_layouts = ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds",
                "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"]


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Vias written in the DEF
# ----------------------------------------------------------------------------
# A via reference follows the last point of a routing segment. Special nets
# may repeat it with DO x BY y.
point_followers = {"(", "NEW", ";", "+", "RECT", "VIRTUAL", "MASK"}


def def_tokens(path):
    in_routing = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                in_routing = True
            elif words[0] == "END" and words[1:2] in (["NETS"], ["SPECIALNETS"]):
                in_routing = False
            elif in_routing:
                yield from words


def count_def_vias(path):
    vias = 0
    state = "route"
    for token in def_tokens(path):
        if state == "via":
            if token == "DO":
                state = "columns"
                continue
            vias += 1
            state = "route"
        elif state == "columns":
            columns = int(token)
            state = "by"
            continue
        elif state == "by":
            state = "rows"
            continue
        elif state == "rows":
            vias += columns * int(token)
            state = "route"
            continue
        if state == "point":
            state = "route" if token in point_followers else "via"
        elif token == ")":
            state = "point"
    return vias


def count_def_fills(path):
    fills = 0
    in_fills = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["FILLS"]:
                in_fills = True
            elif words[:2] == ["END", "FILLS"]:
                break
            elif in_fills:
                fills += words.count("RECT") + words.count("POLYGON")
    return fills


def count_layout_vias(cell):
    vias = 0
    layout = cell.layout()
    for instance in cell.each_inst():
        if layout.cell(instance.cell_index).name.startswith("VIA_"):
            vias += instance.size()
    return vias


# ----------------------------------------------------------------------------
# DEF with the platform's LEFs
# ----------------------------------------------------------------------------
# LEF paths are given absolute: relative ones are taken from the DEF's folder,
# and a via whose LEF is not found is dropped with only a warning.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.dbu = 0.001
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"DEF gives {len(top_cells)} top cells")
design = top_cells[0].name

def_vias = count_def_vias(def_file)
read_vias = count_layout_vias(top_cells[0])
print(f"vias in DEF {def_vias}, read {read_vias}")
if def_vias == 0 or read_vias != def_vias:
    fail(f"via count differs: DEF {def_vias}, layout {read_vias}")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# ----------------------------------------------------------------------------
# Vias and the DEF's metal fill are kept: the reader makes cells of them.
kept = (design, f"{design}_DEF_FILL")
for cell in layout.each_cell():
    if cell.name not in kept and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cell_layouts:
    layout.read(os.path.join(platform, "gds", name))

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# ----------------------------------------------------------------------------
# Missing and orphan cells
# ----------------------------------------------------------------------------
# The bank's layout has empty bit-cell placeholders, which the platform lists.
allowed_empty = ""
with open(os.path.join(platform, "config.mk")) as config:
    for line in config:
        match = re.match(r"\s*export\s+GDS_ALLOW_EMPTY\s*\??=\s*(\S+)", line)
        if match:
            allowed_empty = match.group(1)
if not allowed_empty:
    fail("GDS_ALLOW_EMPTY not found in the platform's config.mk")
allowed = re.compile(allowed_empty)

errors = 0
placeholders = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            placeholders += 1
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
    elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} cells missing or orphaned")

written_vias = count_layout_vias(top)
if written_vias != def_vias:
    fail(f"via count differs after merge: DEF {def_vias}, layout {written_vias}")

# Metal fill from the database is read into a cell of its own
def_fills = count_def_fills(def_file)
fill_cell = merged.cell(f"{design}_DEF_FILL")
fill_shapes = 0
if fill_cell:
    fill_shapes = sum(fill_cell.shapes(index).size() for index in merged.layer_indexes())
if fill_shapes != def_fills:
    fail(f"metal fill differs: DEF {def_fills} shapes, layout {fill_shapes}")
print(f"design {design}, cells {merged.cells()}, empty placeholders {placeholders}, "
      f"vias {written_vias}, metal fill shapes {fill_shapes}")
merged.write(output)
