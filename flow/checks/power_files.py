import csv
import math
import re
import tomllib
from collections import defaultdict

UNITS = {
    "length": {"": 1.0, "um": 1.0},
    "voltage": {"": 1.0, "V": 1.0, "mV": 1e-3},
    "current": {"": 1.0, "A": 1.0, "mA": 1e-3, "uA": 1e-6},
    "count": {"": 1.0},
    "text": {"": None},
}


# Every reader raises this on anything that it does not know, so that a changed file format
# stops a check instead of passing it.
class InputError(Exception):
    pass


def read_table(path, columns, required):
    """Rows of a CSV file as dicts of named values, in SI units (lengths in um).

    columns maps each known header name to its kind; a header may add its unit in brackets
    or parentheses, as in "Current (mA)". Only the columns that are not required may be empty.
    """
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")

        # header names and units
        fields = []
        for position, text in enumerate(header):
            match = re.fullmatch(r"\s*([^()\[\]]*?)\s*(?:[(\[]\s*([^)\]]*?)\s*[)\]])?\s*", text)
            name, unit = (match.group(1), match.group(2) or "") if match else (text, "")
            if name not in columns:
                raise InputError(f"{path}: unknown column '{text}' (column {position + 1})")
            kind = columns[name]
            if unit not in UNITS[kind]:
                raise InputError(f"{path}: unknown unit '{unit}' in column '{text}'")
            if any(field[0] == name for field in fields):
                raise InputError(f"{path}: column '{name}' stands twice")
            fields.append((name, kind, UNITS[kind][unit]))
        missing = [name for name in required if name not in [field[0] for field in fields]]
        if missing:
            raise InputError(f"{path}: no column {', '.join(repr(name) for name in missing)}")

        # values
        rows = []
        for row in reader:
            line = reader.line_num
            if len(row) != len(fields):
                raise InputError(f"{path}:{line}: {len(row)} fields, the header has {len(fields)}")
            values = {}
            for (name, kind, scale), text in zip(fields, row):
                text = text.strip()
                if not text and name not in required:
                    continue
                if kind == "text":
                    if not text:
                        raise InputError(f"{path}:{line}: '{name}' is empty")
                    values[name] = text
                    continue
                try:
                    number = float(text)
                except ValueError:
                    raise InputError(f"{path}:{line}: '{name}' is no number: '{text}'")
                if not math.isfinite(number):
                    raise InputError(f"{path}:{line}: '{name}' is {text}")
                if kind == "count" and (number != int(number) or number < 1):
                    raise InputError(f"{path}:{line}: '{name}' is no count: '{text}'")
                values[name] = number * scale
            rows.append(values)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_drop_limit(path):
    """The level's ir_drop_pct from its locked limits."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise InputError(f"{path}: no positive [limits] ir_drop_pct")
    return float(value)


def _after_keywords(statement):
    """A LEF statement without the PORT and END words that may stand before it on its line."""
    words = statement.split()
    while words and words[0] in ("PORT", "END"):
        words = words[1:]
    return words


def read_tech_lef(path):
    """Layers of a technology LEF in order, with their type and DC current limit, and the
    layers, cuts and metal of each fixed via."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)

    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([-+.\deE]+)\s*;", body)
        if re.search(r"\bDCCURRENTDENSITY\b", body) and not density:
            raise InputError(f"{path}: layer {name} has a DCCURRENTDENSITY that is no single value")
        layers.append({
            "name": name,
            "type": kind.group(1),
            "dc_limit_ma": float(density.group(1)) if density else None,
        })

    # fixed vias: lower and upper layer and cuts
    vias = {}
    cut_layers = {layer["name"] for layer in layers if layer["type"] == "CUT"}
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        current = None
        metals = []
        shapes = []
        cuts = 0
        for statement in body.split(";"):
            words = _after_keywords(statement)
            if words[:1] == ["LAYER"]:
                current = words[1]
                if current not in cut_layers:
                    metals.append(current)
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(word) for word in words[-4:])
                if current in cut_layers:
                    cuts += 1
                else:
                    shapes.append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if len(metals) == 2 and cuts > 0:
            vias[name] = (metals[0], metals[1], cuts, shapes)
    if not layers:
        raise InputError(f"{path}: no routing or cut layers")
    return layers, vias


def cut_between(layers, lower, upper):
    """The cut layer between two routing layers that are next to each other."""
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        raise InputError(f"layer {lower if lower not in names else upper} is not in the technology LEF")
    first, last = sorted((names.index(lower), names.index(upper)))
    between = layers[first + 1:last]
    if last - first != 2 or between[0]["type"] != "CUT":
        raise InputError(f"{lower} and {upper} are not joined by one cut layer")
    return between[0]["name"]


def read_macro_lefs(paths):
    """Size and pin rectangles of each macro of the given LEFs, in the macro's own frame."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        text = re.sub(r"#[^\n]*", "", text)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([-.\d]+)\s+BY\s+([-.\d]+)\s*;", body)
            origin = re.search(r"\bORIGIN\s+([-.\d]+)\s+([-.\d]+)\s*;", body)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                shapes = []
                layer = None
                for statement in pin.group(2).split(";"):
                    words = _after_keywords(statement)
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        x0, y0, x1, y1 = (float(word) for word in words[-4:])
                        shapes.append((layer, min(x0, x1) + shift[0], min(y0, y1) + shift[1],
                                       max(x0, x1) + shift[0], max(y0, y1) + shift[1]))
                    elif words[:1] == ["POLYGON"]:
                        shapes.append(None)
                pins[pin.group(1)] = shapes
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def _placed(shape, place, orient, size, path):
    layer, x0, y0, x1, y1 = shape
    px, py = place
    width, height = size
    if orient == "N":
        return (layer, px + x0, py + y0, px + x1, py + y1)
    if orient == "S":
        return (layer, px + width - x1, py + height - y1, px + width - x0, py + height - y0)
    if orient == "FN":
        return (layer, px + width - x1, py + y0, px + width - x0, py + y1)
    if orient == "FS":
        return (layer, px + x0, py + height - y1, px + x1, py + height - y0)
    if orient == "W":
        return (layer, px + height - y1, py + x0, px + height - y0, py + x1)
    if orient == "E":
        return (layer, px + y0, py + width - x1, px + y1, py + width - x0)
    raise InputError(f"{path}: a macro with a supply pin stands in orientation {orient}, which is not read")


def _tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def_supply(path, nets, lef_vias, macros):
    """Wires and vias of the named special nets of a DEF, in um, with the supply pins of the
    placed macros that the nets join.

    Wires are rectangles (layer, x0, y0, x1, y1), the metal of the vias included; vias are
    (x, y, lower, upper, cuts, half width, half height).
    """
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))

    # generated vias: layers, cuts and the metal on either side
    vias_known = dict(lef_vias)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"{path}: unread VIAS entry '{statement.strip()[:60]}'")
        name = words[1]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)\b", statement):
            raise InputError(f"{path}: via {name} has an origin, offset or pattern, which is not read")
        if layers and size and spacing and enclosure:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width, height = int(size.group(1)), int(size.group(2))
            step_x, step_y = int(spacing.group(1)), int(spacing.group(2))
            array_x = (columns * width + (columns - 1) * step_x) / 2
            array_y = (rows * height + (rows - 1) * step_y) / 2
            shapes = []
            for layer, around_x, around_y in ((layers.group(1), enclosure.group(1), enclosure.group(2)),
                                              (layers.group(3), enclosure.group(3), enclosure.group(4))):
                half_x = (array_x + int(around_x)) * scale
                half_y = (array_y + int(around_y)) * scale
                shapes.append((layer, -half_x, -half_y, half_x, half_y))
            vias_known[name] = (layers.group(1), layers.group(3), rows * columns, shapes)
        else:
            raise InputError(f"{path}: via {name} is drawn by shapes, which this check does not read")

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no SPECIALNETS")
    wires = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    connections = {net: defaultdict(set) for net in nets}
    for statement in re.split(r";\s*\n", section.group(1)):
        tokens = _tokens(statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise InputError(f"{path}: unread SPECIALNETS entry '{statement.strip()[:60]}'")
        net = tokens[1]
        if net not in wires:
            continue
        header = statement.split("+")[0]
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            connections[net][component].add(pin)
        _read_special_net(path, net, tokens, scale, vias_known, wires[net], vias[net])
    for net in nets:
        if not wires[net]:
            raise InputError(f"{path}: special net {net} has no wires")

    # supply pins of the macros
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 3 or words[2] not in macros:
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not placed:
            raise InputError(f"{path}: macro {words[1]} is not placed")
        place = (int(placed.group(1)) * scale, int(placed.group(2)) * scale)
        macro = macros[words[2]]
        for net in nets:
            for pin in connections[net].get(words[1], set()) | connections[net].get("*", set()):
                for shape in macro["pins"].get(pin, []):
                    if shape is None:
                        raise InputError(f"{path}: pin {pin} of {words[2]} has a polygon, which is not read")
                    wires[net].append(_placed(shape, place, placed.group(3), macro["size"], path))
    return wires, vias


def _read_special_net(path, net, tokens, scale, vias_known, wires, vias):
    position = 2
    layer = None
    width = 0.0
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position += 2
            if tokens[position - 1] == "SHIELD":
                position += 1
            layer, width, last = tokens[position], float(tokens[position + 1]) * scale, None
            position += 2
        elif token == "NEW":
            layer, width, last = tokens[position + 1], float(tokens[position + 2]) * scale, None
            position += 3
        elif token == "+" and tokens[position + 1] == "RECT":
            rect_layer = tokens[position + 2]
            x0, y0, x1, y1 = (float(tokens[position + i]) * scale for i in (4, 5, 8, 9))
            wires.append((rect_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            position += 11
        elif token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "USE", "SOURCE", "WEIGHT",
                                                         "ORIGINAL", "PATTERN", "ESTCAP", "MASK"):
            position += 3
        elif token == "+" and tokens[position + 1] in ("POLYGON", "VIA"):
            raise InputError(f"{path}: net {net} has a {tokens[position + 1]} shape, which is not read")
        elif token == "(" and layer is None:
            # pins of the net
            position = tokens.index(")", position) + 1
        elif token == "(":
            end = tokens.index(")", position)
            words = tokens[position + 1:end]
            x = last[0] if words[0] == "*" else float(words[0]) * scale
            y = last[1] if words[1] == "*" else float(words[1]) * scale
            if last is not None and width > 0:
                half = width / 2
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if y0 == y1:
                    wires.append((layer, x0, y0 - half, x1, y1 + half))
                elif x0 == x1:
                    wires.append((layer, x0 - half, y0, x1 + half, y1))
                else:
                    raise InputError(f"{path}: net {net} has a diagonal wire on {layer}")
            last = (x, y)
            position = end + 1
        elif token in vias_known:
            if last is None:
                raise InputError(f"{path}: net {net} has via {token} without a place")
            places = [last]
            if tokens[position + 1:position + 2] == ["DO"]:
                columns, rows = int(tokens[position + 2]), int(tokens[position + 4])
                step_x, step_y = float(tokens[position + 6]) * scale, float(tokens[position + 7]) * scale
                places = [(last[0] + i * step_x, last[1] + j * step_y)
                          for i in range(columns) for j in range(rows)]
                position += 7
            lower, upper, cuts, shapes = vias_known[token]
            for x, y in places:
                placed = [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in shapes]
                wires.extend(placed)
                half_x = max(max(abs(shape[1] - x), abs(shape[3] - x)) for shape in placed)
                half_y = max(max(abs(shape[2] - y), abs(shape[4] - y)) for shape in placed)
                vias.append((x, y, lower, upper, cuts, half_x, half_y))
            position += 1
        else:
            raise InputError(f"{path}: net {net}: unread word '{token}'")
