# streams a level's final DEF with the kit's cell layouts, and the partitions' own streams at the top
import os
import re
import sys
import pya

def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
# the reader takes relative LEF paths from the DEF's folder, so every path is made absolute
lefs = [os.path.abspath(path) for path in
        [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
cell_streams = os.environ["KIT_GDS"].split()
block_streams = os.environ.get("BLOCK_GDS", "").split()
# the kit's fake memories ship no layout, so they stay empty cells that sign-off takes as black boxes
empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# the layer map is the kit's; the LEF files are named here in full, since the map's own paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.environ["KIT_LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

libraries = pya.Layout()
for stream in cell_streams:
    libraries.read(stream)
blocks = {}
for stream in block_streams:
    block = pya.Layout()
    block.read(stream)
    blocks[block.top_cell().name] = block


def layer_in(target, info):
    index = target.find_layer(info)
    return index if index is not None else target.insert_layer(info)


def copy_shapes(target_cell, source_layout, source_cell):
    for index in source_layout.layer_indexes():
        info = source_layout.get_info(index)
        target_cell.shapes(layer_in(layout, info)).insert(source_cell.shapes(index))


def fill_leaf(name, source_layout):
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
    cell.clear()
    source = source_layout.cell(name)
    if source is not None:
        copy_shapes(cell, source_layout, source)
    return cell


# only the masters of the DEF's components are replaced; the via cells that the reader makes stay as they are
text = open(def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))

missing = []
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top.cell_index() or name not in masters:
        continue
    if libraries.cell(name) is not None:
        fill_leaf(name, libraries)
    elif name in blocks:
        # a partition keeps its own shapes, and its instances take the level's cells of the same name
        block = blocks[name]
        source = block.top_cell()
        cell.clear()
        copy_shapes(cell, block, source)
        for instance in source.each_inst():
            child = block.cell(instance.cell_index).name
            # the block's own via cells can share a name with the level's and differ in size, so they keep the
            # block's name as a prefix
            if libraries.cell(child) is None and not empty.match(child):
                child_name = f"{name}_{child}"
                if layout.cell(child_name) is None:
                    copy_shapes(layout.create_cell(child_name), block, block.cell(instance.cell_index))
                child = child_name
            elif layout.cell(child) is None:
                if libraries.cell(child) is not None:
                    fill_leaf(child, libraries)
                else:
                    layout.create_cell(child)
            array = instance.cell_inst.dup()
            array.cell_index = layout.cell(child).cell_index()
            cell.insert(array)
    elif empty.match(name):
        cell.clear()
    else:
        missing.append(name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

# each block instance is placed again from the DEF, with its oriented outline's lower left corner at the component's
# location, so the stream does not rest on how the reader turns a block with a FOREIGN origin
orientations = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placements = {}
for instance_name, master, x, y, orientation in re.findall(
        r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
    if master in blocks:
        placements.setdefault(master, []).append((int(x) / units, int(y) / units, orientations[orientation]))
for master, places in placements.items():
    cell = layout.cell(master)
    outline = cell.dbbox()
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if len(instances) != len(places):
        sys.exit(f"gds: {len(instances)} instances of {master} in the layout, {len(places)} in the DEF")
    # each instance is found by its outline's corner, or by its origin where the reader turned it about that
    by_location = {(round(x, 3), round(y, 3)): code for x, y, code in places}
    for instance in instances:
        corner = (round(instance.dbbox().left, 3), round(instance.dbbox().bottom, 3))
        origin = (round(instance.dcplx_trans.disp.x, 3), round(instance.dcplx_trans.disp.y, 3))
        location = corner if corner in by_location else origin
        if location not in by_location:
            sys.exit(f"gds: an instance of {master} at {origin} has no component there in the DEF")
        code = by_location.pop(location)
        turned = pya.DTrans(code % 4, code >= 4, 0.0, 0.0) * outline
        instance.dcplx_trans = pya.DCplxTrans(
            pya.DTrans(code % 4, code >= 4, location[0] - turned.left, location[1] - turned.bottom))

# pins are drawn on the metal too, so the level above connects to the shape it was routed to
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layer_in(layout, pya.LayerInfo(info.layer, 0))
        top.shapes(drawn).insert(top.shapes(index))

# no time stamps, so an unchanged layout streams to the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"gds: {top.name}, {sum(1 for _ in layout.each_cell())} cells, written to {out_file}")
