#!/usr/bin/env python3
"""Routing congestion map of a placed layout as a picture, with the usage
beside each SRAM's pin edge"""

import argparse
import csv
import struct
import sys
import zlib

from check_layout import read_def


def colour(usage):
    """Blue at no use, through green and yellow, to red at full use and beyond"""
    stops = [(0.0, (20, 30, 120)), (40.0, (20, 160, 60)), (70.0, (230, 220, 30)), (90.0, (240, 120, 20)), (100.0, (220, 20, 20))]
    if usage >= stops[-1][0]:
        return stops[-1][1]
    for (u0, c0), (u1, c1) in zip(stops, stops[1:]):
        if usage <= u1:
            t = max(0.0, (usage - u0) / (u1 - u0))
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for p in pixels[y * width:(y + 1) * width] for v in p) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="the router's heat map as CSV: x0,y0,x1,y1,usage in %")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--band", type=float, default=40.0, help="um beside each pin edge")
    parser.add_argument("--scale", type=int, default=3, help="pixels per routing cell")
    args = parser.parse_args()

    print(f"congestion: reading {args.map}", flush=True)
    cells = []
    with open(args.map) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 5:
            sys.exit(f"congestion: {args.map} has no x0,y0,x1,y1,value header")
        for row in reader:
            cells.append(tuple(float(v) for v in row))
    if not cells:
        sys.exit(f"congestion: {args.map} holds no routing cells")
    step = cells[0][2] - cells[0][0]
    columns = int(round(max(c[2] for c in cells) / step))
    lines = int(round(max(c[3] for c in cells) / step))
    grid = [[0.0] * columns for _ in range(lines)]
    for x0, y0, x1, y1, usage in cells:
        grid[int(round(y0 / step))][int(round(x0 / step))] = usage

    # Macros and the side of their pins, by the placed orientation
    design = read_def(args.def_file)
    dbu = design["dbu"]
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_")}
    if not macros:
        sys.exit("congestion: no SRAM in the layout")

    # Picture: north at the top, macro outlines in white
    scale = args.scale
    width, height = columns * scale, lines * scale
    pixels = [(0, 0, 0)] * (width * height)
    for j in range(lines):
        for i in range(columns):
            shade = colour(grid[j][i])
            for dy in range(scale):
                row = (height - 1 - (j * scale + dy)) * width
                for dx in range(scale):
                    pixels[row + i * scale + dx] = shade
    print(f"congestion: {columns} x {lines} routing cells of {step:.1f} um, highest use {max(max(r) for r in grid):.1f}%")

    for name, entry in sorted(macros.items()):
        x, y = entry["at"][0] / dbu, entry["at"][1] / dbu
        box_w, box_h = (191.34, 784.48) if entry["orient"] in ("W", "E", "FW", "FE") else (784.48, 191.34)
        if "2P" in entry["master"]:
            box_w, box_h = (219.77, 685.49) if entry["orient"] in ("W", "E", "FW", "FE") else (685.49, 219.77)
        x0, y0, x1, y1 = (int(v / step * scale) for v in (x, y, x + box_w, y + box_h))
        for px in range(max(0, x0), min(width, x1)):
            for py in (y0, y1 - 1):
                if 0 <= py < height:
                    pixels[(height - 1 - py) * width + px] = (255, 255, 255)
        for py in range(max(0, y0), min(height, y1)):
            for px in (x0, x1 - 1):
                if 0 <= px < width:
                    pixels[(height - 1 - py) * width + px] = (255, 255, 255)

        # Usage in the band beside the pin edge, over the macro's height
        pins_west = entry["orient"] in ("E", "FW")
        band_x0 = x - args.band if pins_west else x + box_w
        band_x1 = x if pins_west else x + box_w + args.band
        band = [grid[j][i] for j in range(lines) for i in range(columns)
                if band_x0 <= (i + 0.5) * step <= band_x1 and y <= (j + 0.5) * step <= y + box_h]
        side = "west" if pins_west else "east"
        print(f"congestion: {name} pin edge ({side}), {args.band:.0f} um band: mean {sum(band) / len(band):.1f}%, "
              f"highest {max(band):.1f}%, {sum(1 for u in band if u >= 90.0)} of {len(band)} cells at 90% or more")

    write_png(args.png, width, height, pixels)
    print(f"congestion: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
