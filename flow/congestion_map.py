#!/usr/bin/env python3
"""Congestion map of a global route: the die with its macros, and every gcell edge that the
router's congestion report lists, red for vertical and blue for horizontal overflow."""
import argparse
import re
import struct
import sys
import zlib

VIOLATION = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_def(path):
    units, die, macros, masters = 1000, None, [], {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("congestion map: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    for name, x, y, orient in re.findall(
            r"- \S+ (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if name.startswith("RM_IHPSG13"):
            macros.append((name, int(x) / units, int(y) / units, orient))
    return die, macros


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    sizes = read_sizes(args.lefs)
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int((y0 - die[1]) / scale)), min(height, int((y1 - die[1]) / scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int((x0 - die[0]) / scale)), min(width, int((x1 - die[0]) / scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for name, x, y, orient in macros:
        if name not in sizes:
            sys.exit("congestion map: no size for " + name)
        w, h = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, (200, 200, 200))

    text = open(args.report).read()
    found = VIOLATION.findall(text)
    if text.count("violation type:") != len(found):
        sys.exit("congestion map: %d entries, %d read" % (text.count("violation type:"), len(found)))
    total = 0
    for direction, capacity, usage, congestion, x0, y0, x1, y1 in found:
        level = min(int(congestion), 4)
        total += int(congestion)
        shade = 255 - 50 * level
        colour = (255, shade - 40, shade - 40) if direction == "Vertical" else (shade - 40, shade - 40, 255)
        fill(float(x0), float(y0), float(x1), float(y1), colour)
    write_png(args.png, width, height, pixels)
    print("congestion map: %d gcell edges, %d tracks over, %s" % (len(found), total, args.png))


if __name__ == "__main__":
    main()
