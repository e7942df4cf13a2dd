#!/usr/bin/env python3
"""Gate capacitance of decap cells from the kit's cell netlist and MOS models.

C = eps0 * epsroxo * W * L * m / toxo for every transistor of the cell, with the drawn W and L
of the netlist and the oxide thickness of the model that the device's subcircuit instances at
the typical corner. Prints one line a cell, "cell NAME C fF gate A um2", then what was read."""
import argparse
import os
import re
import sys

EPS0 = 8.8541878128e-12
SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class InputError(Exception):
    pass


def number(text):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[munpf]?)", text.strip().lower())
    if not match or match.group(2) == "meg":
        raise InputError(f"not a length: {text}")
    return float(match.group(1)) * SCALE[match.group(2)]


def spice_lines(path):
    """Lines of a SPICE file with continuations joined, each with its first line number."""
    lines = []
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1][1] += " " + line[1:]
            else:
                lines.append([index, line])
    return lines


def cell_devices(path, cell):
    """(name, device, W m, L m, m) of each transistor of the cell's subcircuit."""
    devices = []
    inside = False
    for _, line in spice_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT" and len(words) > 1:
            inside = words[1] == cell
            continue
        if words[0].upper() == ".ENDS":
            if inside:
                break
            continue
        if inside and words[0][0] in "Mm":
            params = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
            if "w" not in params or "l" not in params:
                raise InputError(f"{path}: {cell} {words[0]} has no w or l")
            devices.append((words[0], words[5], number(params["w"]), number(params["l"]),
                            int(params.get("m", "1"))))
    if not devices:
        raise InputError(f"{path}: no transistor in a subcircuit {cell}")
    return devices


def device_model(path, device):
    """The model that the device's subcircuit instances when rfmode is 0, its default."""
    lines = spice_lines(path)
    for position, (line_number, line) in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".subckt" and words[1] == device:
            if "rfmode=0" not in line.replace(" ", ""):
                raise InputError(f"{path}:{line_number}: {device} does not default to rfmode=0")
            break
    else:
        raise InputError(f"{path}: no subcircuit {device}")
    branch = False
    for _, line in lines[position + 1:]:
        text = line.strip()
        if text.lower().startswith(".ends"):
            break
        if re.fullmatch(r"\.if\s*\(\s*rfmode\s*==\s*0\s*\)", text, re.I):
            branch = True
        elif branch and text[:1] in ("N", "n"):
            return text.split()[5]
    raise InputError(f"{path}: {device} instances no model under rfmode == 0")


def model_parameters(path, model, names):
    for line_number, line in spice_lines(path):
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".model" and words[1] == model:
            found = {}
            for name, value in re.findall(r"(\w+)\s*=\s*('[^']*'|\S+)", line):
                if name in names:
                    found[name] = value.strip("'")
            missing = [name for name in names if name not in found]
            if missing:
                raise InputError(f"{path}:{line_number}: model {model} has no {', '.join(missing)}")
            return found
    raise InputError(f"{path}: no model {model}")


def corner_parameters(path, section):
    params = {}
    inside = False
    for _, line in spice_lines(path):
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".lib":
            inside = words[1] == section
        elif len(words) > 1 and words[0].lower() == ".endl":
            if inside:
                return params
        elif inside and words and words[0].lower() == ".param":
            for name, value in re.findall(r"(\w+)\s*=\s*(\S+)", line[len(words[0]):]):
                params[name] = value
    raise InputError(f"{path}: no section {section}")


def evaluate(expression, params, where):
    """A product of numbers and corner parameters, as the models write their toxo."""
    value = 1.0
    for factor in expression.split("*"):
        factor = factor.strip()
        if re.fullmatch(r"[-+]?[0-9.]+(e[-+]?\d+)?", factor, re.I):
            value *= float(factor)
        elif factor in params:
            value *= float(params[factor])
        else:
            raise InputError(f"{where}: cannot evaluate '{factor}' in '{expression}'")
    return value


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    models = os.path.join(kit, "libs.tech/ngspice/models")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", nargs="+")
    parser.add_argument("--netlist", default=os.path.join(kit, "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"))
    parser.add_argument("--devices", default=os.path.join(models, "sg13g2_moslv_mod.lib"))
    parser.add_argument("--parameters", default=os.path.join(models, "sg13g2_moslv_parm.lib"))
    parser.add_argument("--corners", default=os.path.join(models, "cornerMOSlv.lib"))
    parser.add_argument("--corner", default="mos_tt")
    args = parser.parse_args()

    corner = corner_parameters(args.corners, args.corner)
    oxides = {}
    notes = []
    lines = []
    for cell in args.cells:
        devices = cell_devices(args.netlist, cell)
        total = 0.0
        area = 0.0
        details = []
        for name, device, width, length, count in devices:
            if device not in oxides:
                model = device_model(args.devices, device)
                found = model_parameters(args.parameters, model, ["toxo", "epsroxo"])
                where = f"{args.parameters} model {model}"
                tox = evaluate(found["toxo"], corner, where)
                epsr = evaluate(found["epsroxo"], corner, where)
                if not 0.5e-9 < tox < 20e-9:
                    raise InputError(f"{where}: toxo {tox:.4g} m is no gate oxide")
                oxides[device] = (tox, epsr)
                notes.append(f"{device}: model {model} ({args.devices}), toxo = {found['toxo']}, "
                             f"epsroxo = {found['epsroxo']} ({args.parameters}), section {args.corner} "
                             f"of {args.corners}: tox {tox * 1e9:.4f} nm, {EPS0 * epsr / tox * 1e3:.3f} fF/um2")
            tox, epsr = oxides[device]
            gate = width * length * count
            capacitance = EPS0 * epsr * gate / tox
            area += gate
            total += capacitance
            details.append(f"  {name} {device} w {width * 1e6:.3f} um l {length * 1e6:.3f} um m {count}: "
                           f"{gate * 1e12:.3f} um2, {capacitance * 1e15:.2f} fF")
        lines.append(f"cell {cell} {total * 1e15:.2f} fF gate {area * 1e12:.3f} um2")
        lines.extend(details)
    print("\n".join(lines))
    print(f"netlist: {args.netlist}")
    print("\n".join(notes))


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        sys.exit(f"decap capacitance: {error}")
