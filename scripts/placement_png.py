#!/usr/bin/env python3
# Placement picture from a DEF, cells coloured by unit

import argparse
import re
import struct
import zlib

UNIT_COLOURS = [
    ("g_lane[0]", (220, 60, 60)),
    ("g_lane[1]", (240, 140, 60)),
    ("u_crossbar_west", (60, 120, 220)),
    ("u_crossbar_east", (60, 180, 220)),
    ("u_sequencer", (150, 80, 200)),
    ("u_peak", (60, 170, 90)),
    ("u_formatter", (200, 180, 40)),
    ("u_result", (120, 120, 40)),
    ("u_regs", (140, 90, 60)),
    ("u_cdc", (180, 120, 90)),
]
MACRO_COLOUR = (250, 225, 120)
OTHER_COLOUR = (150, 150, 150)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)

parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG, cells coloured by unit")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", required=True, help="LEF files giving the cell and macro sizes")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Read cell sizes from the LEFs
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed components
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
print(f"placement_png: {len(placed)} placed components, die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")

# Rasterize
scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[BACKGROUND] * args.width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    left = max(0, int((x0 - die[0]) * scale))
    right = min(args.width - 1, int((x1 - die[0]) * scale))
    top = max(0, int((die[3] - y1) * scale))
    bottom = min(height - 1, int((die[3] - y0) * scale))
    for row in range(top, bottom + 1):
        line = pixels[row]
        for column in range(left, right + 1):
            line[column] = colour


macros = []
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, tall = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, tall = tall, width
    x0 = int(x) / units
    y0 = int(y) / units
    if width * tall > 1000:
        macros.append((x0, y0, x0 + width, y0 + tall))
        continue
    name = name.replace("\\", "")
    colour = OTHER_COLOUR
    for prefix, unit_colour in UNIT_COLOURS:
        if name.startswith(prefix):
            colour = unit_colour
            break
    fill(x0, y0, x0 + width, y0 + tall, colour)
for x0, y0, x1, y1 in macros:
    fill(x0, y0, x1, y1, MACRO_COLOUR)
    fill(x0, y0, x1, y0 + 1.5 / scale, OUTLINE)
    fill(x0, y1 - 1.5 / scale, x1, y1, OUTLINE)
    fill(x0, y0, x0 + 1.5 / scale, y1, OUTLINE)
    fill(x1 - 1.5 / scale, y0, x1, y1, OUTLINE)

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(args.png, "wb").write(png)
print(f"placement_png: wrote {args.png} ({args.width} x {height}, {len(macros)} macros)")
