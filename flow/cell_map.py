#!/usr/bin/env python3
"""Cell map of a final layout: macros and partitions in grey, logic in tan, decap cells in blue
and the spare clusters' cells in red, drawn at least three pixels wide. Fill and taps stay white."""
import argparse

from layout_png import BLOCK, DECAP, LOGIC, SPARE, Canvas, placed_size, read_def, read_sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600, help="pixels across the die")
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    sizes = read_sizes(args.lefs)
    canvas = Canvas(die, (die[2] - die[0]) / (args.width - 1))
    counts = {"block": 0, "logic": 0, "decap": 0, "spare": 0}
    spares = []
    for name, master, x, y, orient in components:
        width, height = placed_size(sizes, master, orient)
        if name.startswith("spare_"):
            spares.append((x, y, x + width, y + height))
            counts["spare"] += 1
        elif "decap" in master:
            canvas.fill(x, y, x + width, y + height, DECAP)
            counts["decap"] += 1
        elif master.startswith("RM_IHPSG13") or not master.startswith("sg13g2_"):
            canvas.fill(x, y, x + width, y + height, BLOCK)
            counts["block"] += 1
        elif not master.startswith(("sg13g2_fill", "sg13g2_tap")):
            canvas.fill(x, y, x + width, y + height, LOGIC)
            counts["logic"] += 1
    for box in spares:
        canvas.fill(*box, SPARE, least=3)
    canvas.write(args.png)
    print("cell map: %(block)d macros and partitions, %(logic)d cells, %(decap)d decaps, "
          "%(spare)d spare cells, " % counts + args.png)


if __name__ == "__main__":
    main()
