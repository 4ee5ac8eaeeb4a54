import os
import sys

import klayout.db as db

# MERGE
# The DEF's cells are replaced by their GDS layouts. The technology file gives the layer
# map, but its LEF paths count from the DEF's folder, so the LEFs are named here in full.
# Macros follow as --lef FILE, read with the DEF, and --gds FILE, a hardened block's own
# layout. A macro that no such layout holds is drawn from its LEF. A macro given as
# --black-box FILE stays an empty cell, as the stock flow streams the kit's SRAM models,
# which ship no layout: drawn from its LEF, the SRAM's signal pins stand 24 nm from its own
# M4 supply pins, which breaks M4.S.2 at every pin on a supply track.
def_file, gds_file, platform_dir = sys.argv[1:4]
macro_lefs = []
macro_layouts = []
black_box_lefs = []
arguments = sys.argv[4:]
while arguments:
    option, path = arguments[:2]
    arguments = arguments[2:]
    if option == "--lef":
        macro_lefs.append(os.path.abspath(path))
    elif option == "--gds":
        macro_layouts.append(os.path.abspath(path))
    elif option == "--black-box":
        black_box_lefs.append(os.path.abspath(path))
    else:
        sys.exit("gds: unknown option " + option)
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform_dir, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + macro_lefs + black_box_lefs
lefdef.macro_layout_files = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor)
                             for flavor in ("R", "L", "SL")]
lefdef.read_lef_with_def = False

# A macro's LEF names a foreign cell, so its layout comes in as one of its own: the block's
# GDS where one is given, else the shapes of its LEF
drawn = []
for path in macro_layouts:
    block_layout = db.Layout()
    block_layout.read(path)
    drawn.append(block_layout)
laid_out = {cell.name for block_layout in drawn for cell in block_layout.each_cell()}
for path in macro_lefs:
    lef_options = db.LoadLayoutOptions()
    lef_options.assign(options)
    lef_options.lefdef_config.macro_resolution_mode = 1
    lef_options.lefdef_config.lef_files = []
    lef_layout = db.Layout()
    lef_layout.read(path, lef_options)
    if not {cell.name for cell in lef_layout.each_cell()} & laid_out:
        drawn.append(lef_layout)
lefdef.macro_layouts = drawn

black_boxes = set()
for path in black_box_lefs:
    with open(path) as lef:
        black_boxes.update(line.split()[1] for line in lef if line.startswith("MACRO "))

layout = db.Layout()
layout.read(def_file, options)

# CHECKS
# Every placed cell needs shapes from the cell GDS; an empty one means a missing layout
top = layout.top_cell()
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()} - black_boxes)
if empty:
    sys.exit("gds: cells without a layout: " + " ".join(empty))

layout.write(gds_file)
print("gds: %s, top cell %s, %d instances" % (gds_file, top.name, top.child_instances()))
