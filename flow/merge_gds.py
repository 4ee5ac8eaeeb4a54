import os
import sys

import klayout.db as db

# MERGE
# The DEF's cells are replaced by their GDS layouts. The technology file gives the layer
# map, but its LEF paths count from the DEF's folder, so the LEFs are named here in full.
# Macros follow as --lef FILE (drawn from its LEF where no layout is given, as the kit's
# SRAM models are) and --gds FILE (a hardened block's own layout)
def_file, gds_file, platform_dir = sys.argv[1:4]
macro_lefs = []
macro_layouts = []
arguments = sys.argv[4:]
while arguments:
    option, path = arguments[:2]
    arguments = arguments[2:]
    if option == "--lef":
        macro_lefs.append(path)
    elif option == "--gds":
        macro_layouts.append(path)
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
)] + macro_lefs
lefdef.macro_layout_files = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor)
                             for flavor in ("R", "L", "SL")] + macro_layouts
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# CHECKS
# Every placed cell needs shapes from the cell GDS; an empty one means a missing layout
top = layout.top_cell()
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
if empty:
    sys.exit("gds: cells without a layout: " + " ".join(empty))

layout.write(gds_file)
print("gds: %s, top cell %s, %d instances" % (gds_file, top.name, top.child_instances()))
