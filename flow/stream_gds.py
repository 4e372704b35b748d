import os
import sys

import pya


# KLayout drops the text of sys.exit(text) and ends with 0, so a failure is
# printed first and ends with 1
def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)

# klayout's -rd options set def and gds; def is a Python keyword, so it is
# read through globals()
def_file = globals()["def"]
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config

# The .lyt names its technology LEF relative to where the DEF is read, and a
# DEF streamed from another folder then loses its vias with warnings only.
# Every LEF is named here by its full path instead, and none is picked up
# beside the DEF.
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
    f"{platform}/lef/fakeram_256x64.lef",
]
for path in lefdef.lef_files:
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")

# cells from the kit's layouts; the SRAMs have none and stay as their LEF
lefdef.macro_layout_files = [
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "im2c":
    fail(f"{def_file} gives no single top cell im2c")

# every placed cell but the SRAMs must have drawn layers of its own
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("fakeram"):
        continue
    if cell.bbox().empty() or all(cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
        empty.add(cell.name)
if empty:
    fail(f"cells without layout: {', '.join(sorted(empty))}")

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA") or "_via" in cell.name.lower())
print(f"stream: {top.child_instances()} instances, {layout.cells()} cells, {vias} via cells")
layout.write(gds)
print(f"stream: wrote {gds}")
