import sys

import klayout.db as db

from tm2_spacing import drawn_layer

# pairs of lines as first width, second width, space and common run in um, of which the first
# and the fourth break the rule
PAIRS = [
    (6.0, 6.0, 4.0, 100.0),
    (6.0, 2.0, 4.0, 40.0),
    (4.0, 4.0, 3.0, 100.0),
    (10.0, 2.0, 4.9, 60.0),
    (5.0, 5.0, 3.0, 100.0),
    (6.0, 6.0, 5.0, 100.0),
]


def main():
    map_file, output = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_sample")
    layer = layout.layer(*drawn_layer(map_file, "TopMetal2"))

    y = 0.0
    for first, second, space, run in PAIRS:
        top.shapes(layer).insert(db.DBox(0, y, run, y + first))
        top.shapes(layer).insert(db.DBox(0, y + first + space, run, y + first + space + second))
        y += first + space + second + 20.0
    layout.write(output)


if __name__ == "__main__":
    main()
