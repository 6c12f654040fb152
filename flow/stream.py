# GDS stream

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]
macros = ["fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64"]

# Read the kit's cell layouts
cell_layouts = []
for vt in ("R", "L", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    print(f"stream: {os.path.basename(path)}, {layout.cells()} cells", flush=True)

# Read the DEF with the platform's layer map. Cells take their layout from
# the kit's GDS. The macros have none and stay empty, as black boxes.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
    [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

# Stop on a cell that has no layout, other than the macros
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and layout.cell(index).name not in macros})
if empty:
    sys.exit(f"stream: cells without a layout: {', '.join(empty[:10])}")
print(f"stream: top {top.name}, {layout.cells()} cells, {top.child_instances()} instances", flush=True)

layout.write(os.path.join(build, "final.gds"))
print(f"stream: wrote {os.path.join(build, 'final.gds')}", flush=True)
