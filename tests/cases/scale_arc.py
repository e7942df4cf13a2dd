import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def scale_numbers(line, factor):
    def scaled(match):
        return '"' + ",".join(f"{float(word) * factor:.5f}" for word in match.group(1).split(",")) + '"'
    return re.sub(r'"([^"]*)"', scaled, line)


def main():
    parser = argparse.ArgumentParser(description="Copy of a Liberty file with one timing arc scaled")
    parser.add_argument("liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        lines = handle.read().split("\n")

    start = next((index for index, line in enumerate(lines)
                  if line == f'    pin("{args.pin}") {{'), None)
    if start is None:
        print(f"scale_arc: no pin {args.pin} in {args.liberty}")
        return 1

    related = kind = None
    in_table = False
    tables = 0
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if re.match(r"    (pin|bus)\(", line) or line == "  }":
            break
        if line == "      timing() {":
            related = kind = None
        elif match := re.match(r'\s*related_pin : "(\S+)";', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(\w+)\(\w+\) \{", line):
            in_table = (match.group(1) in TABLES and related == args.related and kind == args.type)
            tables += in_table
        elif line.strip() == "}":
            in_table = False
        elif in_table:
            lines[index] = scale_numbers(line, args.factor)

    if tables == 0:
        print(f"scale_arc: {args.pin} has no {args.type} arc from {args.related}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scale_arc: {tables} tables of {args.pin} ({args.type} from {args.related}) "
          f"times {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
