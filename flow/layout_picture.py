#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py  -  placement picture coloured by unit
# ==========================================================================

import argparse
import struct
import sys
import zlib

COLOURS = {
    "u_merge_table": (214, 39, 40),
    "u_sorter":      (255, 127, 14),
    "u_walker":      (44, 160, 44),
    "u_park":        (31, 119, 180),
    "u_intake":      (148, 103, 189),
    "u_release":     (140, 86, 75),
    "u_counters":    (227, 119, 194),
    "u_apb":         (188, 189, 34),
}
OTHER = (127, 127, 127)
UNMARKED = (215, 215, 215)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def fail(message):
    print(f"layout_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def write_png(path, width, height, pixels):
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
    parser = argparse.ArgumentParser(description="placement picture from instance boxes")
    parser.add_argument("boxes", help="CSV written by flow/layout_image.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    arguments = parser.parse_args()

    try:
        with open(arguments.boxes) as handle:
            lines = [line.strip().split(",") for line in handle if line.strip()]
    except OSError as error:
        fail(str(error))
    if not lines or lines[0][0] != "die":
        fail(f"{arguments.boxes} does not start with the die size")
    die_width, die_height = float(lines[0][1]), float(lines[0][2])
    width = int(die_width * arguments.scale) + 1
    height = int(die_height * arguments.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int(x0 * arguments.scale))
        right = min(width - 1, int(x1 * arguments.scale))
        top = max(0, height - 1 - int(y1 * arguments.scale))
        bottom = min(height - 1, height - 1 - int(y0 * arguments.scale))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    boxes = [line for line in lines[1:] if len(line) == 6]
    if len(boxes) != len(lines) - 1:
        fail(f"{arguments.boxes} has malformed lines")
    # With cells of kind "new" (an ECO's), the others are drawn pale and the
    # new ones in their unit's colour on top
    marked = any(kind == "new" for kind, *_ in boxes)
    for kind, unit, *box in boxes:
        if kind == "cell":
            paint(*map(float, box), UNMARKED if marked else COLOURS.get(unit, OTHER))
    for kind, unit, *box in boxes:
        if kind == "new":
            paint(*map(float, box), COLOURS.get(unit, OTHER))
    for kind, unit, *box in boxes:
        if kind == "macro":
            paint(*map(float, box), MACRO)

    write_png(arguments.picture, width, height, pixels)
    news = sum(1 for kind, *_ in boxes if kind == "new")
    print(f"layout_picture: {len(boxes)} instances ({news} new), {width} x {height} pixels, {arguments.picture}")


if __name__ == "__main__":
    main()
