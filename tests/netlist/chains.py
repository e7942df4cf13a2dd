#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# the flops of the layout's spare cell clusters, which join no chain
SPARE = re.compile(r"spare_\d+_")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(plain(tokens[position + 1]))
            position = tokens.index(";", position) + 1
            position = read_body(module, tokens, position)
            modules[module.name] = module
    return modules


def read_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
    return (msb, lsb), position + 5


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_expression(module, tokens, position):
    """Return the bits of an expression, MSB first, and the position after it."""
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(module, tokens, position)
            result += part
            if tokens[position] == ",":
                position += 1
        return result, position + 1
    if "'" in token:
        size, literal = token.split("'")
        base, digits = literal[0].lower(), literal[1:].replace("_", "").lower()
        if base != "b":
            digits = format(int(digits, {"h": 16, "d": 10}[base]), "b")
        digits = digits.rjust(int(size), "0")[-int(size):]
        return [f"1'b{digit}" for digit in digits], position + 1
    name = plain(token)
    position += 1
    if tokens[position] == "[" and not token.startswith("\\"):
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            msb, lsb = int(index), int(tokens[position + 3])
            return bits(name, (msb, lsb)), position + 5
        return [f"{name}[{index}]"], position + 3
    return bits(name, module.widths.get(name)), position


def read_body(module, tokens, position):
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            width, position = read_range(tokens, position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    module.widths[name] = width
                    if keyword == "input":
                        module.inputs[name] = width
                    elif keyword == "output":
                        module.outputs[name] = width
                position += 1
            position += 1
        elif keyword == "assign":
            target, position = read_expression(module, tokens, position + 1)
            source, position = read_expression(module, tokens, position + 1)
            module.assigns.update(zip(target, source))
            position += 1
        else:
            cell, name = keyword, plain(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = plain(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = read_expression(module, tokens, position)
                position += 1
            module.instances[name] = (cell, pins)
            position += 2
    return position + 1


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.traced = {}

    def drivers(self, module):
        table = {}
        for name, (cell, pins) in module.instances.items():
            child = self.modules.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    if pin not in child.outputs:
                        continue
                    for index, net in enumerate(nets):
                        table.setdefault(net, []).append((name, pin, len(nets) - 1 - index))
                elif pin in CELL_OUTPUTS:
                    for net in nets:
                        table.setdefault(net, []).append((name, pin, 0))
        return table

    def chains(self, module_name):
        """Per chain of the module: flop count, inversion, flops of this module on it."""
        if module_name in self.traced:
            return self.traced[module_name]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        width = module.outputs[self.scan_out]
        count = abs(width[0] - width[1]) + 1
        result = []
        for chain in range(count):
            result.append(self.trace(module, drivers, chain))
        self.traced[module_name] = result
        return result

    def trace(self, module, drivers, chain):
        net = f"{self.scan_out}[{chain}]"
        length, inverted, flops = 0, 0, []
        for _ in range(len(module.instances) + len(module.assigns) + 1):
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net.split("[")[0] == self.scan_in and net.split("[")[0] in module.inputs:
                if net != f"{self.scan_in}[{chain}]":
                    raise ChainError(f"{module.name} chain {chain} starts at {net}")
                return length, inverted, flops
            found = drivers.get(net, [])
            if len(found) != 1:
                raise ChainError(f"{module.name} chain {chain}: net {net} has {len(found)} drivers "
                                 f"after {length} flops")
            name, pin, bit = found[0]
            cell, pins = module.instances[name]
            if cell in self.modules:
                inner_length, inner_inverted, _ = self.chains(cell)[bit]
                if pin != self.scan_out:
                    raise ChainError(f"{module.name} chain {chain}: reached {name} pin {pin}")
                length += inner_length
                inverted ^= inner_inverted
                inputs = pins[self.scan_in]
                net = inputs[len(inputs) - 1 - bit]
            elif is_scan_flop(cell):
                length += 1
                inverted ^= pin == "Q_N"
                flops.append(name)
                net = pins["SCD"][0]
            elif cell.startswith("sg13g2_dllrq"):
                net = pins["D"][0]
            elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"][0]
            elif cell.startswith("sg13g2_inv_"):
                inverted ^= 1
                net = pins["A"][0]
            else:
                raise ChainError(f"{module.name} chain {chain}: reached {cell} {name} pin {pin} "
                                 f"after {length} flops")
        raise ChainError(f"{module.name} chain {chain} loops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="test_scan_in")
    parser.add_argument("--scan-out", default="test_scan_out")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    tracer = Tracer(modules, arguments.scan_in, arguments.scan_out)
    try:
        chains = tracer.chains(arguments.top)
    except ChainError as error:
        sys.exit(f"scan chains: {error}")

    # every scan flop of every module but the spares lies on exactly one chain
    failed = False
    for name in tracer.traced:
        module = modules[name]
        flops = {inst for inst, (cell, _) in module.instances.items()
                 if is_scan_flop(cell) and not SPARE.match(inst)}
        on_chains = [flop for _, _, members in tracer.traced[name] for flop in members]
        if len(on_chains) != len(set(on_chains)):
            print(f"scan chains: {name} has flops on more than one chain")
            failed = True
        missing = flops - set(on_chains)
        if missing:
            print(f"scan chains: {name} leaves {len(missing)} of {len(flops)} scan flops off its "
                  f"chains, for example {sorted(missing)[0]}")
            failed = True

    with open(arguments.output, "w") as out:
        for chain, (length, inverted, members) in enumerate(chains):
            out.write(f"{chain} {length} {inverted}\n")
            print(f"chain {chain}: {length} flops ({len(members)} in {arguments.top})"
                  f"{', inverted' if inverted else ''}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
