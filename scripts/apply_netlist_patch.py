#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KINDS = {
    "sdff": "sg13g2_sdfrbpq_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "inv": "sg13g2_inv_1",
    "mux": "sg13g2_mux2_1",
    "aoi": "sg13g2_a21oi_1",
    "oai": "sg13g2_o21ai_1",
    "xnor": "sg13g2_xnor2_1",
    "buf": "sg13g2_buf_8",
}
# the scan stage threads a new register into a chain and owns these pins
SCAN_PINS = {"SCD", "SCE"}
CLOCK_GATE = "sg13g2_slgcp_1"
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[^\s]", re.S)


class PatchError(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def verilog_name(name, netlist=None):
    if netlist is not None and name in netlist.net_text:
        return netlist.net_text[name]
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


# liberty: the pins of every cell and their direction
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = text[match.end():closing(text, match.end())]
            pins = {}
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[group.end():closing(body, group.end())])
                if direction and group.group(2) not in pins:
                    pins[group.group(2)] = (direction.group(1), group.group(1) == "bus")
            cells[match.group(1)] = pins
    return cells


def closing(text, position):
    """the index of the brace that closes the group opened just before position"""
    depth = 1
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return position


# netlist: one flat module of cell instances
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.nets = set()
        self.vectors = set()
        self.instances = {}
        self.net_text = {}
        self.last_declaration = None
        self.end = None
        self.parse()

    def statements(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*"):
                continue
            tokens.append((token, match.start(), match.end()))
            if token == ";":
                yield tokens
                tokens = []
            elif token == "endmodule":
                self.end = match.start()
                tokens = []
        if tokens and tokens[0][0] != "endmodule":
            raise PatchError(f"the netlist ends inside a statement at character {tokens[0][1]}")

    def parse(self):
        modules = 0
        for tokens in self.statements():
            keyword = tokens[0][0]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise PatchError("the netlist holds more than one module")
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(tokens)
                self.last_declaration = tokens[-1][2]
            elif keyword == "assign":
                raise PatchError(f"the netlist has an assign at character {tokens[0][1]}, which this script does not read")
            else:
                self.instance(tokens)
        if self.end is None:
            raise PatchError("the netlist has no endmodule")

    def declare(self, tokens):
        words = [token[0] for token in tokens[1:-1]]
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            for name in words[close + 1:]:
                if name == ",":
                    continue
                self.vectors.add(name_of(name))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.nets.add(f"{name_of(name)}[{bit}]")
        else:
            for name in words:
                if name != ",":
                    self.nets.add(name_of(name))

    def instance(self, tokens):
        if len(tokens) < 4 or tokens[2][0] != "(":
            raise PatchError(f"unread statement at character {tokens[0][1]}: {' '.join(token[0] for token in tokens[:6])}")
        cell, name = tokens[0][0], name_of(tokens[1][0])
        pins = {}
        index = 3
        while index < len(tokens) - 2:
            if tokens[index][0] == ".":
                pin = tokens[index + 1][0]
                if tokens[index + 2][0] != "(":
                    raise PatchError(f"instance {name}: pin {pin} has no connection list")
                depth = 0
                first = index + 2
                last = first
                while True:
                    if tokens[last][0] == "(":
                        depth += 1
                    elif tokens[last][0] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    last += 1
                inner = tokens[first + 1:last]
                span = (inner[0][1], inner[-1][2]) if inner else (tokens[first][2], tokens[first][2])
                pins[pin] = (self.net_of(inner), span)
                index = last + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def net_of(self, inner):
        """the name of a single net, or None for a concatenation, a constant or no connection"""
        words = [token[0] for token in inner]
        if len(words) == 1 and not words[0][0].isdigit():
            net = name_of(words[0])
        elif len(words) == 4 and words[1] == "[" and words[3] == "]":
            net = f"{name_of(words[0])}[{words[2]}]"
        else:
            return None
        base = words[0] + (" " if words[0].startswith("\\") else "")
        self.net_text[net] = base + "[" + words[2] + "]" if len(words) == 4 else base
        return net


# patch: net, cell and move statements
def read_patch(path):
    nets, cells, moves = [], [], []
    errors = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "net" and len(words) == 2:
            nets.append((where, words[1]))
        elif words[0] == "cell" and len(words) >= 4 and all(word.count("=") == 1 and not word.startswith("=")
                                                             and not word.endswith("=") for word in words[3:]):
            cells.append((where, words[1], words[2], [tuple(word.split("=")) for word in words[3:]]))
        elif words[0] == "move" and len(words) == 3 and "/" in words[1]:
            moves.append((where, words[1].rsplit("/", 1), words[2]))
        else:
            errors.append(f"{where}: unread line: {line.strip()}")
    return nets, cells, moves, errors


class Patcher:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.errors = []

    def fail(self, message):
        self.errors.append(message)

    def pin_net(self, where, reference):
        """the net on an existing pin, written @INST/PIN"""
        if "/" not in reference:
            self.fail(f"{where}: {reference} names no pin (@INST/PIN)")
            return None
        instance, pin = reference[1:].rsplit("/", 1)
        if instance not in self.netlist.instances:
            self.fail(f"{where}: unknown instance {instance}")
            return None
        cell, pins = self.netlist.instances[instance]
        if pin not in self.liberty.get(cell, {}):
            self.fail(f"{where}: unknown pin {pin} of {instance} ({cell})")
            return None
        if pin not in pins or pins[pin][0] is None:
            self.fail(f"{where}: pin {instance}/{pin} is not on a single net")
            return None
        return pins[pin][0]

    def resolve(self, where, net, new_nets):
        if net.startswith("@"):
            return self.pin_net(where, net)
        if net not in new_nets:
            self.fail(f"{where}: unknown net {net} (neither declared by net nor written @INST/PIN)")
            return None
        return net

    def clock_source(self, net):
        """the cells between a clock pin and its port, through buffers and inverters"""
        drivers = self.drivers()
        seen = []
        while net in drivers:
            instance, cell = drivers[net]
            seen.append(cell)
            if cell == CLOCK_GATE or len(seen) > 64:
                return seen
            inputs = [pin for pin, (direction, _) in self.liberty.get(cell, {}).items() if direction == "input"]
            if inputs != ["A"]:
                return seen
            net = self.netlist.instances[instance][1]["A"][0]
        return seen

    def drivers(self):
        if not hasattr(self, "driver_table"):
            self.driver_table = {}
            for instance, (cell, pins) in self.netlist.instances.items():
                for pin, (net, _) in pins.items():
                    if net is not None and self.liberty.get(cell, {}).get(pin, ("",))[0] == "output":
                        self.driver_table[net] = (instance, cell)
        return self.driver_table

    def check_register_clock(self, where, name, connections):
        clock, reset = connections.get("CLK", ""), connections.get("RESET_B", "")
        if not (clock.startswith("@") and clock.endswith("/CLK") and reset.startswith("@") and reset.endswith("/RESET_B")):
            self.fail(f"{where}: {name} must take CLK=@INST/CLK and RESET_B=@INST/RESET_B of an existing register")
            return
        source, other = clock[1:-len("/CLK")], reset[1:-len("/RESET_B")]
        if source != other:
            self.fail(f"{where}: {name} takes its clock from {source} and its reset from {other}, not from one register")
            return
        if source not in self.netlist.instances:
            return
        if "." in name and source.split(".")[0] != name.split(".")[0]:
            self.fail(f"{where}: {name} takes its clock from {source}, a register of another unit")
        net = self.netlist.instances[source][1].get("CLK", (None,))[0]
        if net is None:
            return
        chain = self.clock_source(net)
        if chain and chain[-1] == CLOCK_GATE:
            self.fail(f"{where}: the clock of {source} comes through a clock gate ({CLOCK_GATE}); take an ungated register's")
        elif chain and self.liberty.get(chain[-1], {}).keys() - {"A", "X", "Y"}:
            self.fail(f"{where}: the clock of {source} comes from a {chain[-1]}, not from a port through buffers")

    def apply(self, patch_path):
        nets, cells, moves, self.errors = read_patch(patch_path)
        netlist = self.netlist

        # new nets
        new_nets = {}
        for where, net in nets:
            if net.startswith("@"):
                self.fail(f"{where}: a new net cannot be named {net}")
            elif net in netlist.nets or net in netlist.vectors:
                self.fail(f"{where}: net {net} is already in the netlist")
            elif net in new_nets:
                self.fail(f"{where}: net {net} is declared twice")
            elif net in netlist.instances or net in [cell[1] for cell in cells]:
                self.fail(f"{where}: net {net} takes the name of an instance")
            else:
                new_nets[net] = where
        drivers = {net: [] for net in new_nets}
        loads = {net: 0 for net in new_nets}

        # new cells
        new_cells = []
        names = set()
        for where, name, kind, connections in cells:
            if name in netlist.instances or name in names:
                self.fail(f"{where}: instance {name} already exists")
            elif name in netlist.nets or name in new_nets:
                self.fail(f"{where}: instance {name} takes the name of a net")
            names.add(name)
            if kind not in KINDS:
                self.fail(f"{where}: unknown kind {kind}, not one of {' '.join(KINDS)}")
                continue
            cell = KINDS[kind]
            library = self.liberty.get(cell)
            if library is None:
                self.fail(f"{where}: {cell} is in no liberty file read")
                continue
            given = {}
            for pin, net in connections:
                if pin in given:
                    self.fail(f"{where}: pin {pin} of {name} is given twice")
                elif pin in SCAN_PINS and kind == "sdff":
                    self.fail(f"{where}: {pin} of {name} is left to the scan stage")
                elif pin not in library:
                    self.fail(f"{where}: unknown pin {pin} of kind {kind} ({cell})")
                given[pin] = net
            wanted = set(library) - (SCAN_PINS if kind == "sdff" else set())
            for pin in sorted(wanted - set(given)):
                self.fail(f"{where}: {name} has no connection for pin {pin}")
            if kind == "sdff":
                self.check_register_clock(where, name, given)
            resolved = {}
            for pin, net in given.items():
                if pin not in library or (pin in SCAN_PINS and kind == "sdff"):
                    continue
                target = self.resolve(where, net, new_nets)
                if target is None:
                    continue
                if library[pin][0] == "output":
                    if target not in new_nets:
                        self.fail(f"{where}: output {name}/{pin} would drive the existing net {target}")
                    else:
                        drivers[target].append(name)
                elif target in loads:
                    loads[target] += 1
                resolved[pin] = target
            if kind == "sdff" and "Q" in resolved and "CLK" in given:
                source = given["CLK"][1:-len("/CLK")]
                scan_enable = netlist.instances.get(source, (None, {}))[1].get("SCE", (None,))[0]
                if scan_enable is None:
                    self.fail(f"{where}: {source} has no scan enable for {name} to share")
                else:
                    # off a chain the register holds its value in shift, and scan_en low leaves D in charge
                    resolved["SCE"] = scan_enable
                    resolved["SCD"] = resolved["Q"]
            new_cells.append((name, cell, resolved))

        # moved pins
        edits = []
        moved = set()
        for where, (instance, pin), net in moves:
            if instance not in netlist.instances:
                self.fail(f"{where}: unknown instance {instance}")
                continue
            cell, pins = netlist.instances[instance]
            direction = self.liberty.get(cell, {}).get(pin)
            if direction is None:
                self.fail(f"{where}: unknown pin {pin} of {instance} ({cell})")
                continue
            if direction[0] != "input":
                self.fail(f"{where}: {instance}/{pin} is an {direction[0]}, and only inputs are moved")
                continue
            if pin not in pins or pins[pin][0] is None:
                self.fail(f"{where}: {instance}/{pin} is not on a single net")
                continue
            if (instance, pin) in moved:
                self.fail(f"{where}: {instance}/{pin} is moved twice")
                continue
            moved.add((instance, pin))
            target = self.resolve(where, net, new_nets)
            if target is None:
                continue
            if target in loads:
                loads[target] += 1
            edits.append((pins[pin][1], verilog_name(target, netlist)))

        for net, where in new_nets.items():
            if len(drivers[net]) != 1:
                self.fail(f"{where}: net {net} has {len(drivers[net])} drivers, not one")
            if loads[net] == 0:
                self.fail(f"{where}: net {net} drives nothing")
        if self.errors:
            raise PatchError("\n".join(self.errors))

        # the changed text
        wires = "".join(f"\n wire {verilog_name(net)};" for net in new_nets)
        instances = ""
        for name, cell, resolved in new_cells:
            connections = ",\n    ".join(f".{pin}({verilog_name(net, netlist)})" for pin, net in sorted(resolved.items()))
            instances += f" {cell} {verilog_name(name)} ({connections});\n"
        edits.append(((netlist.last_declaration, netlist.last_declaration), wires))
        edits.append(((netlist.end, netlist.end), instances))
        text = netlist.text
        for (start, end), replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
            text = text[:start] + replacement + text[end:]
        counts = {}
        for _, cell, _ in new_cells:
            counts[cell] = counts.get(cell, 0) + 1
        return text, len(new_nets), counts, len(edits) - 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True, help="a liberty file of the netlist's cells, once a file")
    arguments = parser.parse_args()

    try:
        liberty = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist)
        text, nets, counts, moves = Patcher(netlist, liberty).apply(arguments.patch)
    except PatchError as error:
        for line in str(error).split("\n"):
            print(f"FAIL {line}")
        print(f"apply_netlist_patch: {arguments.patch} not applied to {arguments.netlist}")
        return 1
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    Path(arguments.output).write_text(text)
    cells = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
    print(f"apply_netlist_patch: {nets} nets, {sum(counts.values())} cells ({cells}) and {moves} moved pins "
          f"from {arguments.patch} on {arguments.netlist}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
