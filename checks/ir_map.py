#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of the static drop per rail
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib

import numpy

# 5 x 7 glyphs, one string of five bits per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    ">": ["01000", "00100", "00010", "00001", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (225, 225, 225)
OVER = (255, 0, 255)


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1."""
    stops = numpy.array([[0, 0, 140], [0, 110, 255], [0, 200, 120], [250, 230, 0], [255, 120, 0], [200, 0, 0]])
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def text(image, x, y, string, scale=2, ink=BLACK):
    for character in string:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise ValueError(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = ink
        x += 6 * scale


def rectangle(image, left, top, right, bottom, ink=BLACK):
    image[top, left:right + 1] = ink
    image[bottom, left:right + 1] = ink
    image[top:bottom + 1, left] = ink
    image[top:bottom + 1, right] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_drop(path, net, supply):
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6:
            sys.exit(f"ir_map: {path} has no header")
        for fields in reader:
            if len(fields) < 6:
                sys.exit(f"ir_map: unparsed line in {path}: {fields}")
            x, y, voltage = map(float, fields[-3:])
            names.append(",".join(fields[:-5]))
            xs.append(x)
            ys.append(y)
            drops.append(supply - voltage if net == "VDD" else voltage)
    if not drops:
        sys.exit(f"ir_map: no pin voltage in {path}")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def main():
    parser = argparse.ArgumentParser(description="Picture of the static drop per rail")
    parser.add_argument("--voltages", nargs=2, required=True, metavar=("VDD_CSV", "VSS_CSV"))
    parser.add_argument("--macros", required=True, help="name, x0, y0, x1, y1 per line, core first")
    parser.add_argument("--sources", nargs=2, required=True, metavar=("VDD_VSRC", "VSS_VSRC"))
    parser.add_argument("--title", required=True)
    parser.add_argument("--limit-mv", type=float, default=14.0)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--tile", type=float, default=1.08, help="tile edge in um, two rows")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    boxes = []
    with open(arguments.macros) as handle:
        for line in handle:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) == 5:
                boxes.append((fields[0], *map(float, fields[1:])))
    if not boxes or boxes[0][0] != "core":
        sys.exit(f"ir_map: {arguments.macros} does not start with the core")
    _, core_x0, core_y0, core_x1, core_y1 = boxes[0]
    macro_names = {box[0] for box in boxes[1:]}

    tile = arguments.tile
    columns = int(numpy.ceil((core_x1 - core_x0) / tile))
    rows = int(numpy.ceil((core_y1 - core_y0) / tile))
    pixels = 4
    margin = 40
    panel_width = columns * pixels
    panel_height = rows * pixels
    bar_height = 70
    width = 2 * panel_width + 3 * margin
    height = panel_height + 2 * margin + bar_height
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    limit = arguments.limit_mv / 1000.0

    for index, (net, path, source_path) in enumerate(zip(("VDD", "VSS"), arguments.voltages, arguments.sources)):
        names, xs, ys, drops = read_drop(path, net, arguments.supply)
        column = ((xs - core_x0) / tile).astype(int).clip(0, columns - 1)
        row = ((ys - core_y0) / tile).astype(int).clip(0, rows - 1)
        worst = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(worst, (row, column), drops)

        tiles = numpy.empty((rows, columns, 3), dtype=numpy.uint8)
        tiles[:] = EMPTY
        filled = worst >= 0
        tiles[filled] = colour(worst[filled] / limit)
        tiles[worst > limit] = OVER

        # A macro reports one pin, which colours its whole outline.
        macro_drop = {name: drop for name, drop in zip(names, drops) if name in macro_names}
        if len(macro_drop) != len(macro_names):
            sys.exit(f"ir_map: {path} holds {len(macro_drop)} of {len(macro_names)} macros")
        for name, x0, y0, x1, y1 in boxes[1:]:
            fill = OVER if macro_drop[name] > limit else colour(macro_drop[name] / limit)
            tiles[int((y0 - core_y0) / tile):int(numpy.ceil((y1 - core_y0) / tile)),
                  int((x0 - core_x0) / tile):int(numpy.ceil((x1 - core_x0) / tile))] = fill
        panel = numpy.repeat(numpy.repeat(tiles[::-1], pixels, axis=0), pixels, axis=1)
        left = margin + index * (panel_width + margin)
        top = margin
        image[top:top + panel_height, left:left + panel_width] = panel

        def to_pixel(x, y):
            return (left + int((x - core_x0) / tile * pixels),
                    top + panel_height - 1 - int((y - core_y0) / tile * pixels))

        for name, x0, y0, x1, y1 in boxes[1:]:
            px0, py1 = to_pixel(x0, y0)
            px1, py0 = to_pixel(x1, y1)
            rectangle(image, max(px0, left), max(py0, top), min(px1, left + panel_width - 1),
                      min(py1, top + panel_height - 1))
        rectangle(image, left - 1, top - 1, left + panel_width, top + panel_height)

        # Assumed SoC M8 straps of the rail, as ticks on both edges
        heights = set()
        with open(source_path) as handle:
            for line in handle:
                fields = line.split(",")
                if len(fields) >= 4:
                    heights.add(round(float(fields[1]), 3))
        for y in sorted(heights):
            _, py = to_pixel(core_x0, y)
            image[py - 1:py + 2, left - 10:left - 2] = BLACK
            image[py - 1:py + 2, left + panel_width + 2:left + panel_width + 10] = BLACK

        peak = drops.max() * 1000
        text(image, left, 12, f"{net}   worst {peak:.2f} mV ({peak / (arguments.supply * 10):.2f}%)")

    # Colour bar and labels
    bar_left = margin
    bar_top = margin + panel_height + 24
    bar_width = 2 * panel_width + margin
    fractions = numpy.linspace(0.0, 1.0, bar_width)
    image[bar_top:bar_top + 14, bar_left:bar_left + bar_width] = colour(fractions)[None, :, :]
    rectangle(image, bar_left - 1, bar_top - 1, bar_left + bar_width, bar_top + 14)
    for step in range(8):
        value = arguments.limit_mv * step / 7
        x = bar_left + int(step / 7 * (bar_width - 1))
        image[bar_top + 15:bar_top + 20, x] = BLACK
        label = f"{value:.0f}" if step in (0, 7) else f"{value:.1f}"
        text(image, min(x, bar_left + bar_width - 6 * 2 * len(label)), bar_top + 24, label)
    image[bar_top + 44:bar_top + 58, bar_left:bar_left + 14] = OVER
    image[bar_top + 44:bar_top + 58, bar_left + 160:bar_left + 174] = EMPTY
    text(image, bar_left + 20, bar_top + 45, f"> {arguments.limit_mv:.0f} mV")
    text(image, bar_left + 180, bar_top + 45, "no pin")
    text(image, bar_left + 300, bar_top + 45, arguments.title)
    text(image, bar_left + 300 + 12 * (len(arguments.title) + 2), bar_top + 45,
         f"worst drop per {tile:.2f} um tile, mV")

    write_png(arguments.out, image)


if __name__ == "__main__":
    main()
