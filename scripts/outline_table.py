#!/usr/bin/env python3
import argparse
import difflib
import hashlib
import os
import sys

PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON"}
# keywords that a + may bring inside one wire of special wiring
WIRE_OPTIONS = {"SHAPE", "MASK", "STYLE"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_lef(path):
    """Masters and sites of the cell LEF, sites as (width, height) in um."""
    masters, sites = set(), {}
    if not os.path.isfile(path):
        fail(f"LEF {path} is missing")
        return masters, sites
    site = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                masters.add(words[1])
            elif line.startswith("SITE") and len(words) > 1 and words[-1] != ";":
                site = words[1]
            elif site and words[:1] == ["SIZE"] and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:2] == ["END", site]:
                site = None
    return masters, sites


def points(words):
    """Coordinates of ( x y ) groups in words, * taking the previous point's value."""
    out = []
    last = [None, None]
    index = 0
    while index < len(words):
        if words[index] == "(":
            if ")" not in words[index:]:
                fail(f"unparsed point in {' '.join(words)[:80]!r}")
                return " ".join(words)
            close = words.index(")", index)
            values = words[index + 1:close]
            for axis in range(min(2, len(values))):
                if values[axis] == "*" and last[axis] is not None:
                    values[axis] = last[axis]
            last = values[:2]
            out.append("( " + " ".join(values) + " )")
            index = close + 1
        else:
            out.append(words[index])
            index += 1
    return " ".join(out)


class Statements:
    """Token lists of the statements of one section, read line by line up to its END."""

    def __init__(self, stream, section, number):
        self.stream, self.section, self.number = stream, section, number

    def __iter__(self):
        tokens = []
        for line in self.stream:
            self.number += 1
            words = line.split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                if words[1:2] != [self.section]:
                    fail(f"line {self.number}: {self.section} ends with {line.strip()!r}")
                return
            if not tokens and words[0] != "-":
                fail(f"line {self.number}: unparsed line in {self.section}: {line.strip()[:80]!r}")
                continue
            tokens.extend(words)
            if tokens[-1] == ";":
                yield tokens[1:-1]
                tokens = []
        fail(f"the DEF ends inside {self.section}")


def pin_lines(tokens):
    name = tokens[0]
    net = direction = use = ""
    special = ""
    ports = [[]]
    placement = {}
    index = 1
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "+" and following == "NET":
            net = tokens[index + 2]
            index += 3
        elif word == "+" and following == "DIRECTION":
            direction = tokens[index + 2]
            index += 3
        elif word == "+" and following == "USE":
            use = tokens[index + 2]
            index += 3
        elif word == "+" and following == "SPECIAL":
            special = " SPECIAL"
            index += 2
        elif word == "+" and following == "PORT":
            if ports[-1] or len(ports) in placement:
                ports.append([])
            index += 2
        elif word == "+" and following in ("LAYER", "POLYGON"):
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            ports[-1].append(f"{following} {points(tokens[index + 2:end])}")
            index = end
        elif word == "+" and following in PLACEMENTS:
            placement[len(ports)] = f"{following} {points(tokens[index + 2:index + 6])} {tokens[index + 6]}"
            index += 7
        elif word == "+":
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            index = end
        else:
            fail(f"pin {name}: unparsed word {word!r}")
            return []
    lines = []
    for number, shapes in enumerate(ports, 1):
        where = placement.get(number, "unplaced")
        for shape in shapes or ["no shape"]:
            lines.append(f"pin {name} net {net} {direction} {use}{special} port {number} {shape} {where}")
    return lines


class SpecialNet:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.properties = []
        self.shapes = {}
        self.kinds = {}

    def add_wire(self, wiring, words):
        if len(words) < 2:
            fail(f"special net {self.name}: unparsed wire {' '.join(words)!r}")
            return
        layer = words[0]
        kind = ""
        for index, word in enumerate(words[:-1]):
            if word == "SHAPE":
                kind = words[index + 1]
        self.shapes.setdefault(layer, []).append(f"{wiring} {points(words)}")
        kinds = self.kinds.setdefault(layer, {})
        kinds[kind or "plain"] = kinds.get(kind or "plain", 0) + 1

    def lines(self):
        out = [f"special {self.name} {' '.join(self.properties)} pins {' '.join(self.pins)}".replace("  ", " ")]
        for layer in sorted(self.shapes):
            shapes = sorted(self.shapes[layer])
            digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
            kinds = " ".join(f"{kind} {count}" for kind, count in sorted(self.kinds[layer].items()))
            out.append(f"special {self.name} {layer} {len(shapes)} shapes, {kinds}, sha256 {digest}")
        return out


def read_special_nets(stream, number):
    """Special nets, read line by line, since the supply grid's wiring runs to many thousands of lines."""
    nets = []
    net = None
    part = None
    wiring = None
    words = []
    plus = False
    for line in stream:
        number += 1
        tokens = line.split()
        if net is None:
            if not tokens:
                continue
            if tokens[0] == "END":
                if tokens[1:2] != ["SPECIALNETS"]:
                    fail(f"line {number}: SPECIALNETS ends with {line.strip()!r}")
                return nets, number
            if tokens[0] != "-" or len(tokens) < 2:
                fail(f"line {number}: unparsed line in SPECIALNETS: {line.strip()[:80]!r}")
                continue
            net = SpecialNet(tokens[1])
            nets.append(net)
            part, words, plus = "pins", [], False
            tokens = tokens[2:]
        for token in tokens:
            if plus:
                plus = False
                if part == "wire" and token in WIRE_OPTIONS:
                    words += ["+", token]
                    continue
                close(net, part, wiring, words)
                if token in WIRINGS:
                    part, wiring, words = "wire", token, []
                else:
                    part, words = "property", [token]
            elif token == "+":
                plus = True
            elif token == "NEW" and part == "wire":
                close(net, part, wiring, words)
                words = []
            elif token == ";":
                close(net, part, wiring, words)
                net = None
            else:
                words.append(token)
    fail("the DEF ends inside SPECIALNETS")
    return nets, number


def close(net, part, wiring, words):
    if part == "pins":
        net.pins.append(" ".join(words))
    elif part == "property":
        net.properties.append(" ".join(words))
    elif part == "wire" and words:
        net.add_wire(wiring, words)


def outline(path, masters, sites):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"DEF {path} is missing or empty")
        return None
    found = {}
    rows = []
    tracks = []
    pins, macros, blockages, specials = [], [], [], []
    ended = False
    with open(path, errors="replace") as stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("DESIGN", "UNITS", "DIEAREA"):
                found[head] = " ".join(words[1:-1]).replace("DISTANCE MICRONS ", "")
            elif head == "ROW":
                rows.append(words[1:-1])
            elif head == "TRACKS":
                tracks.append("track " + " ".join(words[1:-1]))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES"):
                found[head] = True
                section = Statements(stream, head, number)
                for tokens in section:
                    if head == "PINS":
                        pins += pin_lines(tokens)
                    elif head == "BLOCKAGES":
                        blockages.append("blockage " + points(tokens))
                    elif len(tokens) >= 2 and tokens[1] not in masters:
                        macros.append(macro_line(tokens))
                number = section.number
            elif head == "SPECIALNETS":
                found[head] = True
                nets, number = read_special_nets(stream, number)
                for net in nets:
                    specials += net.lines()
            elif head == "NETS":
                found[head] = True
                for line in stream:
                    number += 1
                    if line.startswith("END NETS"):
                        break
                else:
                    fail("the DEF ends inside NETS")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    for needed in ("DESIGN", "UNITS", "DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS"):
        if needed not in found:
            fail(f"the DEF has no {needed}")
    if not rows:
        fail("the DEF has no ROW")
    if not ended:
        fail("the DEF has no END DESIGN, so it may be cut short")
    if failures:
        return None

    units = int(found["UNITS"])
    die = points(found["DIEAREA"].split()).replace("( ", "").replace(" )", "")
    lines = [f"design {found['DESIGN']}", f"units {units} per um", f"die {die}"]
    lines.append(core(rows, sites, units))
    listing = sorted(" ".join(row) for row in rows)
    lines.append(f"rows {len(rows)} sha256 {hashlib.sha256(chr(10).join(listing).encode()).hexdigest()}")
    lines += sorted(tracks) + sorted(pins) + sorted(macros) + sorted(blockages) + specials
    return lines


def core(rows, sites, units):
    low_x = low_y = None
    high_x = high_y = None
    for row in rows:
        site, x, y = row[1], int(row[2]), int(row[3])
        if site not in sites:
            fail(f"row {row[0]} is of site {site}, which the LEF lacks")
            continue
        width, height = (round(value * units) for value in sites[site])
        count_x, count_y = int(row[6]), int(row[8])
        step_x, step_y = (int(row[10]), int(row[11])) if len(row) > 11 else (0, 0)
        right = x + (count_x - 1) * step_x + width
        top = y + (count_y - 1) * step_y + height
        low_x = x if low_x is None else min(low_x, x)
        low_y = y if low_y is None else min(low_y, y)
        high_x = right if high_x is None else max(high_x, right)
        high_y = top if high_y is None else max(high_y, top)
    return f"core {low_x} {low_y} {high_x} {high_y}"


def macro_line(tokens):
    name, master = tokens[0], tokens[1]
    for index, word in enumerate(tokens):
        if word in PLACEMENTS and tokens[index - 1] == "+":
            return f"macro {name} {master} {word} {points(tokens[index + 1:index + 5])} {tokens[index + 5]}"
    return f"macro {name} {master} unplaced"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--cell-lef", required=True, help="the kit's cell LEF, whose masters are no macros")
    parser.add_argument("--output", help="the table written")
    parser.add_argument("--source", help="what the DEF is, for the table's first line")
    parser.add_argument("--compare", help="the committed table that the DEF's must equal")
    arguments = parser.parse_args()

    reference = None
    if arguments.compare:
        if not os.path.isfile(arguments.compare) or os.path.getsize(arguments.compare) == 0:
            fail(f"table {arguments.compare} is missing or empty")
        else:
            with open(arguments.compare) as stream:
                numbered = [(number, line.rstrip("\n")) for number, line in enumerate(stream, 1)]
            numbered = [(number, line) for number, line in numbered if line.strip() and not line.startswith("#")]
            reference = [line for _, line in numbered]
    masters, sites = read_lef(arguments.cell_lef)
    lines = outline(arguments.def_file, masters, sites) if not failures else None
    if lines is None:
        print(f"outline_table: FAIL, no table of {arguments.def_file}")
        sys.exit(1)

    if arguments.output:
        with open(arguments.output, "w") as stream:
            source = arguments.source or arguments.def_file
            stream.write(f"# generated by scripts/outline_table.py from {source}\n")
            stream.write("\n".join(lines) + "\n")
    if reference is None:
        if failures:
            sys.exit(1)
        print(f"outline_table: {len(lines)} lines from {arguments.def_file}")
        return

    # the tables are sorted by section and name, so a moved item shows as one line lost and one gained
    matcher = difflib.SequenceMatcher(None, reference, lines, autojunk=False)
    differing = 0
    for operation, first, last, new_first, new_last in matcher.get_opcodes():
        if operation == "equal":
            continue
        for index in range(first, last):
            fail(f"{arguments.compare} line {numbered[index][0]} is not in the DEF's table: {reference[index]}")
            differing += 1
        for index in range(new_first, new_last):
            fail(f"the DEF's table has line {index + 2} in its place: {lines[index]}")
            differing += 1
    if failures:
        print(f"outline_table: FAIL, {arguments.def_file} differs from {arguments.compare} in {differing} lines")
        sys.exit(1)
    print(f"outline_table: PASS, {arguments.def_file} matches {arguments.compare} in all {len(lines)} lines")


if __name__ == "__main__":
    main()
