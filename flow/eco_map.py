#!/usr/bin/env python3
"""Picture of a change on a routed layout: a window of the base layout beside the same window
of the changed one. Cells are drawn as in the cell map (logic tan, decaps blue, spare cells red,
fill white), and the wires of every net whose DEF statement differs between the two, each net
in a colour of its own; nets that only one layout holds are drawn in that one."""
import argparse
import re

from layout_png import BLOCK, DECAP, LOGIC, SPARE, Canvas, placed_size, read_def, read_sizes

GAP = (255, 255, 255)
NET_COLOURS = [(0, 150, 0), (150, 0, 170), (0, 150, 170), (230, 120, 0), (0, 0, 0), (120, 80, 0)]
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def read_nets(path):
    """{net: statement} of the NETS section, whitespace folded."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit("eco map: no NETS in " + path)
    nets = {}
    for statement in text[text.find("\n", start + 1):end].split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = " ".join(words)
    return nets


def wire_segments(statement, units):
    """The routed wires of a net statement as (x0, y0, x1, y1) in um, vias as points."""
    segments = []
    body = statement.split("+ ROUTED", 1)
    if len(body) < 2:
        return segments
    for part in re.split(r" NEW ", body[1]):
        points = []
        for x, y in POINT.findall(part):
            last = points[-1] if points else (None, None)
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            points.append((px, py))
        if len(points) == 1:
            segments.append((points[0][0], points[0][1], points[0][0], points[0][1]))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            segments.append((x0, y0, x1, y1))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("png")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the window in um")
    parser.add_argument("--pixels-per-um", type=float, default=6.0)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.area
    width = x1 - x0
    gap = width / 20
    # two panels in one canvas: the base at the window, the changed layout one width and a gap east
    canvas = Canvas([x0, y0, x0 + 2 * width + gap, y1], 1.0 / args.pixels_per_um)
    sizes = read_sizes(args.lefs)
    texts = [open(path).read(2000) for path in (args.base_def, args.changed_def)]
    units = [int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)) for text in texts]
    base_nets = read_nets(args.base_def)
    changed_nets = read_nets(args.changed_def)
    names = sorted(n for n in set(base_nets) | set(changed_nets) if base_nets.get(n) != changed_nets.get(n))

    for panel, (path, nets, unit) in enumerate(((args.base_def, base_nets, units[0]),
                                                (args.changed_def, changed_nets, units[1]))):
        shift = panel * (width + gap)
        die, components = read_def(path)
        for name, master, x, y, orient in components:
            w, h = placed_size(sizes, master, orient)
            if x + w < x0 or x > x1 or y + h < y0 or y > y1:
                continue
            if master.startswith(("sg13g2_fill", "sg13g2_tap")):
                continue
            colour = (SPARE if name.startswith("spare_") else DECAP if "decap" in master
                      else BLOCK if not master.startswith("sg13g2_") else LOGIC)
            canvas.fill(max(x, x0) + shift, max(y, y0), min(x + w, x1) + shift, min(y + h, y1), colour)
            # a thin outline between abutted cells
            canvas.fill(max(x, x0) + shift, max(y, y0), max(x, x0) + shift, min(y + h, y1), GAP)
        for index, net in enumerate(names):
            if net not in nets:
                continue
            colour = NET_COLOURS[index % len(NET_COLOURS)]
            for sx0, sy0, sx1, sy1 in wire_segments(nets[net], unit):
                if max(sx0, sx1) < x0 or min(sx0, sx1) > x1 or max(sy0, sy1) < y0 or min(sy0, sy1) > y1:
                    continue
                canvas.fill(max(min(sx0, sx1), x0) + shift, max(min(sy0, sy1), y0),
                            min(max(sx0, sx1), x1) + shift, min(max(sy0, sy1), y1), colour, least=3)
    canvas.fill(x1, y0, x1 + gap, y1, (90, 90, 90))
    canvas.write(args.png)
    for index, net in enumerate(names):
        print("eco map: net %s in colour %s%s" % (net, NET_COLOURS[index % len(NET_COLOURS)],
              "" if net in base_nets else ", new"))
    print("eco map: %d nets differ, %s" % (len(names), args.png))


if __name__ == "__main__":
    main()
