import argparse
import os
import sys

from power_files import InputError, read_drop_limit, read_table

VOLTAGE_COLUMNS = {
    "Instance": "text",
    "Terminal": "text",
    "Layer": "text",
    "X location": "length",
    "Y location": "length",
    "Voltage": "voltage",
    "Supply": "voltage",
}

# Nodes may stand this far beyond the rail's own voltage before the file counts as solved at
# another supply.
TOLERANCE_V = 0.0005


def worst_node(path, ground, nominal):
    rows = read_table(path, VOLTAGE_COLUMNS, ["Voltage"])
    supplies = {row["Supply"] for row in rows if "Supply" in row}
    if len(supplies) > 1:
        raise InputError(f"{path}: more than one supply: {sorted(supplies)}")
    supply = supplies.pop() if supplies else nominal
    rail = 0.0 if ground else supply

    if ground:
        worst = max(rows, key=lambda row: row["Voltage"])
        drop = worst["Voltage"] - rail
        beyond = min(row["Voltage"] for row in rows) < rail - TOLERANCE_V
    else:
        worst = min(rows, key=lambda row: row["Voltage"])
        drop = rail - worst["Voltage"]
        beyond = max(row["Voltage"] for row in rows) > rail + TOLERANCE_V
    if beyond:
        raise InputError(f"{path}: nodes stand beyond the rail at {rail:.3f} V; the file was "
                         f"solved at another supply, which must be given")
    return worst, drop, supply, len(rows)


def place(row):
    parts = []
    if "Instance" in row:
        parts.append(row["Instance"] + ("/" + row["Terminal"] if "Terminal" in row else ""))
    if "Layer" in row:
        parts.append(row["Layer"])
    if "X location" in row and "Y location" in row:
        parts.append(f"({row['X location']:.2f}, {row['Y location']:.2f})")
    return " ".join(parts) or "-"


def main():
    parser = argparse.ArgumentParser(description="static IR drop per rail against the level's share")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--power", nargs="+", default=[])
    parser.add_argument("--ground", nargs="+", default=[])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--share", type=float, required=True)
    arguments = parser.parse_args()

    failed = 0
    try:
        # The locked limit is at peak power, the plan's share at the scaled power, so the two must
        # agree before either is applied.
        limit_pct = read_drop_limit(arguments.limits)
        if abs(limit_pct * arguments.scale - arguments.share) > 0.005:
            raise InputError(f"{arguments.limits}: ir_drop_pct {limit_pct} times {arguments.scale} "
                             f"is not the share {arguments.share}%")
        rails = [(net, False) for net in arguments.power] + [(net, True) for net in arguments.ground]
        if not rails:
            raise InputError("no rail named")
        results = []
        for net, ground in rails:
            path = os.path.join(arguments.ir_dir, f"{net}.voltage.csv")
            results.append((net,) + worst_node(path, ground, arguments.supply))
    except InputError as error:
        print(f"FAIL ir {arguments.level}: {error}")
        return 1

    print(f"ir {arguments.level}: share {arguments.share:.2f}% at {arguments.scale:g} x peak "
          f"(ir_drop_pct {limit_pct:.2f}% at peak)")
    print(f"{'rail':6} {'supply V':>8} {'nodes':>7} {'peak mV':>8} {'peak %':>7} "
          f"{'x' + format(arguments.scale, 'g') + ' mV':>8} {'x' + format(arguments.scale, 'g') + ' %':>7}  worst node")
    for net, worst, drop, supply, count in results:
        scaled = drop * arguments.scale
        scaled_pct = 100 * scaled / supply
        verdict = "pass" if scaled_pct <= arguments.share else "FAIL"
        failed += verdict == "FAIL"
        print(f"{net:6} {supply:8.3f} {count:7d} {1000 * drop:8.2f} {100 * drop / supply:7.3f} "
              f"{1000 * scaled:8.2f} {scaled_pct:7.3f}  {place(worst)}  {verdict}")
    print(f"{'FAIL' if failed else 'pass'} ir {arguments.level}: {failed} of {len(results)} rails over "
          f"{arguments.share:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
