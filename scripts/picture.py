# placement picture of a level from its DEF: each unit's cells in a colour of its own, macros and partitions outlined
import os
import re
import pya

def_file = os.environ["PICTURE_DEF"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "700"))

# unit of an instance, from its hierarchical name
groups = [
    ("engine 0", r"^g_engine\\?\[0\\?\]", "#1f77b4"),
    ("engine 1", r"^g_engine\\?\[1\\?\]", "#2ca02c"),
    ("engine 2", r"^g_engine\\?\[2\\?\]", "#9467bd"),
    ("engine 3", r"^g_engine\\?\[3\\?\]", "#8c564b"),
    ("walkers", r"^g_walker", "#d62728"),
    ("input", r"^u_(input|stream_in)", "#ff7f0e"),
    ("window", r"^u_window", "#e377c2"),
    ("crossbar", r"^u_(xbar|node_xbar)", "#17becf"),
    ("banks", r"^g_bank", "#bcbd22"),
    ("records", r"^u_(match|match_merge)", "#7f7f7f"),
    ("registers and test", r"^u_(csr|reg_bridge|tap|mbist|core_reset|reg_reset)", "#aec7e8"),
]

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
die_layer = layout.layer(pya.LayerInfo(1, 0, "die"))
macro_layer = layout.layer(pya.LayerInfo(2, 0, "macros"))
other_layer = layout.layer(pya.LayerInfo(3, 0, "other"))
group_layers = [layout.layer(pya.LayerInfo(10 + index, 0, name)) for index, (name, _, _) in enumerate(groups)]
top.shapes(die_layer).insert(pya.Box(die[0], die[1], die[2], die[3]))

# sizes of the masters, from the LEF views
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
            sizes.setdefault("blocks", set()).add(macro)

components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
blocks = sizes.get("blocks", set())
for record in components.split(";"):
    found = placed.search(record)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.Box(int(x), int(y), int(x) + int(w * units), int(y) + int(h * units))
    if master in blocks:
        top.shapes(macro_layer).insert(box)
        continue
    if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    for index, (_, pattern, _) in enumerate(groups):
        if re.search(pattern, name):
            top.shapes(group_layers[index]).insert(box)
            break
    else:
        top.shapes(other_layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"

def add(layer_index, colour, fill):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)

add(die_layer, "#000000", False)
add(other_layer, "#c8c8c8", True)
for layer_index, (_, _, colour) in zip(group_layers, groups):
    add(layer_index, colour, True)
add(macro_layer, "#000000", False)
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(png, width, int(width * box.height() / box.width()))
