#!/usr/bin/env python3
"""Power of a routed layout at the workload's activity, by class, unit and register enable."""

import argparse
import collections
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
MUX = re.compile(r"^sg13g2_mux2_")
AND_OR_INVERT = re.compile(r"^sg13g2_a22oi_")
MACRO_CLOCK = re.compile(r"(^|_)CLK$")
BINS = [("below 50%", 0.0, 0.5), ("50% to 95%", 0.5, 0.95), ("95% and more", 0.95, float("inf"))]
LEAST_ANNOTATED = 0.95
FEEDBACK_DEPTH = 8


def fail(message):
    sys.exit(f"report_power: {message}")


def read_table(path, columns):
    """Rows of a tab-separated table whose header matches the column patterns."""
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if len(header) != len(columns) or not all(re.fullmatch(column, head) for column, head in zip(columns, header)):
            fail(f"{path} has the columns {header}, not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(fields)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_summary(path):
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    summary = {}
    for number, line in enumerate(text, start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} line {number} is not a name and a value")
        summary[fields[0]] = fields[1]
    for key in ("saif", "scope", "duration_ns", "saif_nets", "design_nets"):
        if key not in summary:
            fail(f"{path} gives no {key}")
    return summary


def read_power(path):
    power = {}
    masters = {}
    columns = ["instance", "master|cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for number, fields in enumerate(read_table(path, columns), start=2):
        name = fields[0].replace("\\", "")
        try:
            values = [float(value) * 1e3 for value in fields[2:6]]
        except ValueError:
            fail(f"{path} line {number} has a power that is no number")
        power[name] = values
        masters[name] = fields[1]
    return power, masters


class Netlist:
    def __init__(self, pins_path, masters):
        self.masters = masters
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.origins = collections.Counter()
        self.pin_count = 0
        columns = ["instance", "pin", "direction", "net", "density_per_s", "duty", "origin"]
        for number, fields in enumerate(read_table(pins_path, columns), start=2):
            instance, pin, direction, net, density, duty, origin = fields
            if instance not in masters:
                fail(f"{pins_path} line {number} names {instance}, which the power table lacks")
            try:
                density, duty = float(density), float(duty)
            except ValueError:
                fail(f"{pins_path} line {number} has an activity that is no number")
            self.pins[instance][pin] = (direction, net, density, duty)
            self.pin_count += 1
            self.origins[origin] += 1
            if direction == "output":
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def net(self, instance, pin):
        entry = self.pins[instance].get(pin)
        return entry[1] if entry else None

    def duty(self, instance, pin):
        return self.pins[instance][pin][3]

    def density(self, instance, pin):
        return self.pins[instance][pin][2]

    def outputs(self, instance):
        return [pin for pin, entry in self.pins[instance].items() if entry[0] == "output"]

    def behind_buffers(self, net):
        while net in self.driver and BUFFER.match(self.masters[self.driver[net][0]]):
            net = self.net(self.driver[net][0], "A")
        return net

    # whether a register's output reaches its data input through logic alone, as a hold path does
    def feeds_back(self, register, depth=FEEDBACK_DEPTH):
        output = self.net(register, "Q")
        nets = {self.net(register, "D")}
        seen = set()
        for _ in range(depth):
            if output in nets:
                return True
            cells = {self.driver[net][0] for net in nets if net in self.driver} - seen
            seen |= cells
            nets = {entry[1] for cell in cells if "Q" not in self.pins[cell] and "GCLK" not in self.pins[cell]
                    for entry in self.pins[cell].values() if entry[0] == "input"}
        return output in nets


def hold_logic(netlist, register):
    """(form, hold share) of a register whose data input holds its output through a
    multiplexer, else (None, description of the logic at its data input)."""
    output = netlist.net(register, "Q")
    data = netlist.behind_buffers(netlist.net(register, "D"))
    if data not in netlist.driver:
        return None, "data input from a port"
    cell, _ = netlist.driver[data]
    master = netlist.masters[cell]

    def is_output(instance, pin):
        return netlist.behind_buffers(netlist.net(instance, pin)) == output

    if MUX.match(master):
        if is_output(cell, "A0"):
            return "mux2", 1.0 - netlist.duty(cell, "S")
        if is_output(cell, "A1"):
            return "mux2", netlist.duty(cell, "S")
        return None, f"{master} without the register's output"
    if INVERTER.match(master):
        inner = netlist.behind_buffers(netlist.net(cell, "A"))
        if inner in netlist.driver and AND_OR_INVERT.match(netlist.masters[netlist.driver[inner][0]]):
            gate = netlist.driver[inner][0]
            for pin, partner in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
                if is_output(gate, pin):
                    return "and-or", netlist.duty(gate, partner)
            return None, f"{netlist.masters[gate]} and inverter without the register's output"
        if inner in netlist.driver:
            return None, f"{netlist.masters[netlist.driver[inner][0]]} and inverter"
        return None, f"{master} from a port"
    return None, master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power of each instance, from flow/report_power.tcl")
    parser.add_argument("--pins", required=True, help="activity and net of each pin, from flow/report_power.tcl")
    parser.add_argument("--activity", required=True, help="what flow/report_power.tcl read of the activity")
    parser.add_argument("--reference", help="another power table of the same layout, such as the sign-off's")
    parser.add_argument("--reference-name", default="sign-off")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--clock-gate", required=True, help="master of the clock gates")
    parser.add_argument("--enable-flop", required=True, help="pattern of the names that synthesis gives enable flops")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    power, masters = read_power(args.instances)
    netlist = Netlist(args.pins, masters)
    annotated = netlist.origins["user"]
    share = annotated / netlist.pin_count
    if share < LEAST_ANNOTATED:
        fail(f"only {100 * share:.2f}% of the {netlist.pin_count} signal pins take the workload's activity")
    reference = None
    if args.reference:
        reference, reference_masters = read_power(args.reference)
        missing = set(power) ^ set(reference)
        if missing:
            fail(f"{args.reference} and {args.instances} differ in {len(missing)} instances, first {sorted(missing)[:3]}")
        for name, master in masters.items():
            if reference_masters[name] != master:
                fail(f"{name} is {master} in {args.instances} and {reference_masters[name]} in {args.reference}")
    sources = [power] + ([reference] if reference else [])

    def total(names, source=power):
        return sum(source[name][3] for name in names)

    def totals(names):
        return [total(names, source) for source in sources]

    # classes
    macros = set(args.macros)
    registers = sorted(name for name in masters if {"CLK", "Q"} <= set(netlist.pins[name]) and masters[name] not in macros
                       and masters[name] != args.clock_gate)
    if not registers:
        fail(f"{args.pins} holds no register")
    gates = sorted(name for name in masters if masters[name] == args.clock_gate)
    sram = sorted(name for name in masters if masters[name] in macros)

    # the clock networks, back from every clock pin through tree cells and gates
    tree = set()
    gate_of = {}
    clock_pins = [(name, "CLK") for name in registers + gates]
    clock_pins += [(name, pin) for name in sram for pin in netlist.pins[name] if MACRO_CLOCK.search(pin)]
    for instance, pin in clock_pins:
        net = netlist.net(instance, pin)
        while net in netlist.driver:
            cell, _ = netlist.driver[net]
            master = masters[cell]
            if BUFFER.match(master) or INVERTER.match(master):
                tree.add(cell)
                net = netlist.net(cell, "A")
            elif master == args.clock_gate:
                gate_of.setdefault(instance, cell)
                net = netlist.net(cell, "CLK")
            elif all(entry[0] == "output" for entry in netlist.pins[cell].values()):
                break
            else:
                fail(f"the clock of {instance}/{pin} passes {cell} ({master}), which is no tree cell or clock gate")

    physical = {name for name in masters if not netlist.outputs(name)}
    repeaters = {name for name in masters if BUFFER.match(masters[name]) or INVERTER.match(masters[name])} - tree
    classes = [
        ("registers", registers),
        ("clock gates", gates),
        ("clock tree buffers and inverters", sorted(tree)),
        ("other buffers and inverters", sorted(repeaters)),
    ]
    for master in sorted(macros):
        classes.append((f"SRAM {master}", [name for name in sram if masters[name] == master]))
    taken = set().union(*(set(names) for _, names in classes))
    classes.append(("other logic", sorted(name for name in masters if name not in taken and name not in physical)))
    classes.append(("fill, antenna and other cells without outputs", sorted(physical - taken)))
    if sum(len(names) for _, names in classes) != len(masters):
        fail("the classes do not cover every instance exactly once")

    lines = [args.title, ""]
    summary = read_summary(args.activity)
    lines.append(f"activity: {summary['saif']}, instance {summary['scope']}, {float(summary['duration_ns']) / 1e3:,.3f} us, "
                 f"{int(summary['design_nets']):,} of its {int(summary['saif_nets']):,} nets in the design")
    others = ", ".join(f"{count:,} from the {origin}" for origin, count in netlist.origins.most_common() if origin != "user")
    lines.append(f"signal pins: {annotated:,} of {netlist.pin_count:,} ({100 * share:.2f}%) take the workload's activity"
                 + (f"; {others}" if others else ""))
    lines.append("")
    reference_header = [f"{args.reference_name} (mW)"] if reference else []

    def print_table(header, rows, formats):
        rows = [[value if isinstance(value, str) else formats[index].format(value) for index, value in enumerate(row)] for row in rows]
        widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            lines.append("  ".join(f"{cell:<{width}}" if index == 0 else f"{cell:>{width}}"
                                   for index, (cell, width) in enumerate(zip(row, widths))))
        lines.append("")

    # by class
    grand = total(masters)
    rows = []
    for label, names in classes:
        parts = [sum(power[name][index] for name in names) for index in range(3)]
        rows.append([label, len(names), *parts, total(names), 100 * total(names) / grand, *totals(names)[1:]])
    rows.append(["total", len(masters), *[sum(power[name][index] for name in masters) for index in range(3)], grand, 100.0,
                 *totals(masters)[1:]])
    lines.append("by class")
    print_table(["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share (%)", *reference_header],
                rows, ["{}", "{:,}", "{:.3f}", "{:.3f}", "{:.4f}", "{:.3f}", "{:.1f}", "{:.3f}"])
    if reference:
        other = total(masters, reference)
        lines.append(f"total {grand:.3f} mW against {other:.3f} mW in the {args.reference_name} table ({grand - other:+.3f} mW, "
                     f"{100 * (grand - other) / other:+.1f}%); registers {total(registers) - total(registers, reference):+.3f} mW")
        lines.append("")

    # by unit: logic counts to the unit whose registers, SRAMs or gates it feeds
    def unit_of(name):
        head = name.split(".")[0]
        return head if head.startswith("u_") and "." in name else None

    feeds = {}
    gate_units = {gate: {unit_of(name) for name in registers if gate_of.get(name) == gate} - {None} for gate in gates}

    def fed_units(name):
        if name in feeds:
            return feeds[name]
        feeds[name] = frozenset()
        found = set()
        for pin in netlist.outputs(name):
            for load, _ in netlist.loads[netlist.net(name, pin)]:
                unit = unit_of(load)
                if load in gates:
                    found |= gate_units[load]
                elif unit:
                    found.add(unit)
                elif load not in physical and load not in tree:
                    found |= fed_units(load)
        feeds[name] = frozenset(found)
        return feeds[name]

    sys.setrecursionlimit(max(10000, 4 * len(masters)))
    by_unit = collections.defaultdict(lambda: {"registers": [], "logic": [], "sram": []})
    for name in masters:
        if name in physical:
            continue
        if name in tree or name in gates:
            by_unit["clock tree and gates"]["logic"].append(name)
        elif name in sram:
            by_unit[unit_of(name) or "top"]["sram"].append(name)
        elif name in registers:
            by_unit[unit_of(name) or "top"]["registers"].append(name)
        else:
            unit = unit_of(name)
            if not unit:
                units = fed_units(name)
                unit = next(iter(units)) if len(units) == 1 else ("logic of several units" if units else "logic of output ports")
            by_unit[unit]["logic"].append(name)
    rows = []
    order = sorted((unit for unit in by_unit if unit.startswith("u_")), key=lambda unit: -total(sum(by_unit[unit].values(), [])))
    order += sorted(unit for unit in by_unit if not unit.startswith("u_"))
    for unit in order:
        parts = by_unit[unit]
        everything = parts["registers"] + parts["logic"] + parts["sram"]
        rows.append([unit, len(parts["registers"]), total(parts["registers"]), total(parts["logic"]), total(parts["sram"]),
                     total(everything), *totals(everything)[1:]])
    lines.append("by unit (logic counts to the unit whose registers, SRAMs or clock gates it feeds)")
    print_table(["unit", "registers", "registers (mW)", "logic (mW)", "SRAMs (mW)", "total (mW)", *reference_header],
                rows, ["{}", "{:,}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"])

    # clock gates
    lines.append("clock gates (open: share of the time with GATE high; GCLK against CLK: the simulated toggle rates)")
    rows = []
    for gate in gates:
        behind = [name for name in registers if gate_of.get(name) == gate]
        clock = netlist.density(gate, "CLK")
        ratio = netlist.density(gate, "GCLK") / clock if clock else 0.0
        rows.append([gate, 100 * netlist.duty(gate, "GATE"), 100 * ratio, len(behind), total(behind)])
    print_table(["gate", "open (%)", "GCLK/CLK (%)", "registers", "registers (mW)"], rows,
                ["{}", "{:.2f}", "{:.2f}", "{:,}", "{:.3f}"])

    # registers by enable: a hold path through logic comes first, then a clock gate
    pattern = re.compile(args.enable_flop)
    enable = {}
    unread = collections.Counter()
    for name in registers:
        form, hold = hold_logic(netlist, name)
        named = bool(pattern.search(name))
        if form:
            enable[name] = (form, hold, named)
        elif named and netlist.feeds_back(name):
            enable[name] = ("not read", None, named)
            unread[hold] += 1
        elif name in gate_of:
            enable[name] = ("clock gate", 1.0 - netlist.duty(gate_of[name], "GATE"), named)
        elif named:
            enable[name] = ("no hold path", None, named)

    def weighted(names, source=power):
        return sum(source[name][3] * enable[name][1] for name in names if enable.get(name, (None, None))[1] is not None)

    def both(names):
        values = []
        for source in sources:
            values += [total(names, source), weighted(names, source)]
        return values

    both_header = ["total (mW)", "hold-weighted (mW)"]
    if reference:
        both_header += [f"{args.reference_name} (mW)", f"{args.reference_name}, weighted (mW)"]
    kinds = [
        ("enable flop, and-or", "enable flop, hold mux read as and-or (a22oi and inverter)",
         lambda entry: entry[2] and entry[0] == "and-or"),
        ("enable flop, mux2", "enable flop, hold mux read as mux2", lambda entry: entry[2] and entry[0] == "mux2"),
        (None, "enable flop, hold logic not read", lambda entry: entry[2] and entry[0] == "not read"),
        (None, "enable flop without a hold path or clock gate", lambda entry: entry[0] == "no hold path"),
        ("plain flop, mux", "plain flop, hold mux read", lambda entry: not entry[2] and entry[0] in ("and-or", "mux2")),
        ("clock gate", "behind a clock gate, no hold path", lambda entry: entry[0] == "clock gate"),
    ]
    rows = []
    for _, label, test in kinds:
        names = [name for name, entry in enable.items() if test(entry)]
        if names:
            rows.append([label, len(names), *both(names)])
    plain = [name for name in registers if name not in enable]
    rows.append(["plain flop, no enable found", len(plain), *both(plain)])
    rows.append(["total", len(registers), *both(registers)])
    lines.append("registers by enable (hold-weighted: each register's power times the share of the time that it holds;"
                 " a register with a hold path counts by it, behind a gate or not)")
    print_table(["enable", "registers", *both_header], rows, ["{}", "{:,}"] + ["{:.3f}"] * 4)
    if unread:
        lines.append("registers whose hold logic was not read, by the logic at their data input (behind buffers)")
        print_table(["logic", "registers"], [[logic, count] for logic, count in unread.most_common()], ["{}", "{:,}"])

    # hold share bins of the registers whose enable was read
    read = {name: entry for name, entry in enable.items() if entry[1] is not None}
    muxed = {name for name, entry in enable.items() if entry[0] not in ("clock gate", "no hold path")}
    rows = []
    for short, _, test in kinds:
        if not short:
            continue
        for label, low, high in BINS:
            names = [name for name, entry in read.items() if test(entry) and low <= entry[1] < high]
            if names:
                rows.append([short, label, len(names), *both(names)])
    for label, low, high in BINS:
        names = [name for name in muxed & set(read) if low <= read[name][1] < high]
        rows.append(["every read hold mux", label, len(names), *both(names)])
    lines.append("registers with a read enable by the share of the time that they hold")
    print_table(["enable", "holds", "registers", *both_header], rows, ["{}", "{}", "{:,}"] + ["{:.3f}"] * 4)

    # multiplexer enables by unit
    rows = []
    for unit in sorted({unit_of(name) or "top" for name in muxed}):
        names = [name for name in muxed if (unit_of(name) or "top") == unit]
        read_names = [name for name in names if name in read]
        most = [name for name in read_names if read[name][1] >= BINS[-1][1]]
        row = [unit, len(names), len(read_names), len(most)]
        for source in sources:
            row += [total(names, source), weighted(names, source), total(most, source)]
        rows.append(row)
    rows.sort(key=lambda row: -row[4])
    lines.append("registers with a hold path by unit (read: its mux was read; held most: in 95% of the time or more)")
    header = ["unit", "registers", "read", "held most", "total (mW)", "hold-weighted (mW)", "held most (mW)"]
    if reference:
        header += [f"{args.reference_name} (mW)", f"{args.reference_name}, weighted (mW)", f"{args.reference_name}, held most (mW)"]
    print_table(header, rows, ["{}", "{:,}", "{:,}", "{:,}"] + ["{:.3f}"] * 6)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))
    print(f"report_power: wrote {args.output}")


if __name__ == "__main__":
    main()
