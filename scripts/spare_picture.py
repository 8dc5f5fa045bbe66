# the whole level after placement: cells in grey, registers in blue, macros outlined and each spare group in red, its
# cells filled and a frame around it, since a group is only a few microns wide
import os
import re
import pya

def_file = os.environ["PICTURE_DEF"]
prefix = os.environ["PICTURE_PREFIX"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
frame = float(os.environ.get("PICTURE_FRAME", "1.5"))

sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text).groups()]
cells = {}
for record in text[text.index("COMPONENTS"):text.index("END COMPONENTS")].split(";"):
    match = placed.search(record)
    if match:
        name, master, x, y, orient = match.groups()
        cells[name.replace("\\", "")] = (master, int(x), int(y), orient)


def box_of(master, x, y, orient):
    if master not in sizes:
        raise SystemExit(f"spare picture: no LEF size of {master}")
    width_um, height_um = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    return pya.Box(x, y, x + int(width_um * units), y + int(height_um * units))


layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
cell_layer = layout.layer(pya.LayerInfo(1, 0, "cells"))
register_layer = layout.layer(pya.LayerInfo(2, 0, "registers"))
macro_layer = layout.layer(pya.LayerInfo(3, 0, "macros"))
spare_layer = layout.layer(pya.LayerInfo(4, 0, "spares"))
group_layer = layout.layer(pya.LayerInfo(5, 0, "groups"))

groups = {}
for name, (master, x, y, orient) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    box = box_of(master, x, y, orient)
    if name.startswith(prefix):
        top.shapes(spare_layer).insert(box)
        group = name[:len(prefix) + 2]
        groups[group] = groups.get(group, pya.Box()) + box
    elif sizes[master][0] > 5:
        top.shapes(macro_layer).insert(box)
    elif re.match(r"(SDFH|DFF)", master):
        top.shapes(register_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)
if not groups:
    raise SystemExit(f"spare picture: no cell named {prefix}* in {def_file}")
margin = int(frame * units)
for box in groups.values():
    outer = box.enlarged(margin, margin)
    top.shapes(group_layer).insert(pya.Region(outer) - pya.Region(outer.enlarged(-margin // 3, -margin // 3)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for layer_index, colour, fill in ((cell_layer, "#d0d0d0", True), (register_layer, "#9ab8de", True),
                                  (macro_layer, "#000000", False), (spare_layer, "#d62728", True),
                                  (group_layer, "#d62728", True)):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
view.save_image(png, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"spare picture: {len(groups)} groups of {prefix}* over {(die[2] - die[0]) / units:.1f} x "
      f"{(die[3] - die[1]) / units:.1f} um, {png}")
