# placement picture of a level from its DEF: each unit's cells in a colour of its own, macros and partitions outlined.
# with PICTURE_STAGE=final the routed level instead: its wires, the partitions and banks labelled, the pin groups on
# their edges and the clock entry
import fnmatch
import os
import re
import pya

def_file = os.environ["PICTURE_DEF"]
png = os.environ["PICTURE_PNG"]
routed = os.environ.get("PICTURE_STAGE", "place") == "final"
width = int(os.environ.get("PICTURE_WIDTH", "800" if routed else "700"))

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
macros = []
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
        macros.append((name, master, box, orient))
        continue
    if routed:
        continue
    if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    for index, (_, pattern, _) in enumerate(groups):
        if re.search(pattern, name):
            top.shapes(group_layers[index]).insert(box)
            break
    else:
        top.shapes(other_layer).insert(box)

# routed level
# the level's own wires by layer pair, the partitions and banks filled and labelled, each pin group as a bar beside its
# edge, and the clock pin with its trunk
orientations = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
transforms = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "M90", "FS": "M0", "FW": "M45", "FE": "M135"}
wire_colours = [("M2 M3", "#dcdcdc"), ("M4 M5", "#b4b4b4"), ("M6 M7", "#6f94c8")]
pin_colours = ["#d62728", "#2ca02c", "#ff7f0e", "#9467bd", "#8c564b", "#17becf"]
if routed:
    text_layer = layout.layer(pya.LayerInfo(4, 0, "labels"))
    part_layer = layout.layer(pya.LayerInfo(5, 0, "partitions"))
    bank_layer = layout.layer(pya.LayerInfo(6, 0, "banks"))
    clock_layer = layout.layer(pya.LayerInfo(7, 0, "clock"))
    clock_route_layer = layout.layer(pya.LayerInfo(8, 0, "clock route"))
    wire_layers = {}
    for index, (names, _) in enumerate(wire_colours):
        layer = layout.layer(pya.LayerInfo(20 + index, 0, names))
        for name in names.split():
            wire_layers[name] = layer

    def label(text, x, y, size, rotate=False, halign=pya.Text.HAlignCenter, layer=None):
        shape = pya.Text(text, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, int(x), int(y)))
        shape.size = int(size * units)
        shape.halign = halign
        shape.valign = pya.Text.VAlignCenter
        top.shapes(text_layer if layer is None else layer).insert(shape)

    # the clock's own route: the port's net, then the trunk to the die centre and the branches to the partitions
    clock = os.environ.get("PIN_CLOCK", "")
    clock_nets = ("clknet_trunk", "clknet_branch")
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")
    on_clock = False
    for line in nets.splitlines():
        words = line.split(None, 3)
        if len(words) >= 2 and words[0] == "-":
            on_clock = words[1].startswith(clock_nets) or f"( PIN {clock} )" in line
            continue
        if len(words) < 3 or words[0] not in ("+", "NEW") or "RECT" in line:
            continue
        if words[0] == "+":
            if words[1] != "ROUTED":
                continue
            words = words[1:]
        layer = wire_layers.get(words[1])
        if layer is None:
            continue
        if on_clock:
            layer = clock_route_layer
        previous = None
        for px, py in point.findall(line):
            if previous is None:
                current = (int(px), int(py))
            else:
                current = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                path_width = int(1.5 * units) if layer == clock_route_layer else 0
                top.shapes(layer).insert(pya.Path([pya.Point(*previous), pya.Point(*current)], path_width))
            previous = current

    partition_macro = os.environ.get("FP_PARTITION_MACRO", "")
    bank_macro = os.environ.get("FP_BANK_MACRO", "")
    for name, master, box, orient in macros:
        centre = box.center()
        if master == partition_macro:
            top.shapes(part_layer).insert(box)
            label(f"{name} {orientations.get(orient, orient)}", centre.x, centre.y + 6 * units, 14)
            label(f"{master}, {box.width() / units:g} x {box.height() / units:g} um", centre.x, centre.y - 10 * units, 6)
        elif master == bank_macro:
            top.shapes(bank_layer).insert(box)
            bank = re.search(r"\[(\d+)\\?\]", name)
            label(f"bank {bank.group(1) if bank else name}", centre.x, centre.y, 8, rotate=box.height() > box.width())

    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for record in section.split(";")[1:]:
        found = re.search(r"-\s+(\S+)\s+\+\s+NET", record)
        shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        where = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not found or not shape or not where or "USE POWER" in record or "USE GROUND" in record:
            continue
        transform = pya.Trans(getattr(pya.Trans, transforms[where.group(3)]), int(where.group(1)), int(where.group(2)))
        corners = [int(value) for value in shape.groups()[1:]]
        pins[found.group(1).replace("\\", "")] = (shape.group(1), transform * pya.Box(*corners))

    die_box = pya.Box(*die)
    bar = int(4 * units)
    gap = int(1.5 * units)

    def edge_of(box):
        if box.left <= die_box.left:
            return "left"
        if box.right >= die_box.right:
            return "right"
        if box.bottom <= die_box.bottom:
            return "bottom"
        return "top"

    groups_of_pins = [(group, os.environ.get(f"PIN_GROUP_{group}", "").split())
                      for group in os.environ.get("PIN_GROUPS", "").split()]
    edge_labels = {}
    for index, (group, patterns) in enumerate(groups_of_pins):
        members = [box for name, (_, box) in pins.items()
                   if name != clock and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not members:
            continue
        layer = layout.layer(pya.LayerInfo(30 + index, 0, group))
        side = edge_of(members[0])
        caption = f"{group}, {len(members)} pins"
        if side in ("left", "right"):
            low = min(box.bottom for box in members)
            high = max(box.top for box in members)
            x = die_box.left - gap - bar if side == "left" else die_box.right + gap
            top.shapes(layer).insert(pya.Box(x, low, x + bar, high))
            offset = -gap - 9 * units if side == "left" else bar + gap + 9 * units
            label(caption, x + offset, (low + high) / 2, 9, rotate=True, layer=layer)
        else:
            low = min(box.left for box in members)
            high = max(box.right for box in members)
            y = die_box.bottom - gap - bar if side == "bottom" else die_box.top + gap
            top.shapes(layer).insert(pya.Box(low, y, high, y + bar))
            text_y = y - 9 * units if side == "bottom" else y + bar + 9 * units
            edge_labels.setdefault(side, []).append((low, high, text_y, caption, layer))
    # two groups on one edge are labelled away from each other, so that their captions do not overlap
    for captions in edge_labels.values():
        captions.sort()
        for position, (low, high, y, caption, layer) in enumerate(captions):
            if position == 0 and len(captions) > 1:
                label(caption, high - 4 * units, y, 9, halign=pya.Text.HAlignRight, layer=layer)
            elif position == 1:
                label(caption, low + 4 * units, y, 9, halign=pya.Text.HAlignLeft, layer=layer)
            else:
                label(caption, (low + high) / 2, y, 9, layer=layer)

    if clock in pins:
        layer_name, box = pins[clock]
        x = box.center().x
        y = die_box.bottom - gap
        arrow = [pya.Point(x, y), pya.Point(x - int(5 * units), y - int(9 * units)), pya.Point(x + int(5 * units), y - int(9 * units))]
        top.shapes(clock_layer).insert(pya.Polygon(arrow))
        label(f"{clock} ({layer_name}, x {box.center().x / units:.3f} um)", x - int(6 * units), y - 15 * units, 9,
              halign=pya.Text.HAlignLeft, layer=clock_layer)

    # wire colours, below the south edge
    x = die_box.right - 235 * units
    y = die_box.bottom - 25 * units
    legend = [(names.replace(" ", ", "), wire_layers[names.split()[0]]) for names, _ in wire_colours]
    for caption, layer in legend + [("clock trunk", clock_route_layer)]:
        top.shapes(layer).insert(pya.Box(x, y - int(3 * units), x + int(8 * units), y + int(3 * units)))
        label(caption, x + 11 * units, y, 7, halign=pya.Text.HAlignLeft)
        x += 58 * units

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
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

if routed:
    for (names, colour) in wire_colours:
        add(wire_layers[names.split()[0]], colour, True)
    add(part_layer, "#dfe8f5", True)
    add(bank_layer, "#f4ecc6", True)
    add(die_layer, "#000000", False)
    add(macro_layer, "#1f3f73", False)
    add(clock_route_layer, "#000000", True)
    add(text_layer, "#1f3f73", True)
    for index, (group, _) in enumerate(groups_of_pins):
        add(layout.layer(pya.LayerInfo(30 + index, 0, group)), pin_colours[index % len(pin_colours)], True)
    add(clock_layer, "#000000", True)
    view.max_hier()
    frame = pya.Box(die[0] - 30 * units, die[1] - 32 * units, die[2] + 30 * units, die[3] + 6 * units)
    view.zoom_box(pya.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units))
    view.save_image(png, width, int(width * frame.height() / frame.width()))
else:
    add(die_layer, "#000000", False)
    add(other_layer, "#c8c8c8", True)
    for layer_index, (_, _, colour) in zip(group_layers, groups):
        add(layer_index, colour, True)
    add(macro_layer, "#000000", False)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    view.save_image(png, width, int(width * box.height() / box.width()))
