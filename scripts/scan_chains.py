#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from scan_in[i] to scan_out[i].

A chain that does not reach its scan_out gets length -1, so that the
testbench still shifts it and finds the latency by flushing.
"""
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.aliases = {}
        self.ports = set()
        self.parse(list(tokens(Path(path).read_text())))
        self.readers = {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.net(net)
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.readers.setdefault(net, []).append((name, pin))

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def parse(self, stream):
        position = 0

        def expression(at):
            # a net, a bit of a bus, a constant or a concatenation, up to the closing mark
            nets = []
            while stream[at] not in (("mark", ")"), ("mark", ";"), ("mark", "=")):
                kind, value = stream[at]
                if kind == "name":
                    if stream[at + 1] == ("mark", "[") and stream[at + 3] == ("mark", "]"):
                        nets.append(f"{value}[{stream[at + 2][1]}]")
                        at += 4
                        continue
                    nets.append(value)
                elif kind == "const":
                    nets.append(value)
                at += 1
            return nets, at

        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value in ("input", "output", "inout"):
                end = position
                while stream[end] != ("mark", ";"):
                    end += 1
                names = [v for k, v in stream[position + 1:end] if k == "name"]
                self.ports.update(names)
                position = end + 1
            elif kind == "name" and value == "assign":
                end = stream.index(("mark", "="), position)
                left, _ = expression(position + 1)
                right, end = expression(end + 1)
                if len(left) == 1 and len(right) == 1:
                    # the port keeps its name, so the net it stands for is taken as an alias of it
                    if left[0] != right[0]:
                        self.aliases[right[0]] = left[0]
                position = end + 1
            elif kind == "name" and value not in ("module", "endmodule", "wire", "reg", "supply0", "supply1") \
                    and position + 2 < len(stream) and stream[position + 1][0] == "name" \
                    and stream[position + 2] == ("mark", "("):
                cell, name = value, stream[position + 1][1]
                pins = {}
                at = position + 3
                while stream[at] != ("mark", ";"):
                    if stream[at] == ("mark", ".") and stream[at + 2] == ("mark", "("):
                        pin = stream[at + 1][1]
                        nets, at = expression(at + 3)
                        pins[pin] = nets
                    at += 1
                self.instances[name] = (cell, pins)
                position = at + 1
            else:
                position += 1

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.net(nets[0]) if nets else None

    def is_register(self, instance):
        return "SCD" in self.instances[instance][1]

    def repeater(self, instance):
        cell = self.instances[instance][0]
        if re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", cell):
            return "X", False
        if re.match(r"sg13g2_inv_\d+$", cell):
            return "Y", True
        return None

    def scan_readers(self, net):
        """Register scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        waiting = [(net, False)]
        seen = set()
        while waiting:
            net, inverted = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for instance, pin in self.readers.get(net, []):
                through = self.repeater(instance)
                if through:
                    output = self.pin_net(instance, through[0])
                    if output:
                        waiting.append((output, inverted ^ through[1]))
                elif pin == "SCD" and self.is_register(instance):
                    found.append(("register", instance, inverted))
        return found

    def clock_port(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return "?"
            if net in self.ports or net.split("[")[0] in self.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return "?"
            cell_pins = self.instances[driver[0]][1]
            if "CLK" in cell_pins:
                net = self.pin_net(driver[0], "CLK")
            elif "A" in cell_pins:
                net = self.pin_net(driver[0], "A")
            else:
                return "?"
        return "?"

    def clock_gate(self, instance):
        """The nearest clock gate on the clock path of a register, or None."""
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            driver = self.drivers.get(net) if net is not None else None
            if driver is None:
                return None
            cell_pins = self.instances[driver[0]][1]
            if driver[1] == "GCLK":
                return driver[0]
            if "A" in cell_pins and self.repeater(driver[0]):
                net = self.pin_net(driver[0], "A")
            else:
                return None
        return None

    def chain(self, index):
        target = f"scan_out[{index}]"
        members = []
        inversions = 0
        net = self.net(f"scan_in[{index}]")
        fault = ""
        while True:
            found = self.scan_readers(net)
            registers = [item for item in found if item[0] == "register"]
            ports = [item for item in found if item[0] == "port" and item[1] == target]
            others = [item for item in found if item[0] == "port" and item[1] != target]
            if others:
                fault = f"reaches {others[0][1]}"
                break
            if ports and not registers:
                inversions += ports[0][2]
                break
            if len(registers) != 1:
                where = f"after {members[-1]}" if members else f"at scan_in[{index}]"
                fault = f"{len(registers)} scan inputs {where}"
                break
            _, register, inverted = registers[0]
            if register in members:
                fault = f"loops at {register}"
                break
            members.append(register)
            inversions += inverted
            net = self.pin_net(register, "Q")
            if net is None:
                fault = f"{register} has no Q net"
                break
        return members, inversions, fault


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    registers = sum(1 for name in netlist.instances if netlist.is_register(name))
    table = []
    plusargs = []
    chained = 0
    for index in range(CHAINS):
        members, inversions, fault = netlist.chain(index)
        chained += len(members) if not fault else 0
        clocks = sorted({netlist.clock_port(member) for member in members})
        length = -1 if fault else len(members)
        line = (f"chain {index} length {length} clock {'/'.join(clocks) or '-'} inversions {inversions}"
                f" first {members[0] if members else '-'} last {members[-1] if members else '-'}")
        if fault:
            line += f" open: {fault}"
        table.append(line)
        plusargs.append(f"+chain_length{index}={length}")
        print(line)
        for member in members:
            table.append(f"  {member}")
    print(f"{chained} of {registers} scan registers on traced chains")

    # registers behind clock gates, by unit: on complete chains, and in all
    gated = {}
    for name in netlist.instances:
        if netlist.is_register(name) and netlist.clock_gate(name):
            gated.setdefault(name.split(".")[0], [0, 0])[1] += 1
    complete = set()
    for index in range(CHAINS):
        members, _, fault = netlist.chain(index)
        if not fault:
            complete.update(members)
    for name in complete:
        if netlist.clock_gate(name):
            gated.setdefault(name.split(".")[0], [0, 0])[0] += 1
    missing = []
    for unit in sorted(gated):
        on_chains, total = gated[unit]
        line = f"gated registers of {unit}: {on_chains} of {total} on complete chains"
        print(line)
        table.append(line)
        if not on_chains:
            missing.append(unit)
    Path(args.table).write_text("\n".join(table) + "\n")
    Path(args.plusargs).write_text("\n".join(plusargs) + "\n")
    if not gated:
        print("FAIL no register behind a clock gate")
        return 1
    if missing:
        print(f"FAIL no gated register of {', '.join(missing)} on a complete chain")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
