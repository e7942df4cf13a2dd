import argparse
import re
import sys

SIDES = ("south", "west", "north", "east")
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_macro(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        raise LefError(f"{path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise LefError(f"{path}: {name} has no SIZE")

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pin_name, pin_body = pin.groups()
        use = re.search(r"^\s*USE (\w+) ;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise LefError(f"{path}: pin {pin_name}: cannot read '{line.strip()}'")
                shapes.append((layer, *(float(word) for word in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise LefError(f"{path}: pin {pin_name}: {words[0]} is not read")
        if not shapes:
            raise LefError(f"{path}: pin {pin_name} has no shape")
        pins[pin_name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise LefError(f"{path}: {name} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def sides_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touches = {"south": y0 <= 0.0, "west": x0 <= 0.0, "north": y1 >= height, "east": x1 >= width}
    return {side for side, touch in touches.items() if touch}


def main():
    parser = argparse.ArgumentParser(description="Pin sides and supply layers of a LEF abstract")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--signal-sides", nargs="+", choices=SIDES, required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    try:
        width, height, pins = read_macro(args.lef, args.macro)
    except (OSError, LefError, ValueError) as error:
        print(f"FAIL lef {args.macro}: {error}")
        return 1

    failed = 0
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in SUPPLY_USES}
    supplies = {name: shapes for name, (use, shapes) in pins.items() if use in SUPPLY_USES}
    allowed = set(args.signal_sides)

    # every shape of a signal pin on one of its sides
    off = []
    counts = dict.fromkeys(args.signal_sides, 0)
    for name, shapes in sorted(signals.items()):
        sides = [sides_of(shape, width, height) & allowed for shape in shapes]
        if not all(sides):
            off.append(name)
            continue
        counts[sorted(sides[0])[0]] += 1
    for name in off[:10]:
        print(f"FAIL lef {args.macro}: {name} lies off the {' and '.join(args.signal_sides)} edges")
    status = "pass" if not off and signals else "FAIL"
    failed += status == "FAIL"
    print(f"{status} lef {args.macro}: {len(off)} of {len(signals)} signal pins off the "
          f"{' and '.join(args.signal_sides)} edges "
          f"({', '.join(f'{count} {side}' for side, count in counts.items())})")

    # supply pins, each present and drawn on the supply layer alone
    stray = []
    for name in args.supplies:
        if name not in supplies:
            print(f"FAIL lef {args.macro}: no supply pin {name}")
            failed += 1
            continue
        layers = sorted({shape[0] for shape in supplies[name]})
        if layers != [args.supply_layer]:
            stray.append(name)
            print(f"FAIL lef {args.macro}: {name} has shapes on {', '.join(layers)}")
        else:
            print(f"pass lef {args.macro}: {name} has {len(supplies[name])} shapes, "
                  f"all on {args.supply_layer}")
    extra = sorted(set(supplies) - set(args.supplies))
    if extra:
        print(f"FAIL lef {args.macro}: supply pins not asked for: {' '.join(extra)}")
        failed += 1
    if stray:
        print(f"FAIL lef {args.macro}: {len(stray)} of {len(args.supplies)} supply pins with "
              f"shapes off {args.supply_layer}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
