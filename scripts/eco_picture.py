# the region of a functional ECO: the 1.1 layout's cells in grey, macros outlined, every cell that the start lacks in red
# and the places of the cells that it removed outlined in blue, over the box that holds all of them
import os
import re
import pya

def_file = os.environ["PICTURE_DEF"]
start_def = os.environ["PICTURE_START_DEF"]
removed_file = os.environ["PICTURE_REMOVED"]
prefix = os.environ["PICTURE_PREFIX"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
margin = float(os.environ.get("PICTURE_MARGIN", "10"))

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


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for record in text[text.index("COMPONENTS"):text.index("END COMPONENTS")].split(";"):
        match = placed.search(record)
        if match:
            name, master, x, y, orient = match.groups()
            found[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return units, found


def box_of(master, x, y, orient, units):
    width_um, height_um = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    return pya.Box(x, y, x + int(width_um * units), y + int(height_um * units))


units, cells = components(def_file)
_, start_cells = components(start_def)
removed = [line.split()[0].replace("\\", "") for line in open(removed_file) if line.strip()]
added = {name for name, (master, _, _, _) in cells.items()
         if name not in start_cells and not master.startswith(("FILLER", "TAPCELL"))}
if not any(name.startswith(prefix + "_") for name in added):
    raise SystemExit(f"eco picture: no cell named {prefix}_* in {def_file}")

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
cell_layer = layout.layer(pya.LayerInfo(1, 0, "cells"))
macro_layer = layout.layer(pya.LayerInfo(2, 0, "macros"))
added_layer = layout.layer(pya.LayerInfo(3, 0, "added"))
removed_layer = layout.layer(pya.LayerInfo(4, 0, "removed"))

region = pya.Box()
for name in added:
    master, x, y, orient = cells[name]
    region += box_of(master, x, y, orient, units)
for name in removed:
    if name in start_cells:
        master, x, y, orient = start_cells[name]
        region += box_of(master, x, y, orient, units)
region = region.enlarged(int(margin * units), int(margin * units))

for name, (master, x, y, orient) in cells.items():
    box = box_of(master, x, y, orient, units)
    if not box.overlaps(region) or master.startswith(("FILLER", "TAPCELL")):
        continue
    if name in added:
        top.shapes(added_layer).insert(box)
    elif sizes.get(master, (0, 0))[0] > 5:
        top.shapes(macro_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)
for name in removed:
    if name in start_cells:
        master, x, y, orient = start_cells[name]
        top.shapes(removed_layer).insert(box_of(master, x, y, orient, units))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for layer_index, colour, fill in ((cell_layer, "#c8c8c8", True), (macro_layer, "#000000", False),
                                  (removed_layer, "#1f5fbf", False), (added_layer, "#d62728", True)):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(region.left / units, region.bottom / units, region.right / units, region.top / units))
view.save_image(png, width, int(width * region.height() / region.width()))
print(f"eco picture: {len(added)} added and {len(removed)} removed cells in "
      f"{region.width() / units:.1f} x {region.height() / units:.1f} um, {png}")
