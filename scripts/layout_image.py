#!/usr/bin/env python3
# ==============================================================================
# layout_image.py : small placement picture from a box listing
# ==============================================================================

import struct
import sys
import zlib

WIDTH = 800


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(listing, image):
    boxes = [line.split() for line in open(listing)]
    die = next([float(value) for value in box[1:]] for box in boxes if box[0] == "die")
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    cover = [0.0] * (WIDTH * height)
    pixels = bytearray([255] * (WIDTH * height * 3))

    def span(x0, y0, x1, y1):
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        top, bottom = height - max(int(y0 * scale) + 1, int(y1 * scale)), height - int(y0 * scale)
        return range(max(left, 0), min(right, WIDTH)), range(max(top, 0), min(bottom, height))

    # Cell density, darker where the rows are full
    for kind, *values in boxes:
        if kind == "cell":
            x0, y0, x1, y1 = map(float, values)
            share = (x1 - x0) * (y1 - y0) * scale * scale
            columns, rows = span(x0, y0, x1, y1)
            each = share / max(1, len(columns) * len(rows))
            for y in rows:
                for x in columns:
                    cover[y * WIDTH + x] += each
    for index, value in enumerate(cover):
        level = min(1.0, value)
        pixels[index * 3:index * 3 + 3] = bytes((int(255 - 175 * level), int(255 - 140 * level), int(255 - 60 * level)))

    colours = {"macro": (230, 160, 60), "pin": (200, 30, 30), "clock": (20, 140, 20)}
    for kind, *values in boxes:
        if kind in colours:
            columns, rows = span(*map(float, values))
            for y in rows:
                for x in columns:
                    edge = kind == "macro" and (x in (columns[0], columns[-1]) or y in (rows[0], rows[-1]))
                    pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = bytes((90, 50, 10) if edge else colours[kind])
    write_png(image, WIDTH, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
