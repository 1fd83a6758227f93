# GDS of the final layout: the DEF with the layouts of the cells and SRAMs (klayout -zz)
#
#   -rd def_file=FILE   final DEF
#   -rd gds_file=FILE   GDS to write
import os
import re
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
pdk_root = os.environ["PDK_ROOT"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram")
top = "edisto_sr"
macros = [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
]

# Views
# LEF as the layout was made with: the platform's where it has one, else the
# kit's. The SRAM layouts all come from the kit, which has every size.
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
]
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
for macro in macros:
    lef = os.path.join(platform, "lef", macro + ".lef")
    if not os.path.exists(lef):
        lef = os.path.join(sram_dir, "lef", macro + ".lef")
    lef_files.append(lef)
    gds_files.append(os.path.join(sram_dir, "gds", macro + ".gds"))

# The SRAM layouts hold a few placeholder cells of the bit-cell kit that are
# empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# DEF reading
# Every LEF is named with its full path. The technology file's own LEF list
# counts from the DEF's folder, and a DEF read from elsewhere would then lose
# its vias with nothing but a warning. The cells come in as empty placeholders,
# to be filled from their GDS.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"{def_file} holds no cell {top}")

# Cell layouts
for gds in gds_files:
    layout.read(gds)

missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if (cell.is_ghost_cell() or cell.is_empty()) and not allowed_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing))}")

# Library cells that the design does not use
for cell in layout.top_cells():
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)

# Pin shapes
# The DEF's pins land on each metal's pin datatype (2) and on its drawing
# datatype (0), so that the wires of the level above connect to them. A pin
# shape on datatype 2 alone is copied to 0.
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in list(design.shapes(layout.layer(info.layer, 2)).each()):
        pin = pya.Region(shape.polygon)
        drawn = pya.Region(design.begin_shapes_rec_touching(drawing, shape.bbox()))
        if not (pin - drawn).is_empty():
            design.shapes(drawing).insert(shape.polygon)
            copied += 1

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells, {copied} pin shapes copied to the drawing datatype")
