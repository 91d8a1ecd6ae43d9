#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib


def bits(name, msb, lsb):
    if not msb:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def ports_of(netlist, design):
    """Ports of the design's module in their order, each as (direction, name, msb, lsb)."""
    with open(netlist) as stream:
        text = stream.read()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"chip_top: {netlist} has no module {design}")
    order = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, msb, lsb)
    missing = [name for name in order if name not in declared]
    if missing:
        sys.exit(f"chip_top: {netlist} declares no direction for {' '.join(missing)}")
    return [(declared[name][0], name, declared[name][1], declared[name][2]) for name in order]


def write_verilog(arguments):
    netlist = os.path.join(arguments.views, f"{arguments.design}.v")
    ports = ports_of(netlist, arguments.design)
    lines = [f"// written by scripts/chip_top.py from {netlist}",
             f"module {arguments.top} (",
             ",\n".join(f"    {name}" for _, name, _, _ in ports) + ");"]
    for direction, name, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    lines.append(f"  {arguments.design} u_{arguments.design} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    write(arguments.output, "\n".join(lines) + "\n")
    count = sum(len(bits(name, msb, lsb)) for _, name, msb, lsb in ports)
    print(f"chip_top: {arguments.output} holds one {arguments.design} and {count} ports")


def read_reference(path):
    """Clock arrival at each reference pin, late and early, from the flat session."""
    reference = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "reference" or len(fields) != 5:
                sys.exit(f"chip_top: {path}: unexpected line {line.strip()!r}")
            reference[fields[2]] = {"clock": fields[1], "late": float(fields[3]), "early": float(fields[4])}
    if not reference:
        sys.exit(f"chip_top: {path} names no reference pin")
    return reference


def write_sdc(arguments):
    sdc = os.path.join(arguments.views, f"{arguments.design}_{arguments.mode}.sdc")
    reference = read_reference(arguments.reference)
    delay = re.compile(r"^(set_(input|output)_delay)\s+([-\d.]+)\s+(.*?)\s*-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]\s*(.*)$")

    # the reference pins are registers of the netlist, which the model hides, so each port delay
    # is moved by the clock's arrival at its reference pin: inputs launch at that arrival and
    # outputs are captured at it, the late arrival for setup and the early one for hold
    lines = [f"# written by scripts/chip_top.py from {sdc} and {arguments.reference}"]
    moved = 0
    with open(sdc) as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = delay.match(line)
            if match:
                command, kind, value, options, pin, rest = match.groups()
                if pin not in reference:
                    sys.exit(f"chip_top: {sdc} refers to {pin}, which {arguments.reference} does not time")
                late = "-max" in options.split()
                if kind == "input":
                    value = float(value) + reference[pin]["late" if late else "early"]
                else:
                    value = float(value) - reference[pin]["early" if late else "late"]
                line = f"{command} {value:.4f} {options} {rest}"
                moved += 1
            elif "-reference_pin" in line or "get_pins" in line or "get_cells" in line or "get_nets" in line:
                sys.exit(f"chip_top: {sdc} names an object inside the block: {line.strip()}")
            elif re.match(r"^current_design\s", line):
                line = f"current_design {arguments.top}"
            lines.append(line)
    if not moved:
        sys.exit(f"chip_top: {sdc} has no port delay on a reference pin")
    write(arguments.output, "\n".join(lines) + "\n")
    print(f"chip_top: {arguments.output} from {sdc}, {moved} port delays moved to the top's clock pins")


def write_drivers(arguments):
    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)
    drivers = [port for port in limits.get("timing", {}).get("port", []) if port.get("name") == "*" and "driver" in port]
    if len(drivers) != 1:
        sys.exit(f"chip_top: {arguments.limits} gives no single driver for every port")
    lines = [f"# written by scripts/chip_top.py from {arguments.limits}",
             f"set_driving_cell -lib_cell {drivers[0]['driver']} [all_inputs]"]
    if "load_ff" in drivers[0]:
        lines.append(f"set_load {drivers[0]['load_ff'] / 1000:.4f} [all_outputs]")
    write(arguments.output, "\n".join(lines) + "\n")
    print(f"chip_top: {arguments.output} drives every input by {drivers[0]['driver']}")


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description="top of one block instance for reading the block's views at the chip")
    commands = parser.add_subparsers(dest="command", required=True)
    verilog = commands.add_parser("verilog", help="top netlist with a port for each port of the block")
    sdc = commands.add_parser("sdc", help="the mode's delivered constraints at the top's ports")
    drivers = commands.add_parser("drivers", help="port drivers and loads of the specification")
    for command in (verilog, sdc):
        command.add_argument("--views", required=True)
        command.add_argument("--design", required=True)
        command.add_argument("--top", default="chip_top")
    for command in (verilog, sdc, drivers):
        command.add_argument("--output", required=True)
    sdc.add_argument("--mode", default="func")
    sdc.add_argument("--reference", required=True)
    drivers.add_argument("--limits", required=True)
    arguments = parser.parse_args()
    {"verilog": write_verilog, "sdc": write_sdc, "drivers": write_drivers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
