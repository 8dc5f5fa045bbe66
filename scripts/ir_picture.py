#!/usr/bin/env python3
import argparse
import pathlib
import struct
import sys
import zlib

import numpy

import klayout.db as kdb

RAMP = [(49, 54, 149), (69, 117, 180), (116, 173, 209), (171, 217, 233), (254, 224, 144), (253, 174, 97),
        (244, 109, 67), (215, 48, 39), (165, 0, 38)]
STEPS = 200
WHITE, EMPTY, PARTITION, MACRO, LINE, TEXT = range(STEPS, STEPS + 6)
SPECIAL = [(255, 255, 255), (225, 225, 225), (150, 150, 150), (190, 190, 190), (60, 60, 60), (0, 0, 0)]


class PictureError(Exception):
    pass


def palette():
    colours = []
    for step in range(STEPS):
        position = step / (STEPS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        fraction = position - low
        colours.append(tuple(round(a + (b - a) * fraction) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return colours + SPECIAL


def write_png(path, image, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = image.shape
    rows = numpy.zeros((height, width + 1), dtype=numpy.uint8)
    rows[:, 1:] = image
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", bytes(value for colour in colours for value in colour))
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    data += chunk(b"IEND", b"")
    path.write_bytes(data)


def text(image, string, x, y, height=12, index=TEXT, anchor="left"):
    # glyphs from the layout library's own font, rasterized at ten steps a pixel and drawn where half covered
    scale = 10
    region = kdb.TextGenerator.default_generator().text(string, 0.8 / (height * scale))
    box = region.bbox()
    if box.empty():
        return
    columns = box.width() // scale + 1
    lines = box.height() // scale + 1
    areas = numpy.array(region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(scale, scale),
                                         kdb.Vector(scale, scale), columns, lines))[::-1] / (scale * scale)
    left = x - columns // 2 if anchor == "centre" else x - columns if anchor == "right" else x
    top = y - lines // 2
    for row in range(lines):
        for column in range(columns):
            if areas[row, column] > 0.45 and 0 <= top + row < image.shape[0] and 0 <= left + column < image.shape[1]:
                image[top + row, left + column] = index


def rectangle(image, left, top, right, bottom, fill=None, line=LINE):
    left, right = max(left, 0), min(right, image.shape[1] - 1)
    top, bottom = max(top, 0), min(bottom, image.shape[0] - 1)
    if fill is not None:
        image[top:bottom + 1, left:right + 1] = fill
    image[top, left:right + 1] = line
    image[bottom, left:right + 1] = line
    image[top:bottom + 1, left] = line
    image[top:bottom + 1, right] = line


def read_voltages(path):
    xs = []
    ys = []
    volts = []
    with path.open() as table:
        if not table.readline().startswith("Instance,Terminal,Layer,X location,Y location,Voltage"):
            raise PictureError(f"{path}: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                xs.append(float(fields[-3]))
                ys.append(float(fields[-2]))
                volts.append(float(fields[-1]))
            except (IndexError, ValueError):
                raise PictureError(f"{path}:{number}: unparsed line")
    if not volts:
        raise PictureError(f"{path}: no voltages")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_blocks(path):
    die = None
    blocks = []
    with path.open() as table:
        for number, line in enumerate(table, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master, box = fields[0], fields[1], [float(value) for value in fields[2:6]]
            except (IndexError, ValueError):
                raise PictureError(f"{path}:{number}: unparsed line")
            if name == "die":
                die = box
            else:
                blocks.append((name, master, box))
    if die is None:
        raise PictureError(f"{path}: no die area")
    return die, blocks


def main():
    parser = argparse.ArgumentParser(description="picture of a level's static drop on each rail")
    parser.add_argument("--voltages", required=True, nargs="+", help="NET=FILE, the drop analysis's voltage files")
    parser.add_argument("--blocks", required=True, type=pathlib.Path, help="die and block outlines of the level")
    parser.add_argument("--macros", nargs="*", default=[], help="masters drawn as macros; other blocks are partitions")
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the analyzed drop")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        die, blocks = read_blocks(args.blocks)
        rails = []
        for item in args.voltages:
            net, _, file = item.partition("=")
            xs, ys, volts = read_voltages(pathlib.Path(file))
            drop = (args.supply - volts if net != "VSS" else volts) * args.scale * 100.0 / args.supply
            rails.append((net, xs, ys, drop))
    except (OSError, PictureError) as error:
        print(f"ir_picture: {error}", file=sys.stderr)
        sys.exit(1)

    # one panel a rail, on a shared colour scale
    width = args.width
    margin = 8
    header = 22
    pixel = (die[2] - die[0]) / (width - 2 * margin)
    panel = int(round((die[3] - die[1]) / pixel))
    legend = 48
    height = header + len(rails) * (panel + header) + legend
    image = numpy.full((height, width), WHITE, dtype=numpy.uint8)
    peak = max(float(drop.max()) for _, _, _, drop in rails)
    top_of_scale = max(peak, 1e-6)
    text(image, args.title, margin, header // 2, height=13)

    for index, (net, xs, ys, drop) in enumerate(rails):
        top = header + index * (panel + header) + header
        text(image, f"{net}, worst {drop.max():.3f}%", margin, top - header // 2, height=12)
        grid = numpy.full((panel, width - 2 * margin), -1.0)
        columns = numpy.clip(((xs - die[0]) / pixel).astype(int), 0, grid.shape[1] - 1)
        rows = numpy.clip(panel - 1 - ((ys - die[1]) / pixel).astype(int), 0, panel - 1)
        numpy.maximum.at(grid, (rows, columns), drop)
        area = numpy.where(grid < 0, EMPTY, numpy.clip(grid / top_of_scale * (STEPS - 1), 0, STEPS - 1))
        image[top:top + panel, margin:width - margin] = area.astype(numpy.uint8)

        # partitions and macros over the map, with the worst point ringed
        for name, master, box in blocks:
            left = margin + int((box[0] - die[0]) / pixel)
            right = margin + int((box[2] - die[0]) / pixel)
            upper = top + panel - 1 - int((box[3] - die[1]) / pixel)
            lower = top + panel - 1 - int((box[1] - die[1]) / pixel)
            partition = master not in args.macros
            rectangle(image, left, upper, right, lower, fill=PARTITION if partition else MACRO)
            label = name.split(".")[0].replace("\\", "")
            if partition or right - left > 8 * len(label):
                text(image, label, (left + right) // 2, (upper + lower) // 2, height=12 if partition else 10,
                     anchor="centre")
        worst = int(numpy.argmax(drop))
        x = margin + int((xs[worst] - die[0]) / pixel)
        y = top + panel - 1 - int((ys[worst] - die[1]) / pixel)
        rectangle(image, x - 5, y - 5, x + 5, y + 5, line=TEXT)
        rectangle(image, x - 6, y - 6, x + 6, y + 6, line=WHITE)
        rectangle(image, margin - 1, top - 1, width - margin, top + panel, line=LINE)

    # colour scale
    bar_top = height - legend + 10
    bar = numpy.linspace(0, STEPS - 1, width - 2 * margin - 200).astype(numpy.uint8)
    image[bar_top:bar_top + 12, margin:margin + len(bar)] = bar
    rectangle(image, margin - 1, bar_top - 1, margin + len(bar), bar_top + 12, line=LINE)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        x = margin + int(fraction * (len(bar) - 1))
        image[bar_top + 13:bar_top + 17, x] = LINE
        text(image, f"{fraction * top_of_scale:.2f}", x, bar_top + 25, height=10,
             anchor="left" if fraction == 0.0 else "centre")
    text(image, f"drop, % of {args.supply:g} V", margin + len(bar) + 14, bar_top + 6, height=11)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_png(args.out, image, palette())
    size = args.out.stat().st_size / 1024.0
    print(f"{args.out}: {width} x {height} px, {size:.0f} KB, scale 0 to {top_of_scale:.3f}%")


if __name__ == "__main__":
    main()
