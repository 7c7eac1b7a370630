#!/usr/bin/env python3
# Unit map picture

import struct
import sys
import zlib

COLOURS = {
    "macro": (150, 150, 150),
    "pipe0": (230, 80, 80),
    "pipe1": (80, 170, 80),
    "pipe2": (80, 110, 230),
    "pipe3": (200, 160, 40),
    "pipe4": (150, 90, 40),
    "fetch0": (250, 160, 160),
    "fetch1": (160, 230, 160),
    "fetch2": (160, 180, 250),
    "fetch3": (240, 210, 120),
    "fetch4": (210, 170, 130),
    "u_read_port": (170, 90, 200),
    "u_ingest": (40, 180, 190),
    "u_version_manager": (240, 130, 30),
    "u_ahb_slave": (0, 0, 0),
    "u_reg_file": (0, 0, 0),
}
OTHER = (120, 120, 120)
OUTLINE = (60, 60, 60)


def main(dump_path, picture_path, pixels_per_micron=3.0):
    lines = [line.split() for line in open(dump_path) if line.strip()]
    x0, y0, x1, y1, dbu = map(float, lines[0][1:])
    scale = pixels_per_micron / dbu
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    pixels = bytearray(b"\xff" * (width * height * 3))
    print(f"unit_map: {len(lines) - 1} instances on {width} x {height} pixels")

    # Fill one rectangle, given in database units
    def fill(box, colour, outline=None):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, int((box[2] - x0) * scale))
        top = max(0, int(height - (box[3] - y0) * scale))
        bottom = min(height - 1, int(height - (box[1] - y0) * scale))
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                edge = outline and (y in (top, bottom) or x in (left, right))
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(outline if edge else colour)

    # Draw macros with outlines, cells by unit, and leave taps out
    for unit, *corners in lines[1:]:
        if unit == "tap":
            continue
        box = list(map(float, corners[:4]))
        if unit == "macro":
            fill(box, COLOURS["macro"], OUTLINE)
        else:
            fill(box, COLOURS.get(unit, OTHER))

    # Write the PNG
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(picture_path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    print(f"unit_map: wrote {picture_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], *(float(value) for value in sys.argv[3:4]))
