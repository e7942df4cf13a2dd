#!/usr/bin/env python3
"""Congestion map of a global route: the die with its macros, and every gcell edge that the
router's congestion report lists, red for vertical and blue for horizontal overflow."""
import argparse
import re
import sys

from layout_png import Canvas, placed_size, read_def, read_sizes

VIOLATION = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    sizes = read_sizes(args.lefs)
    canvas = Canvas(die, args.um_per_pixel)
    for name, master, x, y, orient in components:
        if master.startswith("RM_IHPSG13"):
            width, height = placed_size(sizes, master, orient)
            canvas.fill(x, y, x + width, y + height, (200, 200, 200))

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
        canvas.fill(float(x0), float(y0), float(x1), float(y1), colour)
    canvas.write(args.png)
    print("congestion map: %d gcell edges, %d tracks over, %s" % (len(found), total, args.png))


if __name__ == "__main__":
    main()
