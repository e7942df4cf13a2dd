#!/usr/bin/env python3
import argparse
import re
import sys

import chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", choices=["cut", "capture", "unreset"], required=True)
    parser.add_argument("--chain", type=int, help="cut, capture: the chain of the flop")
    parser.add_argument("--port", help="unreset: the output that the flop drives")
    parser.add_argument("--flop", help="unreset: the flop itself")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    modules = chains.read_netlists([arguments.netlist])
    top = modules[arguments.top]
    tracer = chains.Tracer(modules, "test_scan_in", "test_scan_out")
    drivers = tracer.drivers(top)

    # cut: the scan input of a flop in the middle of a chain is tied low; capture: its scan
    # enable is tied low, so it loads its functional input while shifting; unreset: the flop
    # behind an output loses its reset
    if arguments.fault == "unreset":
        name = arguments.flop
        net = arguments.port
        while name is None:
            found = drivers.get(net, [])
            if len(found) != 1:
                sys.exit(f"no single driver of {net}")
            driver = found[0][0]
            cell, pins = top.instances[driver]
            if chains.is_scan_flop(cell):
                name = driver
            elif cell.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                net = pins["A"][0]
            else:
                sys.exit(f"{arguments.port} is driven by {cell} {driver}, not by a flop")
        victim, pin, value, place = name, "RESET_B", "1'b1", f"behind {arguments.port or name}"
    else:
        _, _, members = tracer.trace(top, drivers, arguments.chain)
        if not members:
            sys.exit(f"chain {arguments.chain} has no flop in {arguments.top}")
        victim = members[len(members) // 2]
        pin = {"cut": "SCD", "capture": "SCE"}[arguments.fault]
        value = "1'b0"
        place = f"flop {len(members) // 2 + 1} of {len(members)} on chain {arguments.chain}"

    with open(arguments.netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + victim + " " if re.search(r"[^A-Za-z0-9_]", victim) else victim)
    instance = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\." + pin + r"\()([^)]*)\)")
    text, count = instance.subn(r"\g<1>" + value + ")", text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} of {victim} not found")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{arguments.fault}: {pin} of {victim} tied to {value}, {place}")


if __name__ == "__main__":
    main()
