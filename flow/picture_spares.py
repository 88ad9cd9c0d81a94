# Layout picture with the spare clusters, or a metal ECO's used spares and nets, marked

import os
import re
import sys

import pya

SPARE = re.compile(r"^spare_c(\d+)_[a-z]+\d+$")
MACRO = re.compile(r"^(fakeram7_256x32|fakeregfile_128x64)$")

settings = globals()
def_path = settings["def"]
platform_dir = settings["platform"]
picture = settings["picture"]
changes_path = settings.get("changes") or ""
nets_path = settings.get("nets") or ""
width = int(settings.get("width") or 1000)


def fail(message):
    print(f"picture: FAIL {message}")
    sys.exit(1)


for path in [def_path] + [p for p in (changes_path, nets_path) if p]:
    if not os.path.isfile(path):
        fail(f"{path} not found")
if bool(changes_path) != bool(nets_path):
    fail("changes and nets go together")
if os.path.exists(picture):
    os.remove(picture)

# Reader settings
# Net and instance names come along as properties, so that the changed nets
# and the spares can be picked out after reading.
lef_dir = os.path.join(platform_dir, "lef")
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + [
    os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_256x32", "fakeregfile_128x64")]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_pins = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
# The kit's LEF names a layout for every cell (FOREIGN), and without this
# mode KLayout leaves each cell empty, so the spares would have no extent.
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.net_property_name = 1
lefdef.instance_property_name = 1

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
die = top.bbox()
um = int(round(1 / layout.dbu))

# Spares and macros
spares = {}
macros = []
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    match = SPARE.match(str(name))
    if match:
        spares[str(name)] = (int(match.group(1)), instance.bbox())
    elif MACRO.match(instance.cell.name):
        macros.append(instance.bbox())
if not spares:
    fail(f"no spare cells in {def_path}")

used = set()
if changes_path:
    with open(changes_path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "use":
                used.add(words[1])
    unknown = sorted(used - set(spares))
    if not used or unknown:
        fail(f"change list names no spare of the layout: {', '.join(unknown[:3]) or 'no use line'}")

# Marks
# Cells and wires are far below a pixel at this scale, so every mark is
# grown before drawing: spares by 0.3 um, used spares by 0.8 um and the
# changed wires by 0.25 um on each side.
macro_layer = layout.layer(1000, 0)
spare_layer = layout.layer(1001, 0)
cluster_layer = layout.layer(1002, 0)
used_layer = layout.layer(1003, 0)
wire_layer = layout.layer(1004, 0)
label_layer = layout.layer(1005, 0)

for box in macros:
    top.shapes(macro_layer).insert(box)

# Labels are drawn as polygons, because the view's own text font is a small
# bitmap at any zoom. Clusters squeezed into a macro channel stand one row
# apart, so a label that would cover another goes under its frame.
glyphs = pya.TextGenerator.default_generator()
placed = []
clusters = {}


def label(shapes, cluster):
    frame = clusters[cluster].enlarged(int(1.2 * um), int(1.2 * um))
    text = glyphs.text(f"c{cluster:02d}", layout.dbu, 3.0)
    spot = pya.Point(frame.left, frame.top + int(0.5 * um))
    if any(spot.distance(other) < 4 * um for other in placed):
        spot = pya.Point(frame.left, frame.bottom - int(0.5 * um) - text.bbox().height())
    placed.append(spot)
    shapes.insert(text.moved(spot.x, spot.y))


for cluster, box in spares.values():
    clusters[cluster] = box if cluster not in clusters else clusters[cluster] + box
for name, (cluster, box) in spares.items():
    if name not in used:
        top.shapes(spare_layer).insert(box.enlarged(int(0.3 * um), int(0.3 * um)))
for cluster in sorted(clusters):
    top.shapes(cluster_layer).insert(clusters[cluster].enlarged(int(1.2 * um), int(1.2 * um)))
    if not used:
        label(top.shapes(label_layer), cluster)

if used:
    for name in used:
        top.shapes(used_layer).insert(spares[name][1].enlarged(int(0.8 * um), int(0.8 * um)))
    for cluster in sorted({spares[name][0] for name in used}):
        label(top.shapes(label_layer), cluster)

    with open(nets_path) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    wires = pya.Region()
    routing = [index for index in layout.layer_indexes()
               if re.fullmatch(r"[MV]\d", layout.get_info(index).name or "")]
    found = set()
    for index in routing:
        for shape in top.shapes(index).each():
            net = shape.property(1)
            if net is not None and str(net) in changed:
                found.add(str(net))
                wires.insert(shape.polygon)
    missing = sorted(changed - found)
    if missing:
        fail(f"{len(missing)} changed nets have no wire in the DEF: {', '.join(missing[:3])}")
    top.shapes(wire_layer).insert(wires.sized(int(0.25 * um)))
    print(f"picture: {len(used)} used spares, {len(found)} changed nets, {wires.count()} wire shapes")

# View
# KLayout draws a cell without shapes as a white ghost frame, and at this
# scale the frames cover the die.
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("inst-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(source, fill, frame, dither, line=1):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)


# Cells as a dim texture, then the marks, brightest last
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if outline is not None:
    info = layout.get_info(outline)
    show(f"{info.layer}/{info.datatype}@1", 0x303030, 0x404040, 1)
show("1000/0@1", 0x505a6e, 0x8090b0, 0)
if used:
    show("1002/0@1", 0x000000, 0x807000, 1)
    show("1001/0@1", 0x806020, 0x806020, 0)
    show("1004/0@1", 0x00e5ff, 0x00e5ff, 0)
    show("1003/0@1", 0xff2020, 0xff4040, 0, 2)
    show("1005/0@1", 0xffffff, 0xffffff, 0)
else:
    show("1001/0@1", 0xff9000, 0xff9000, 0)
    show("1002/0@1", 0x000000, 0xffff00, 1, 2)
    show("1005/0@1", 0xffff00, 0xffff00, 0)

height = int(round(width * die.height() / die.width()))
view.zoom_box(pya.DBox(die.to_dtype(layout.dbu)).enlarged(2.0, 2.0))
view.save_image(picture, width, height)
if not os.path.isfile(picture):
    fail(f"{picture} not written")
print(f"picture: {len(spares)} spares in {len(clusters)} clusters, written {picture} ({width} x {height})")
