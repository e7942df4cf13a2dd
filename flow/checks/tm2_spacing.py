import argparse
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def drawn_layer(map_file, name):
    """GDS layer and datatype of a layer's drawn shapes, from the kit's LEF/DEF layer map."""
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    raise ValueError(f"{map_file}: no drawn layer {name}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR)")
    parser.add_argument("layout", help="GDS, or DEF with --lefs")
    parser.add_argument("--map", required=True)
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--markers", help="text file of the markers")
    arguments = parser.parse_args()

    try:
        gds_layer, datatype = drawn_layer(arguments.map, "TopMetal2")
        layout = db.Layout()
        options = db.LoadLayoutOptions()
        if arguments.layout.lower().endswith(".def"):
            if not arguments.lefs:
                raise ValueError("a DEF needs its LEFs")
            config = options.lefdef_config
            config.map_file = arguments.map
            config.lef_files = arguments.lefs
            config.read_lef_with_def = False
            options.lefdef_config = config
        layout.read(arguments.layout, options)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL tm2: {error}")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL tm2: {arguments.layout} has {len(tops)} top cells")
        return 1
    index = layout.find_layer(gds_layer, datatype)
    if index is None:
        print(f"FAIL tm2: {arguments.layout} has no layer {gds_layer}/{datatype} (TopMetal2)")
        return 1
    metal = db.Region(tops[0].begin_shapes_rec(index)).merged()
    if metal.is_empty():
        print(f"FAIL tm2: no TopMetal2 shapes on {gds_layer}/{datatype}")
        return 1

    # Shrinking and growing back by half of 5 um keeps only the parts wider than 5 um; a line
    # of exactly 5 um vanishes, as the rule asks.
    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    # Shielding is off because the wide parts lie on the metal itself, whose coincident edges
    # would otherwise hide every pair. Two wide lines give each pair twice, so pairs are kept once.
    found = wide.separation_check(metal, round(SPACE_UM / dbu), shielded=False,
                                  min_projection=round(RUN_UM / dbu) + 1)
    markers = {}
    for pair in found.each():
        key = tuple(sorted((str(pair.first), str(pair.second))))
        markers.setdefault(key, pair)

    print(f"tm2 {arguments.layout}: {tops[0].name}, TopMetal2 {gds_layer}/{datatype}, "
          f"{metal.count()} shapes, {wide.count()} parts wider than {WIDE_UM:g} um")
    lines = []
    for pair in markers.values():
        box = pair.bbox()
        lines.append(f"space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                     f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if arguments.markers:
        with open(arguments.markers, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    for line in lines[:20]:
        print("  " + line)
    if len(lines) > 20:
        print(f"  and {len(lines) - 20} more")
    verdict = "FAIL" if lines else "pass"
    print(f"{verdict} tm2: {len(lines)} places under {SPACE_UM:g} um beside a line wider than "
          f"{WIDE_UM:g} um over more than {RUN_UM:g} um")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
