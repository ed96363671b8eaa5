#!/usr/bin/env python3
"""Draws one net's wire in an area by layer, from scripts/jumper_picture.tcl.

Usage: jumper_picture.py SHAPES "x0 y0 x1 y1" OUT.png [TITLE...]
Metal2 is blue, Metal3 green, Metal4 orange, Metal5 red, vias white, the
net's pins yellow outlines; one pixel is 0.05 um.
"""

import os
import struct
import sys
import zlib

import numpy

COLOURS = {
    "Metal1": (120, 120, 120), "Metal2": (60, 110, 255), "Metal3": (40, 200, 80),
    "Metal4": (255, 150, 30), "Metal5": (230, 40, 40),
}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCALE = 20  # pixels per um


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    shapes_file, area, out = sys.argv[1], sys.argv[2], sys.argv[3]
    ax0, ay0, ax1, ay1 = (float(value) for value in area.split())
    width, height = round((ax1 - ax0) * SCALE), round((ay1 - ay0) * SCALE)
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:] = (16, 16, 24)
    shapes = [line.split() for line in open(shapes_file) if line.strip()]

    def box(x0, y0, x1, y1):
        left = max(0, int((x0 - ax0) * SCALE))
        right = min(width, int(round((x1 - ax0) * SCALE)) + 1)
        top = max(0, int((ay1 - y1) * SCALE))
        bottom = min(height, int(round((ay1 - y0) * SCALE)) + 1)
        return left, right, top, bottom

    for layer in ORDER:
        for name, *coords in shapes:
            if name != layer:
                continue
            left, right, top, bottom = box(*map(float, coords))
            if right > left and bottom > top:
                image[top:bottom, left:right] = COLOURS[layer]
    for name, *coords in shapes:
        if name.startswith("Via"):
            left, right, top, bottom = box(*map(float, coords))
            if right > left and bottom > top:
                image[top:bottom, left:right] = (255, 255, 255)
    for name, *coords in shapes:
        if name == "pin":
            left, right, top, bottom = box(*map(float, coords))
            if right > left and bottom > top:
                image[top:bottom, [left, right - 1]] = (255, 230, 0)
                image[[top, bottom - 1], left:right] = (255, 230, 0)
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    write_png(out, image)
    print(f"wrote {out}: {width} x {height} px, {len(shapes)} shapes")


if __name__ == "__main__":
    main()
