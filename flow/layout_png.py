"""Reading a DEF's die and placed components, and drawing boxes into a PNG, for the layout maps."""
import re
import struct
import sys
import zlib

# the cell maps' colours
DECAP = (70, 110, 220)
SPARE = (220, 30, 30)
LOGIC = (225, 205, 160)
BLOCK = (170, 170, 170)

COMPONENT = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    """The die as x0 y0 x1 y1 in um, and each placed component as (name, master, x, y, orient)."""
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(match.group(1)) if match else 1000
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("layout map: no DIEAREA in " + path)
    die = [int(value) / units for value in match.groups()]
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit("layout map: no COMPONENTS in " + path)
    components = [(name, master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in COMPONENT.findall(text[start:end])]
    return die, components


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(
                r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_size(sizes, master, orient):
    if master not in sizes:
        sys.exit("layout map: no size for " + master)
    width, height = sizes[master]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


class Canvas:
    def __init__(self, die, um_per_pixel):
        self.die = die
        self.scale = um_per_pixel
        self.width = int((die[2] - die[0]) / um_per_pixel) + 1
        self.height = int((die[3] - die[1]) / um_per_pixel) + 1
        self.pixels = bytearray([255]) * (self.width * self.height * 3)

    def fill(self, x0, y0, x1, y1, colour, least=0):
        """A box in um, drawn at least LEAST pixels wide and high round its centre."""
        scale, die = self.scale, self.die
        left, right = (x0 - die[0]) / scale, (x1 - die[0]) / scale
        bottom, top = (y0 - die[1]) / scale, (y1 - die[1]) / scale
        if right - left < least:
            middle = (left + right) / 2
            left, right = middle - least / 2, middle + least / 2
        if top - bottom < least:
            middle = (bottom + top) / 2
            bottom, top = middle - least / 2, middle + least / 2
        colour = bytes(colour)
        for y in range(max(0, int(bottom)), min(self.height, int(top) + 1)):
            row = self.height - 1 - y
            first = max(0, int(left))
            last = min(self.width, int(right) + 1)
            if last > first:
                self.pixels[(row * self.width + first) * 3:(row * self.width + last) * 3] = colour * (last - first)

    def write(self, path):
        width = self.width
        rows = b"".join(b"\x00" + bytes(self.pixels[y * width * 3:(y + 1) * width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))
