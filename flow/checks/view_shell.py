import argparse
import re
import sys

# The shell holds one instance of the view's cell, with a port of the same name and width for
# each of its pins and buses.
TYPE = re.compile(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);')
PORT = re.compile(r'\n    (bus|pin)\("([^"]+)"\) \{\n(?:      bus_type : (\w+);\n)?      direction : (\w+);')


def main():
    parser = argparse.ArgumentParser(description="Verilog shell around the cell of a timing view")
    parser.add_argument("liberty")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    start = text.find(f'cell ("{args.cell}")')
    if start < 0:
        print(f"FAIL shell: no cell {args.cell} in {args.liberty}")
        return 1
    types = {name: (int(high), int(low)) for name, high, low in TYPE.findall(text)}

    ports = []
    for kind, name, bus_type, direction in PORT.findall(text[start:]):
        if kind == "pin" and "[" in name:
            continue
        if direction not in ("input", "output"):
            print(f"FAIL shell: {name} is {direction}")
            return 1
        if kind == "bus" and bus_type not in types:
            print(f"FAIL shell: bus {name} has no type {bus_type}")
            return 1
        ports.append((name, direction, types[bus_type] if kind == "bus" else None))
    if not ports:
        print(f"FAIL shell: {args.cell} has no pins")
        return 1

    with open(args.output, "w") as handle:
        handle.write(f"module {args.cell}_shell ({', '.join(name for name, _, _ in ports)});\n")
        for name, direction, width in ports:
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            handle.write(f"  {direction} {bits}{name};\n")
        connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
        handle.write(f"  {args.cell} u_view ({connections});\nendmodule\n")
    print(f"shell {args.cell}: {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
