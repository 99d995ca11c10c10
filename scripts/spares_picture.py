#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spares_picture.py : spare groups over the tile's macros and regions
# ------------------------------------------------------------------------------
"""Draws the die, the macros, the solver region and every spare cell of a
final DEF into a PNG: spare_solver_* in red, spare_aon_* in blue."""

import re
import struct
import sys
import zlib

SCALE = 2.0  # um per pixel

COLOURS = {
    "background": (255, 255, 255),
    "outline": (0, 0, 0),
    "region": (226, 232, 240),
    "macro": (150, 150, 150),
    "solver": (200, 30, 30),
    "aon": (30, 60, 200),
}


def read_def(path):
    units = 1000
    die = None
    regions = []
    macros = []
    spares = []
    section = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in die_match.groups()]
    regions_text = re.search(r"^REGIONS.*?^END REGIONS", text, re.S | re.M)
    if regions_text:
        for match in re.finditer(r"- solver \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions_text.group(0)):
            regions.append([int(value) / units for value in match.groups()])
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        if master.startswith("RM_IHPSG13"):
            macros.append((name, master, x, y))
        elif name.startswith("spare_"):
            spares.append((name, x, y))
    return die, regions, macros, spares


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spares_picture.py DEF PNG MACRO.lef...")
    die, regions, macros, spares = read_def(sys.argv[1])
    sizes = macro_sizes(sys.argv[3:])
    width = int((die[2] - die[0]) / SCALE) + 1
    height = int((die[3] - die[1]) / SCALE) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(lx, ly, ux, uy, colour):
        x0 = max(0, int((lx - die[0]) / SCALE))
        x1 = min(width - 1, int((ux - die[0]) / SCALE))
        y0 = max(0, int((ly - die[1]) / SCALE))
        y1 = min(height - 1, int((uy - die[1]) / SCALE))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in regions:
        fill(*box, COLOURS["region"])
    for name, master, x, y in macros:
        if master not in sizes:
            sys.exit(f"no size for {master}")
        macro_width, macro_height = sizes[master]
        fill(x, y, x + macro_width, y + macro_height, COLOURS["macro"])
    if not spares:
        sys.exit("no spare cell in the layout")
    for name, x, y in spares:
        colour = COLOURS["solver"] if name.startswith("spare_solver_") else COLOURS["aon"]
        fill(x - 4, y - 4, x + 8, y + 8, colour)
    for lx, ly, ux, uy in [(die[0], die[1], die[2], die[1] + SCALE), (die[0], die[3] - SCALE, die[2], die[3]),
                           (die[0], die[1], die[0] + SCALE, die[3]), (die[2] - SCALE, die[1], die[2], die[3])]:
        fill(lx, ly, ux, uy, COLOURS["outline"])
    write_png(sys.argv[2], pixels, width, height)
    print(f"spares picture: {len(spares)} spare cells, {len(macros)} macros, {sys.argv[2]}")


if __name__ == "__main__":
    main()
