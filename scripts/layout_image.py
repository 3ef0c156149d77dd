# ------------------------------------------------------------------
# layout_image.py: PNG picture drawn from a list of layout boxes
# ------------------------------------------------------------------
#
# Usage: python3 scripts/layout_image.py BOXES PNG

import struct
import sys
import zlib

COLORS = {
    "strap": (200, 230, 200),
    "cell": (120, 140, 170),
    "flop": (40, 70, 130),
    "blockage": (245, 215, 170),
    "macro": (210, 120, 40),
    "pin": (200, 30, 30),
}
PIXELS_PER_UM = 8


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            kind, *values = line.split()
            boxes.append((kind, [float(value) for value in values]))
    return boxes


def write_png(path, width, height, rows):
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    boxes = read_boxes(sys.argv[1])
    die = next(values for kind, values in boxes if kind == "die")
    width = int((die[2] - die[0]) * PIXELS_PER_UM) + 1
    height = int((die[3] - die[1]) * PIXELS_PER_UM) + 1
    rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    # Lower kinds first, so that macros and pins stay on top
    for kind in ("strap", "blockage", "cell", "flop", "macro", "pin"):
        color = bytes(COLORS[kind])
        for box_kind, (x0, y0, x1, y1) in boxes:
            if box_kind != kind:
                continue
            left = max(0, int((x0 - die[0]) * PIXELS_PER_UM))
            right = min(width - 1, max(left, int((x1 - die[0]) * PIXELS_PER_UM) - (kind != "pin")))
            top = max(0, int((die[3] - y1) * PIXELS_PER_UM))
            bottom = min(height - 1, max(top, int((die[3] - y0) * PIXELS_PER_UM) - (kind != "pin")))
            for y in range(top, bottom + 1):
                rows[y][3 * left:3 * (right + 1)] = color * (right - left + 1)
    write_png(sys.argv[2], width, height, rows)


main()
