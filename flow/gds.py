#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# placement blockages and regions have no layout, so the reader's notes on them are expected
BENIGN_WARNINGS = [r"No mapping for purpose '(BLOCKAGE|REGION)' - layer is ignored"]

# DEF orientation as (quarter turns, mirrored at the x axis first)
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FN": (2, True), "FW": (3, True), "FS": (0, True), "FE": (1, True),
}


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_captured(path, label, action):
    # The reader prints its warnings straight to file descriptor 1, so they are caught there.
    with tempfile.TemporaryFile(mode="w+") as capture:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        error = None
        try:
            action()
        except RuntimeError as raised:
            error = raised
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            for number, copy in zip((1, 2), saved):
                os.dup2(copy, number)
                os.close(copy)
        if error is not None:
            fail(f"{label} {path} cannot be read: {error}")
        capture.seek(0)
        messages = [line.rstrip() for line in capture if line.strip()]
    unexpected = [line for line in messages if not any(re.search(pattern, line) for pattern in BENIGN_WARNINGS)]
    if unexpected:
        for line in unexpected[:20]:
            print(f"  {line}", file=sys.stderr)
        fail(f"{len(unexpected)} unexpected reader messages on {label} {path}")
    return len(messages)


def placements(instance):
    if instance.is_complex():
        fail(f"instance of {instance.cell.name} is scaled or turned off the grid")
    if not instance.is_regular_array():
        return [instance.trans]
    return [db.Trans(instance.a * i + instance.b * j) * instance.trans
            for i in range(instance.na) for j in range(instance.nb)]


def cell_content(cell, folded):
    layout = cell.layout()
    shapes = {str(layout.get_info(index)): sorted(shape.to_s() for shape in cell.shapes(index).each())
              for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    instances = sorted(mapped_array(instance, folded).to_s() for instance in cell.each_inst())
    return shapes, instances


def mapped_array(instance, folded):
    array = instance.cell_inst.dup()
    array.cell_index = folded.get(array.cell_index, array.cell_index)
    return array


def children(cell):
    layout = cell.layout()
    return collections.Counter((re.sub(r"(\$\d+)+$", "", layout.cell(instance.cell_index).name), str(placed))
                               for instance in cell.each_inst() for placed in placements(instance))


def sorted_unique(items):
    return sorted(set(items))


# kit layer map

def read_layer_map(path):
    layers = collections.defaultdict(dict)
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or len(words) != 4:
            continue
        name, purposes, number, datatype = words
        pair = (int(number), int(datatype))
        if name == "NAME":
            layers[purposes.split("/")[0]]["label"] = pair
            continue
        purposes = purposes.split(",")
        if "NET" in purposes or "VIA" in purposes:
            layers[name]["wire"] = pair
        elif "PIN" in purposes:
            layers[name]["pin"] = pair
    return layers


# LEF macros

def read_lef_macros(paths, scale):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0, 0), "origin": (0, 0),
                         "foreign": (words[1], 0, 0), "pins": [], "file": path}
                macros[words[1]] = macro
                pin = layer = None
            elif macro is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * scale), round(float(words[2]) * scale))
            elif key == "FOREIGN":
                offset = [round(float(value) * scale) for value in words[2:4]] if len(words) >= 4 else [0, 0]
                macro["foreign"] = (words[1], *offset)
            elif key == "PIN":
                pin = words[1]
            elif key == "OBS":
                pin = layer = None
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                values = words[3:] if words[1] == "MASK" else words[1:]
                x1, y1, x2, y2 = (round(float(value) * scale) for value in values[:4])
                macro["pins"].append((pin, layer, db.Box(x1, y1, x2, y2)))
    return macros


def read_lef_widths(paths, scale):
    widths = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                break
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "WIDTH" and layer is not None and len(words) == 2:
                widths[layer] = round(float(words[1]) * scale)
    return widths


# DEF sections

def def_sections(path):
    sections = {}
    header = {}
    current = None
    lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                current, lines = words[0], []
            elif words[0] == "DESIGN":
                header["design"] = words[1]
            elif words[0] == "UNITS":
                header["units"] = int(words[3])
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            sections[current] = " ".join(lines)
            current = None
        else:
            lines.append(line.split("#")[0])
    return header, sections


def statements(text):
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


def read_components(text):
    components = []
    for tokens in statements(text):
        name, cell = tokens[1], tokens[2]
        placement = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                placement = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components.append((name, cell, placement))
    return components


def read_pins(text):
    pins = []
    for tokens in statements(text):
        name = tokens[1]
        ports = [[]]
        placements = [None]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT" and ports[-1]:
                ports.append([])
                placements.append(None)
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x1, y1, x2, y2 = (int(tokens[index + offset]) for offset in (1, 2, 5, 6))
                ports[-1].append((layer, db.Box(x1, y1, x2, y2)))
                index += 8
                continue
            elif token in ("POLYGON", "VIA"):
                fail(f"pin {name}: {token} shapes are not read by this merge's checks")
            elif token in ("PLACED", "FIXED", "COVER"):
                placements[-1] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
                continue
            index += 1
        for shapes, placement in zip(ports, placements):
            if placement is None:
                if shapes:
                    fail(f"pin {name} has shapes but no placement")
                continue
            x, y, orientation = placement
            turns, mirror = ORIENTATIONS[orientation]
            transform = db.Trans(turns, mirror, x, y)
            pins.append((name, [(layer, transform * box) for layer, box in shapes]))
    return pins


def read_wiring(text, widths):
    wires = []
    vias = collections.Counter()
    for tokens in statements(text):
        net = tokens[1]
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 3 if tokens[index + 1] == "SHIELD" else 2
                while True:
                    layer = tokens[index]
                    index += 1
                    width = 0
                    if tokens[index].isdigit():
                        width = int(tokens[index])
                        index += 1
                    while tokens[index] == "+" or tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                        index += 3 if tokens[index] == "+" else (2 if tokens[index] != "TAPER" else 1)
                    points = []
                    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                        token = tokens[index]
                        if token == "(":
                            x = tokens[index + 1]
                            y = tokens[index + 2]
                            x = points[-1][0] if x == "*" else int(x)
                            y = points[-1][1] if y == "*" else int(y)
                            close = tokens.index(")", index)
                            points.append((x, y))
                            index = close + 1
                        elif token == "RECT":
                            x1, y1, x2, y2 = (int(tokens[index + offset]) for offset in (2, 3, 4, 5))
                            x, y = points[-1]
                            wires.append((net, layer, db.Box(x + x1, y + y1, x + x2, y + y2)))
                            index += 7
                        elif token == "VIRTUAL":
                            close = tokens.index(")", index)
                            points.append((int(tokens[index + 2]), int(tokens[index + 3])))
                            index = close + 1
                        elif token == "MASK":
                            index += 2
                        else:
                            vias[token] += 1
                            index += 1
                    width = width or widths.get(layer, 0)
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if x1 != x2 and y1 != y2:
                            fail(f"net {net}: a diagonal wire on {layer} is not read by this merge's checks")
                        half = width // 2
                        if width and y1 == y2 and x1 != x2:
                            wires.append((net, layer, db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                        elif width and x1 == x2 and y1 != y2:
                            wires.append((net, layer, db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                    if index < len(tokens) and tokens[index] == "NEW":
                        index += 1
                        continue
                    break
                continue
            if tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                fail(f"net {net}: + {tokens[index + 1]} wiring is not read by this merge's checks")
            index += 1
    return wires, vias


def merge(arguments, scale, libraries):
    start = time.time()

    # Via cells carry the level's name, so that a partition's vias never meet the top's vias of
    # the same name but another enclosure.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(arguments.map)
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.via_cellname_prefix = f"{arguments.level}_VIA_"
    config.dbu = 1 / scale
    layout = db.Layout()
    read_captured(arguments.def_file, "DEF", lambda: layout.read(arguments.def_file, options))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.level:
        fail(f"the merge gave top cells {[cell.name for cell in tops]}")

    # A library's subcells that another library holds too come in again with a $N suffix. Equal
    # copies are folded into the first, so a partition's kit cells keep the kit's names.
    folded = {}
    kept = 0
    for index in list(layout.each_cell_bottom_up()):
        copy = layout.cell(index)
        match = re.fullmatch(r"(.+)\$\d+", copy.name)
        original = layout.cell(match.group(1)) if match else None
        if original is None:
            continue
        if cell_content(copy, folded) != cell_content(original, folded):
            kept += 1
            continue
        folded[index] = original.cell_index()
    for cell in list(layout.each_cell()):
        if cell.cell_index() in folded or not any(instance.cell_index in folded for instance in cell.each_inst()):
            continue
        arrays = [(mapped_array(instance, folded), instance.prop_id) for instance in cell.each_inst()]
        cell.clear_insts()
        for array, properties in arrays:
            cell.insert(array, properties)
    layout.delete_cells(list(folded))

    # The file takes its final name only once the checks have passed, so that make never sees a
    # failed merge as done.
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    unchecked = f"{arguments.out}.unchecked"
    write_options = db.SaveLayoutOptions()
    write_options.format = "GDS2"
    # no dates in the file, so that the same layout gives the same bytes
    write_options.gds2_write_timestamps = False
    layout.write(unchecked, write_options)
    merge_seconds = time.time() - start
    print(f"gds: wrote {unchecked}, {os.path.getsize(unchecked)} bytes, "
          f"{len(folded)} copies folded, {kept} differing copies kept, {merge_seconds:.1f} s")
    return unchecked


def check(arguments, unchecked, layer_map, macros, components, used, pins, library_cells,
          special_wires, signal_wires, vias):
    result = db.Layout()
    read_captured(unchecked, "GDS", lambda: result.read(unchecked))
    tops = result.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.level:
        fail(f"{unchecked} has top cells {[cell.name for cell in tops]}")
    top = tops[0]
    problems = []

    def layer_index(pair):
        return result.layer(pair[0], pair[1])

    # instances at the DEF's places, each cell the library's own
    expected = collections.Counter()
    for name, cell, (x, y, orientation) in components:
        macro = macros[cell]
        turns, mirror = ORIENTATIONS[orientation]
        rotation = db.Trans(turns, mirror, 0, 0)
        outline = rotation * db.Box(0, 0, *macro["size"])
        foreign, foreign_x, foreign_y = macro["foreign"]
        offset = db.Trans(macro["origin"][0] + foreign_x, macro["origin"][1] + foreign_y)
        placed = db.Trans(turns, mirror, x - outline.left, y - outline.bottom) * offset
        expected[(foreign, str(placed))] += 1
    found = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(f"{arguments.level}_VIA_"):
            continue
        for placed in placements(instance):
            found[(name, str(placed))] += 1
    missing = expected - found
    extra = found - expected
    if missing or extra:
        problems.append(f"placements: {sum(missing.values())} DEF instances not found in the GDS "
                        f"({next(iter(missing), '')}), {sum(extra.values())} GDS instances not in the DEF "
                        f"({next(iter(extra), '')})")
    for cell_name in sorted({name for name, placed in expected}):
        cell = result.cell(cell_name)
        library, library_cell = library_cells[cell_name]
        if cell is None or cell.is_empty():
            problems.append(f"cell {cell_name} is missing or empty")
            continue
        for index in library.layer_indexes():
            info = library.get_info(index)
            if library_cell.bbox(index) != cell.bbox(result.layer(info)):
                problems.append(f"cell {cell_name} on {info.layer}/{info.datatype} differs from its GDS")
                break
        if children(library_cell) != children(cell):
            problems.append(f"cell {cell_name} has other subcells than its GDS")

    # every LEF pin of a block lies on a pin shape of its layout
    for cell_name in sorted({cell for cell in used if macros[cell]["class"] == "BLOCK"}):
        macro = macros[cell_name]
        cell = result.cell(macro["foreign"][0])
        shift = db.Trans(-macro["origin"][0] - macro["foreign"][1], -macro["origin"][1] - macro["foreign"][2])
        by_layer = collections.defaultdict(list)
        for pin, layer, box in macro["pins"]:
            if "pin" in layer_map.get(layer, {}):
                by_layer[layer_map[layer]["pin"]].append((pin, shift * box))
        misplaced = []
        for pair, shapes in sorted(by_layer.items()):
            drawn = db.Region(cell.begin_shapes_rec(layer_index(pair)))
            drawn.flatten()
            uncovered = db.Region([box for pin, box in shapes]) - drawn
            if not uncovered.is_empty():
                misplaced += [pin for pin, box in shapes if not uncovered.interacting(db.Region(box)).is_empty()]
        checked = sum(1 for pin, layer, box in macro["pins"] if "pin" in layer_map.get(layer, {}))
        if checked == 0:
            problems.append(f"block {cell_name}: no LEF pin shape on a pin layer")
        if misplaced:
            problems.append(f"block {cell_name}: {len(misplaced)} of {checked} LEF pin shapes lie off the "
                            f"GDS pin shapes ({' '.join(sorted_unique(misplaced)[:5])})")
        print(f"gds: block {cell_name}, {checked - len(misplaced)} of {checked} LEF pin shapes on GDS pins")

    # wires, straps and pins of the top cell on the kit's layers
    def cover(label, shapes, purpose):
        by_layer = collections.defaultdict(db.Region)
        for layer, box in shapes:
            by_layer[layer].insert(box)
        for layer, region in sorted(by_layer.items()):
            pair = layer_map[layer][purpose]
            uncovered = region - db.Region(top.shapes(layer_index(pair)))
            if not uncovered.is_empty():
                problems.append(f"{label} on {layer}: {uncovered.count()} pieces not on {pair[0]}/{pair[1]}, "
                                f"at {uncovered.bbox()}")
            print(f"gds: {label} on {layer} ({pair[0]}/{pair[1]}): {region.count()} shapes checked")

    cover("special wires", [(layer, box) for net, layer, box in special_wires], "wire")
    if signal_wires:
        cover("signal wires", [(layer, box) for net, layer, box in signal_wires], "wire")
    cover("pins", [(layer, box) for name, shapes in pins for layer, box in shapes], "pin")

    labels = set()
    for layer, purposes in layer_map.items():
        if "label" in purposes:
            for shape in top.shapes(layer_index(purposes["label"])).each(db.Shapes.STexts):
                labels.add((layer, shape.text_string))
    unlabelled = sorted_unique(name for name, shapes in pins
                               if not any((layer, name) in labels for layer, box in shapes))
    if unlabelled:
        problems.append(f"{len(unlabelled)} pins have no label on their layer ({' '.join(unlabelled[:5])})")

    via_counts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(f"{arguments.level}_VIA_"):
            via_counts[name[len(arguments.level) + 5:]] += len(placements(instance))
    for name, count in sorted(vias.items()):
        cell = result.cell(f"{arguments.level}_VIA_{name}")
        if cell is None or cell.is_empty():
            problems.append(f"via {name} has no geometry")
        elif via_counts[name] != count:
            problems.append(f"via {name}: {count} in the DEF, {via_counts[name]} in the GDS")
    print(f"gds: {len(pins)} pins, {sum(vias.values())} vias, "
          f"{len(expected)} placements checked")

    if problems:
        for problem in problems:
            print(f"  {problem}", file=sys.stderr)
        fail(f"{len(problems)} problems in {unchecked}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--layer-properties")
    parser.add_argument("--check-only", action="store_true", help="check an existing GDS against the DEF")
    arguments = parser.parse_args()
    start = time.time()

    # inputs
    for path in [arguments.def_file, arguments.map, *arguments.lef, *arguments.gds]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    layer_map = read_layer_map(arguments.map)
    header, sections = def_sections(arguments.def_file)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in sections:
            fail(f"{arguments.def_file} has no {name} section")
    if header.get("design") != arguments.level:
        fail(f"{arguments.def_file} holds design {header.get('design')}, not {arguments.level}")
    scale = header["units"]
    macros = read_lef_macros(arguments.lef, scale)
    components = read_components(sections["COMPONENTS"])
    pins = read_pins(sections["PINS"])
    widths = read_lef_widths(arguments.lef, scale)
    special_wires, special_vias = read_wiring(sections["SPECIALNETS"], widths)
    signal_wires, signal_vias = read_wiring(sections.get("NETS", ""), widths)

    # cell layouts
    libraries = []
    library_cells = {}
    for path in arguments.gds:
        library = db.Layout()
        read_captured(path, "GDS", lambda: library.read(path))
        if abs(library.dbu * scale - 1) > 1e-9:
            fail(f"{path} has a unit of {library.dbu} um, the DEF {1 / scale} um")
        libraries.append(library)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, (library, cell))

    # every placed cell needs a LEF macro and a GDS cell
    unplaced = [name for name, cell, placement in components if placement is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")
    used = collections.Counter(cell for name, cell, placement in components)
    no_lef = sorted(cell for cell in used if cell not in macros)
    if no_lef:
        fail(f"no LEF macro for {len(no_lef)} cells: {' '.join(no_lef[:10])}")
    no_gds = sorted(cell for cell in used if macros[cell]["foreign"][0] not in library_cells)
    if no_gds:
        fail(f"no GDS cell for {len(no_gds)} cells: {' '.join(no_gds[:10])}")
    unknown_layers = sorted_unique(layer for layer in
                                   [layer for name, shapes in pins for layer, box in shapes]
                                   + [layer for net, layer, box in special_wires + signal_wires]
                                   if "wire" not in layer_map.get(layer, {}))
    if unknown_layers:
        fail(f"layers not in {arguments.map}: {' '.join(unknown_layers)}")

    # merge and checks
    if arguments.check_only:
        unchecked = arguments.out
    else:
        unchecked = merge(arguments, scale, libraries)
    check(arguments, unchecked, layer_map, macros, components, used, pins, library_cells,
          special_wires, signal_wires, special_vias + signal_vias)
    if not arguments.check_only:
        os.replace(unchecked, arguments.out)

    # picture
    if arguments.picture:
        import klayout.lay as lay
        os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
        view = lay.LayoutView()
        view.load_layout(arguments.out, True)
        if arguments.layer_properties:
            view.load_layer_props(arguments.layer_properties)
        view.max_hier()
        view.zoom_fit()
        outline = view.active_cellview().cell.bbox()
        view.save_image(arguments.picture, 600, round(600 * outline.height() / outline.width()))
        if not os.path.isfile(arguments.picture):
            fail(f"no picture written to {arguments.picture}")

    print(f"gds: {arguments.out} checked, {time.time() - start:.1f} s in all")


if __name__ == "__main__":
    main()
