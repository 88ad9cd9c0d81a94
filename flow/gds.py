# GDS of the routed block, with the kit's cell layouts merged into the DEF

import os
import re
import sys

import pya

# The SRAM macros have no layout in the kit. They stay as empty cells of their
# own names, placed as in the DEF, with the wires that reach their pins drawn
# in the top cell, and the sign-off decks take them as black boxes.
BLACK_BOXES = re.compile(r"^(fakeram7_256x32|fakeregfile_128x64)$")

def_path = globals()["def"]
gds_path = globals()["gds"]
platform_dir = globals()["platform"]

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_256x32", "fakeregfile_128x64")]
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Reader settings
# The platform's technology gives the layer map and the DEF options. Its LEF
# list is relative to the flow's folder, so the files are named here in full;
# a relative list that misses would drop every via with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
# Placement blockages and regions have no GDS layer in the map.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell layouts
library = pya.Layout()
for path in cell_gds:
    library.read(path)
found = {cell.name: cell for cell in library.each_cell()}

# The DEF reader also makes a cell for each via, which stays as it is drawn.
masters = set()
for path in lef_files:
    with open(path) as stream:
        masters.update(line.split()[1] for line in stream if line.startswith("MACRO "))

merged = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = found.get(cell.name)
    if source is None:
        if not BLACK_BOXES.match(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    merged += 1

if missing:
    print(f"gds: no layout for {len(missing)} cell(s), such as {', '.join(sorted(missing)[:5])}", flush=True)
    sys.exit(1)

# The DEF reader leaves a via or two unresolved when a LEF is not found; a
# cut layer with no shapes at all is the sign of it.
cuts = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}
for name, (number, datatype) in cuts.items():
    index = layout.find_layer(number, datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        print(f"gds: no {name} cuts in {def_path}", flush=True)
        sys.exit(1)

layout.write(gds_path)
print(f"gds: {merged} cell layouts merged, macros left empty, top cell {top.name}, written {gds_path}", flush=True)
