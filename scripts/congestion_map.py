#!/usr/bin/env python3
# =============================================================================
# congestion_map.py
# Picture and figures of a routing congestion map
# =============================================================================
"""Usage: congestion_map.py MAP.csv DEF PICTURE.png [TITLE]

MAP.csv is the map that flow/congestion.tcl writes (x0, y0, x1, y1 in um and
the use in percent). The picture shows each 2.16 um tile's mean use, from
white (0%) through yellow (60%) and orange (80%) to red (100%) and purple
(over 100%), with the die outline and the macros of DEF in blue. It prints
the share of the core's tiles over 80%, 90% and 100% outside the macros.
Exits 2 on a file that cannot be read.
"""

import re
import struct
import sys
import zlib

TILE = 2.16


def fail(text):
    print(f"congestion_map: {text}")
    sys.exit(2)


def colour(use):
    stops = [(0, (255, 255, 255)), (60, (255, 235, 80)), (80, (255, 150, 30)),
             (100, (220, 20, 20)), (130, (120, 0, 140))]
    if use >= stops[-1][0]:
        return stops[-1][1]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if use <= high:
            t = (use - low) / (high - low)
            return tuple(round(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    try:
        lines = open(sys.argv[1]).read().splitlines()
        deftext = open(sys.argv[2]).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", deftext, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", deftext, re.M)
    if not units or not die or not lines or not lines[0].startswith("x0,y0,x1,y1"):
        fail("map or DEF cannot be read")
    dbu = int(units.group(1))
    width, height = int(die.group(1)) / dbu, int(die.group(2)) / dbu
    sizes = {}
    for lef_size in re.finditer(r"- (\S+) (fakeram7?_\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", deftext):
        sizes[lef_size.group(1)] = (lef_size.group(2), int(lef_size.group(3)) / dbu, int(lef_size.group(4)) / dbu)
    macro_dims = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0),
                  "fakeram7_128x64": (16.72, 21.6)}
    macros = [(x, y, x + macro_dims[m][0], y + macro_dims[m][1]) for m, x, y in sizes.values()
              if m in macro_dims]

    columns, rows = int(width / TILE) + 1, int(height / TILE) + 1
    total = [[0.0] * columns for _ in range(rows)]
    weight = [[0.0] * columns for _ in range(rows)]
    for line in lines[1:]:
        parts = line.split(",")
        if len(parts) != 5:
            fail(f"line cannot be read: {line}")
        x0, y0, x1, y1, use = (float(value) for value in parts)
        area = (x1 - x0) * (y1 - y0)
        column, row = int((x0 + x1) / 2 / TILE), int((y0 + y1) / 2 / TILE)
        if row < rows and column < columns:
            total[row][column] += use * area
            weight[row][column] += area

    def in_macro(x, y):
        return any(a <= x <= c and b <= y <= d for a, b, c, d in macros)

    tiles = over80 = over90 = over100 = 0
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            if not weight[row][column]:
                continue
            x, y = (column + 0.5) * TILE, (row + 0.5) * TILE
            if in_macro(x, y):
                continue
            use = total[row][column] / weight[row][column]
            tiles += 1
            worst = max(worst, use)
            over80 += use > 80
            over90 += use > 90
            over100 += use > 100

    scale = 4
    pixels = []
    for pixel_row in range(rows * scale):
        row = rows - 1 - pixel_row // scale
        line = []
        for pixel_column in range(columns * scale):
            column = pixel_column // scale
            x, y = (pixel_column + 0.5) * TILE / scale, (row + 0.5) * TILE
            use = total[row][column] / weight[row][column] if weight[row][column] else 0.0
            value = colour(use)
            on_edge = any((abs(x - a) < TILE / scale or abs(x - c) < TILE / scale) and b <= y <= d or
                          (abs(y - b) < TILE / 2 or abs(y - d) < TILE / 2) and a <= x <= c and
                          pixel_row % scale == 0 for a, b, c, d in macros)
            line.append((40, 60, 200) if on_edge else value)
        pixels.append(line)
    write_png(sys.argv[3], columns * scale, rows * scale, pixels)
    title = sys.argv[4] if len(sys.argv) == 5 else sys.argv[1]
    print(f"congestion: {title}: {tiles} tiles of {TILE} um outside the macros, worst {worst:.0f}%, "
          f"over 80% {100.0 * over80 / max(tiles, 1):.1f}%, over 90% {100.0 * over90 / max(tiles, 1):.1f}%, "
          f"over 100% {100.0 * over100 / max(tiles, 1):.1f}%")


if __name__ == "__main__":
    main()
