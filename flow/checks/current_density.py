import argparse
import math
import os
import sys
from collections import defaultdict

from power_files import (InputError, cut_between, read_def_supply, read_macro_lefs, read_table,
                         read_tech_lef)

CURRENT_COLUMNS = {
    "Node0 Layer": "text",
    "Node0 X location": "length",
    "Node0 Y location": "length",
    "Node1 Layer": "text",
    "Node1 X location": "length",
    "Node1 Y location": "length",
    "Current": "current",
    "Width": "length",
    "Cuts": "count",
}
REQUIRED = [name for name in CURRENT_COLUMNS if name not in ("Width", "Cuts")]

BUCKET_UM = 20.0
EPSILON_UM = 0.0005


class ShapeIndex:
    """Rectangles (layer, x0, y0, x1, y1, ...) by layer and place."""

    def __init__(self, shapes):
        self.buckets = defaultdict(list)
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape[:5]
            for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
                for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                    self.buckets[(layer, i, j)].append(shape)

    def touching(self, layer, start, end):
        """Shapes that hold some part of the segment, each once."""
        found = {}
        for i in range(int(min(start[0], end[0]) // BUCKET_UM), int(max(start[0], end[0]) // BUCKET_UM) + 1):
            for j in range(int(min(start[1], end[1]) // BUCKET_UM), int(max(start[1], end[1]) // BUCKET_UM) + 1):
                for shape in self.buckets.get((layer, i, j), []):
                    found[id(shape)] = shape
        return list(found.values())

    def containing(self, layer, points):
        return [shape for shape in self.touching(layer, points[0], points[-1])
                if all(shape[1] - EPSILON_UM <= x <= shape[3] + EPSILON_UM
                       and shape[2] - EPSILON_UM <= y <= shape[4] + EPSILON_UM for x, y in points)]


def wire_width(index, layer, start, end):
    """Least width along the segment of the metal that holds it.

    Wires that abut or overlap along a segment are joined. Where several wires hold one stretch,
    the widest counts; a wire that the segment only crosses counts with its own width.
    """
    horizontal = abs(start[1] - end[1]) <= EPSILON_UM
    vertical = abs(start[0] - end[0]) <= EPSILON_UM
    if horizontal and vertical:
        raise InputError(f"zero-length segment on {layer} at ({start[0]:.3f}, {start[1]:.3f})")
    hole = InputError(f"no wire on {layer} holds the segment ({start[0]:.3f}, {start[1]:.3f}) to "
                      f"({end[0]:.3f}, {end[1]:.3f})")

    # A solver may join the nodes of a wide wire across; such a piece takes the wire's width.
    # Inside a cell's pin, whose rectangles overlap, the two ends may lie in different ones: the
    # narrower of the two ends then counts.
    if not horizontal and not vertical:
        wires = index.containing(layer, [start, end])
        if wires:
            return max(min(wire[3] - wire[1], wire[4] - wire[2]) for wire in wires)
        ends = [index.containing(layer, [point]) for point in (start, end)]
        if not all(ends):
            raise hole
        return min(max(min(wire[3] - wire[1], wire[4] - wire[2]) for wire in found) for found in ends)

    axis = 0 if horizontal else 1
    level = start[1 - axis]
    low, high = sorted((start[axis], end[axis]))
    pieces = []
    for wire in index.touching(layer, start, end):
        if not wire[2 - axis] - EPSILON_UM <= level <= wire[4 - axis] + EPSILON_UM:
            continue
        first, last = wire[1 + axis], wire[3 + axis]
        if last < low - EPSILON_UM or first > high + EPSILON_UM:
            continue
        along, across = last - first, wire[4 - axis] - wire[2 - axis]
        pieces.append((first, last, across if along >= across else along))

    bounds = sorted({low, high} | {value for piece in pieces for value in piece[:2] if low < value < high})
    width = None
    for left, right in zip(bounds, bounds[1:]):
        middle = (left + right) / 2
        holding = [piece[2] for piece in pieces if piece[0] - EPSILON_UM <= middle <= piece[1] + EPSILON_UM]
        if not holding:
            raise hole
        width = max(holding) if width is None else min(width, max(holding))
    if width is None:
        raise hole
    return width


def main():
    parser = argparse.ArgumentParser(description="supply current density against the LEF's DC limit")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--fraction", type=float, default=0.7)
    parser.add_argument("--via-tolerance", type=float, default=3.0,
                        help="um between a solver's via piece and the via that takes it")
    arguments = parser.parse_args()

    worst = {}
    counts = defaultdict(int)
    stray = defaultdict(int)

    def judge(net, layer, density, unit, place):
        if limits[layer]["dc_limit_ma"] is None:
            raise InputError(f"{layer} has no DCCURRENTDENSITY in {arguments.tech_lef}")
        ratio = density / (arguments.fraction * limits[layer]["dc_limit_ma"])
        counts[(net, layer)] += 1
        if (net, layer) not in worst or ratio > worst[(net, layer)][0]:
            worst[(net, layer)] = (ratio, density, unit, place)

    try:
        layers, lef_vias = read_tech_lef(arguments.tech_lef)
        limits = {layer["name"]: layer for layer in layers}
        tables = {}
        for net in arguments.nets:
            tables[net] = read_table(os.path.join(arguments.ir_dir, f"{net}.current.csv"),
                                     CURRENT_COLUMNS, REQUIRED)

        # The DEF is read only for the widths and cuts that the files lack.
        wire_index = {}
        via_index = {}
        lacking = [("Width" if row["Node0 Layer"] == row["Node1 Layer"] else "Cuts") not in row
                   for rows in tables.values() for row in rows]
        if any(lacking):
            macros = read_macro_lefs(arguments.macro_lefs)
            wires, vias = read_def_supply(arguments.def_file, arguments.nets, lef_vias, macros)
            for net in arguments.nets:
                wire_index[net] = ShapeIndex(wires[net])
                via_index[net] = ShapeIndex(
                    [(cut_between(layers, lower, upper), x - half_x, y - half_y, x + half_x, y + half_y, cuts)
                     for x, y, lower, upper, cuts, half_x, half_y in vias[net]])

        # A solver may split one via into several pieces, so the pieces' currents are summed
        # over the via and shared evenly among its cuts.
        via_current = defaultdict(float)
        for net, rows in tables.items():
            for row in rows:
                start = (row["Node0 X location"], row["Node0 Y location"])
                end = (row["Node1 X location"], row["Node1 Y location"])
                current_ma = abs(row["Current"]) * 1000 * arguments.scale
                if row["Node0 Layer"] == row["Node1 Layer"]:
                    layer = row["Node0 Layer"]
                    if layer not in limits or limits[layer]["type"] != "ROUTING":
                        raise InputError(f"{net}: {layer} is no routing layer of the technology LEF")
                    width = row["Width"] if "Width" in row else wire_width(wire_index[net], layer, start, end)
                    judge(net, layer, current_ma / width, "mA/um", start)
                    continue

                layer = cut_between(layers, row["Node0 Layer"], row["Node1 Layer"])
                if "Cuts" in row:
                    judge(net, layer, current_ma / row["Cuts"], "mA/cut", start)
                    continue
                # The solver may join a via to the nearest node of a wire beside it, so a piece
                # needs only one end on the via's metal.
                found = via_index[net].containing(layer, [start]) + via_index[net].containing(layer, [end])
                if not found:
                    # It may also join the via to the nearest nodes of the wires on both sides,
                    # which can lie outside the via's metal: the nearest via within the
                    # tolerance then takes the piece.
                    low = (min(start[0], end[0]), min(start[1], end[1]))
                    high = (max(start[0], end[0]), max(start[1], end[1]))
                    reach = arguments.via_tolerance
                    near = [(math.hypot(max(0.0, shape[1] - high[0], low[0] - shape[3]),
                                        max(0.0, shape[2] - high[1], low[1] - shape[4])), shape)
                            for shape in via_index[net].touching(layer, (low[0] - reach, low[1] - reach),
                                                                 (high[0] + reach, high[1] + reach))]
                    near = [item for item in near if item[0] <= reach]
                    if near:
                        found = [min(near, key=lambda item: item[0])[1]]
                        stray[(net, layer)] += 1
                if not found:
                    raise InputError(f"{net}: no {layer} via in {arguments.def_file} holds the piece "
                                     f"({start[0]:.3f}, {start[1]:.3f}) to ({end[0]:.3f}, {end[1]:.3f})")
                middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                via = min(found, key=lambda shape: abs((shape[1] + shape[3]) / 2 - middle[0])
                          + abs((shape[2] + shape[4]) / 2 - middle[1]))
                via_current[(net, via)] += current_ma

        for (net, via), current_ma in via_current.items():
            layer, x0, y0, x1, y1, cuts = via
            judge(net, layer, current_ma / cuts, "mA/cut", ((x0 + x1) / 2, (y0 + y1) / 2))
    except InputError as error:
        print(f"FAIL current {arguments.level}: {error}")
        return 1

    print(f"current {arguments.level}: at {arguments.scale:g} x peak against "
          f"{100 * arguments.fraction:.0f}% of the DC limit")
    print(f"{'net':5} {'layer':10} {'items':>7} {'worst':>9} {'limit':>7} {'unit':7} {'used %':>7}  place")
    failed = 0
    order = [layer["name"] for layer in layers]
    for net, layer in sorted(worst, key=lambda key: (key[0], order.index(key[1]))):
        ratio, density, unit, start = worst[(net, layer)]
        limit = arguments.fraction * limits[layer]["dc_limit_ma"]
        verdict = "pass" if ratio <= 1 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{net:5} {layer:10} {counts[(net, layer)]:7d} {density:9.4f} {limit:7.3f} {unit:7} "
              f"{100 * ratio:7.1f}  ({start[0]:.2f}, {start[1]:.2f})  {verdict}")
    for (net, layer), count in sorted(stray.items()):
        print(f"note: {count} {net} {layer} pieces lie beside their via, within "
              f"{arguments.via_tolerance:g} um")
    print(f"{'FAIL' if failed else 'pass'} current {arguments.level}: {failed} of {len(worst)} "
          f"net and layer pairs over the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
