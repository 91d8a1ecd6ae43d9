#!/usr/bin/env python3
"""Checks that the hand-off views of a routed block are complete and agree with each other."""

import argparse
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_text(path, stop=None):
    """The file's text, up to the first line that matches stop; None if it is missing or empty."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{os.path.basename(path)} is missing or empty")
        return None
    if stop is None:
        with open(path, errors="replace") as stream:
            return stream.read()
    lines = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if re.match(stop, line):
                break
            lines.append(line)
    return "".join(lines)


def bits(name, msb, lsb):
    if not msb:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def netlist(text, design):
    """Port bits and instance names of the design's module."""
    module = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"the netlist has no module {design}")
        return set(), set()
    body = module.group(1)
    ports = set()
    for _, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.update(bits(name.strip(), msb, lsb))
    instances = set()
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.add(name.lstrip("\\"))
    return ports, instances


def die_of_def(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no die area")
        return None
    x1, y1, x2, y2 = (int(value) / int(units.group(1)) for value in die.groups())
    return x2 - x1, y2 - y1


def check_lef(text, name, design, ports, die, supply_layer, closed_layers):
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{name} has no macro {design}")
        return
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{name} has no size")
    elif die and (abs(float(size.group(1)) - die[0]) > 0.0005 or abs(float(size.group(2)) - die[1]) > 0.0005):
        fail(f"{name} is {float(size.group(1)):.3f} by {float(size.group(2)):.3f} um, the DEF's die "
             f"{die[0]:.3f} by {die[1]:.3f} um")

    pins = {}
    for pin, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        pins[pin] = (use.group(1) if use else "SIGNAL", set(re.findall(r"^\s*LAYER\s+(\S+)", block, re.M)))
    signals = {pin for pin, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    for port in sorted(ports - signals):
        fail(f"{port} is not a pin of {name}")
    for pin in sorted(signals - ports):
        fail(f"{name} has a pin {pin} that the netlist lacks")
    for use in ("POWER", "GROUND"):
        supplies = [pin for pin, (kind, _) in pins.items() if kind == use]
        if not supplies:
            fail(f"{name} has no {use.lower()} pin")
        for pin in supplies:
            if pins[pin][1] != {supply_layer}:
                fail(f"{name} has supply pin {pin} on {' '.join(sorted(pins[pin][1]))}, not {supply_layer} alone")

    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)", obstructions.group(1), re.M)) if obstructions else set()
    for layer in closed_layers:
        if layer not in layers:
            fail(f"{name} has no obstruction on {layer}")
    for layer in sorted(layers - set(closed_layers) - {"OVERLAP"}):
        fail(f"{name} has an obstruction on {layer}")


def conditions(text):
    """{name: (voltage, temperature)} of the operating conditions, the default's name and the nominal values."""
    groups = {}
    for group, body in re.findall(r"operating_conditions\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        voltage = re.search(r"\bvoltage\s*:\s*([-\d.eE+]+)", body)
        temperature = re.search(r"\btemperature\s*:\s*([-\d.eE+]+)", body)
        if voltage and temperature:
            groups[group.strip()] = (float(voltage.group(1)), float(temperature.group(1)))
    default = re.search(r"default_operating_conditions\s*:\s*\"?([^\";\s]+)", text)
    nominal = [re.search(rf"nom_{key}\s*:\s*([-\d.eE+]+)", text) for key in ("voltage", "temperature")]
    nominal = tuple(float(match.group(1)) for match in nominal) if all(nominal) else None
    return groups, default.group(1) if default else None, nominal


def corner_conditions(path, corner):
    text = read_text(path, stop=r"^\s*cell\s*\(")
    if text is None:
        return None
    groups, default, _ = conditions(text)
    if default not in groups:
        fail(f"the {corner} corner's library {path} has no default operating conditions")
        return None
    return groups[default]


def check_liberty(text, name, design, ports, corner, expected):
    groups, default, nominal = conditions(text)
    if default is None or default not in groups:
        fail(f"{name} has no default operating conditions")
    elif expected:
        voltage, temperature = groups[default]
        if abs(voltage - expected[0]) > 1e-6 or abs(temperature - expected[1]) > 1e-6:
            fail(f"{name} is at {voltage:g} V and {temperature:g} C, not the {corner} corner's "
                 f"{expected[0]:g} V and {expected[1]:g} C")
        if nominal is None or abs(nominal[0] - expected[0]) > 1e-6 or abs(nominal[1] - expected[1]) > 1e-6:
            fail(f"{name} has nominal values other than the {corner} corner's")

    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text)
    if not cell:
        fail(f"{name} has no cell {design}")
        return
    body = text[cell.end():]
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)", body))
    for bus, bus_type in re.findall(r"\bbus\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)", body):
        if any(pin.startswith(bus + "[") for pin in pins):
            continue
        width = re.search(rf"\btype\s*\(\s*\"?{re.escape(bus_type)}\"?\s*\)\s*\{{(.*?)\}}", text, re.S)
        if width:
            msb = re.search(r"bit_from\s*:\s*(\d+)", width.group(1))
            lsb = re.search(r"bit_to\s*:\s*(\d+)", width.group(1))
            if msb and lsb:
                pins.update(bits(bus, msb.group(1), lsb.group(1)))
    for port in sorted(ports - pins):
        fail(f"{name} has no pin {port}")
    for pin in sorted(pins - ports):
        fail(f"{name} has a pin {pin} that the netlist lacks")


def check_sdc(text, name, ports, instances):
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.match(r"\s*(source|read_sdc|package\s+require|load)\b", code):
            fail(f"{name} sources another file at line {number}: {line.strip()}")
        elif re.search(r"(^|[\s{\"\[])(/|~/|\$::env|\$env)", code):
            fail(f"{name} names a path outside the views at line {number}: {line.strip()}")
    named = {"ports": set(), "pins": set()}
    for kind, names in re.findall(r"get_(ports|pins)\s+(\{[^}]*\}|[^\s\]]+)", text):
        named[kind].update(name.replace("\\", "") for name in names.strip("{}").split())
    for port in sorted(named["ports"]):
        if "*" not in port and port not in ports:
            fail(f"{name} names port {port}, which the netlist lacks")
    for pin in sorted(named["pins"]):
        if pin.rsplit("/", 1)[0] not in instances:
            fail(f"{name} names pin {pin}, whose instance the netlist lacks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY of the kit at that corner")
    parser.add_argument("--capacitance-scale", action="append", default=[],
                        help="NAME=FACTOR by which the sign-off scales extracted capacitance at that corner (default 1)")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--closed-layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    arguments = parser.parse_args()

    design = arguments.design
    corners = dict(entry.split("=", 1) for entry in arguments.corner)
    scales = {name: float(factor) for name, factor in (entry.split("=", 1) for entry in arguments.capacitance_scale)}
    for name in scales:
        if name not in corners:
            fail(f"a capacitance scale is given for {name}, which is no corner of the views")
    view = lambda suffix: os.path.join(arguments.views, design + suffix)

    if not os.path.isfile(view(".gds")) or os.path.getsize(view(".gds")) == 0:
        fail(f"{design}.gds is missing or empty")
    ports, instances = set(), set()
    text = read_text(view(".v"))
    if text is not None:
        ports, instances = netlist(text, design)
        if not ports:
            fail(f"{design}.v has no ports")

    def_text = read_text(arguments.def_file, stop=r"^\s*(COMPONENTS|ROW|TRACKS)\b")
    die = die_of_def(def_text, arguments.def_file) if def_text else None
    text = read_text(view(".lef"))
    if text is not None:
        check_lef(text, f"{design}.lef", design, ports, die, arguments.supply_layer, arguments.closed_layers)

    for corner, kit_library in corners.items():
        expected = corner_conditions(kit_library, corner)
        text = read_text(view(f"_{corner}.spef"), stop=r"^\*NAME_MAP|^\*PORTS|^\*D_NET")
        if text is not None:
            header = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)", text, re.M)
            if not header or header.group(1) != design:
                fail(f"{design}_{corner}.spef is not the parasitics of {design}")
            units = re.findall(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$", text, re.M)
            picofarads = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
            if len(units) != 1 or units[0][1].upper() not in picofarads:
                fail(f"{design}_{corner}.spef has no single readable *C_UNIT")
            else:
                try:
                    unit = float(units[0][0]) * picofarads[units[0][1].upper()]
                except ValueError:
                    unit = None
                expected_unit = scales.get(corner, 1.0)
                if unit is None or abs(unit - expected_unit) > 1e-9:
                    fail(f"{design}_{corner}.spef has a capacitance unit of {units[0][0]} {units[0][1]}, "
                         f"where the sign-off's scale gives {expected_unit:g} PF")
        for mode in arguments.modes:
            name = f"{design}_{mode}_{corner}.lib"
            text = read_text(view(f"_{mode}_{corner}.lib"))
            if text is not None:
                check_liberty(text, name, design, ports, corner, expected)

    for mode in arguments.modes:
        text = read_text(view(f"_{mode}.sdc"))
        if text is not None:
            check_sdc(text, f"{design}_{mode}.sdc", ports, instances)

    if failures:
        print(f"check_views: {len(failures)} faults")
        sys.exit(1)
    print(f"check_views: the views of {design} in {arguments.views} are complete and agree: {len(ports)} ports, "
          f"die {die[0]:.3f} by {die[1]:.3f} um, corners {' '.join(corners)}, modes {' '.join(arguments.modes)}")


if __name__ == "__main__":
    main()
