import argparse
import csv
import sys

HEADER = ["kind", "port", "clock", "edge", "ns"]
COMPARED = ["clock_to_output", "clock_to_output_early", "clock_to_output_falling",
            "clock_to_output_falling_early", "setup", "hold"]
KINDS = COMPARED + ["other"]
EDGES = ["rise", "fall"]


def read_figures(path):
    figures = {}
    other = set()
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
            kind, port, clock, edge, text = row
            if kind not in KINDS:
                raise ValueError(f"{path}:{number}: unknown kind {kind}")
            if edge not in EDGES:
                raise ValueError(f"{path}:{number}: unknown edge {edge}")
            if kind == "other":
                other.add(port)
                continue
            try:
                value = float(text)
            except ValueError:
                raise ValueError(f"{path}:{number}: {text!r} is no number") from None
            key = (kind, port, clock, edge)
            if key in figures:
                raise ValueError(f"{path}:{number}: {' '.join(key)} given twice")
            figures[key] = value
    return figures, other


def main():
    parser = argparse.ArgumentParser(description="Port timing of a timing view against its layout")
    parser.add_argument("--layout", required=True, help="figures of the final layout (CSV)")
    parser.add_argument("--view", required=True, help="figures of the timing view (CSV)")
    parser.add_argument("--name", required=True, help="level and corner, for the report")
    parser.add_argument("--percent", type=float, required=True)
    parser.add_argument("--floor-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        layout, layout_other = read_figures(args.layout)
        view, view_other = read_figures(args.view)
    except (OSError, ValueError) as error:
        print(f"FAIL views {args.name}: {error}")
        return 1

    floor = args.floor_ps / 1000.0
    faults = []
    print(f"views {args.name}: the view against the layout, within {args.percent:g}% "
          f"or {args.floor_ps:g} ps")
    print(f"{'figure':<30} {'count':>6} {'worst ns':>9} {'worst %':>8}  worst port")
    for kind in COMPARED:
        keys = sorted(key for key in layout.keys() | view.keys() if key[0] == kind)
        worst = None
        over = 0
        for key in keys:
            name = " ".join(key)
            if key not in view:
                faults.append(f"{name}: no arc in the view")
                continue
            if key not in layout:
                faults.append(f"{name}: in the view only")
                continue
            difference = view[key] - layout[key]
            base = abs(layout[key])
            percent = 100.0 * difference / base if base > 0 else float("inf")
            if abs(difference) > max(args.percent / 100.0 * base, floor):
                over += 1
                faults.append(f"{name}: layout {layout[key]:.4f} ns, view {view[key]:.4f} ns "
                              f"({percent:+.2f}%)")
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, percent, key)
        if worst is None:
            continue
        difference, percent, key = worst
        status = "pass" if over == 0 else "FAIL"
        print(f"{kind:<30} {len(keys):>6} {difference:>+9.4f} {percent:>+8.2f}  "
              f"{key[1]} {key[2]} {key[3]}  {status}")

    if not layout:
        faults.append("the layout gives no figure to compare")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")

    uncompared = sorted(layout_other | view_other)
    if uncompared:
        print("note: not compared, without a clocked path of their own at some edge: "
              f"{' '.join(uncompared)}")
    if faults:
        print(f"FAIL views {args.name}: {len(faults)} of {len(layout.keys() | view.keys())} "
              "figures apart or missing")
        return 1
    print(f"pass views {args.name}: {len(layout)} figures agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
