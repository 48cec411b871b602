# ============================================================================
# image.py
# Placed layout as a PNG, drawn by KLayout
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

# The options hand out a copy of their LEF/DEF settings, which goes back whole.
# Cells are drawn from their LEF, since no GDS is read. The supply grid is
# left out, or its rails hide the cells.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_special_routing = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ["FLOW_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#404040")
view.max_hier()
view.zoom_fit()
width, height = (int(size) for size in os.environ.get("FLOW_PNG_SIZE", "1600 800").split())
view.save_image(os.environ["FLOW_PNG"], width, height)
