#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import numpy

# spare kinds: master, fewest and most in a group (None for no bound), role
SPARE_KINDS = {
    "sdff": ("sg13g2_sdfrbpq_1", 1, 1, "logic"),
    "nand": ("sg13g2_nand2_1", 1, 1, "logic"),
    "nor": ("sg13g2_nor2_1", 1, 1, "logic"),
    "inv": ("sg13g2_inv_1", 2, 2, "logic"),
    "mux": ("sg13g2_mux2_1", 1, 1, "logic"),
    "aoi": ("sg13g2_a21oi_1", 1, 1, "logic"),
    "buf": ("sg13g2_buf_8", 1, 1, "logic"),
    "diode": ("sg13g2_antennanp", 1, 2, "diode"),
    "tie": ("sg13g2_tielo", 1, None, "tie"),
}
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(\d{3})_([a-z]+)(\d+)$")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
PHYSICAL_MASTERS = ("sg13g2_fill_*", "sg13g2_decap_*")
PLACED = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}
# a fault of one rule is printed for this many cells, then counted
SHOWN = 20

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def fail_all(messages, summary):
    for message in messages[:SHOWN]:
        fail(message)
    if len(messages) > SHOWN:
        print(f"FAIL {len(messages) - SHOWN} more {summary}")
        failures.extend(messages[SHOWN:])


def read_lef(path, masters):
    if not os.path.isfile(path):
        fail(f"LEF {path} is missing")
        return
    macro = pin = None
    with open(path, errors="replace") as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                macro = {"class": "", "size": None, "pins": {}}
                masters[tokens[1]] = macro
                name = tokens[1]
            elif macro is None:
                continue
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == name and pin is None:
                macro = None
            elif pin is not None:
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                    pin = None
                elif tokens[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = tokens[1]
                elif tokens[0] == "USE":
                    macro["pins"][pin]["use"] = tokens[1]
            elif tokens[0] == "CLASS":
                macro["class"] = " ".join(tokens[1:]).rstrip(" ;")
            elif tokens[0] == "SIZE" and len(tokens) >= 4:
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN" and len(tokens) > 1:
                pin = tokens[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}


class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.nets = {}
        self.pin_nets = {}
        self.counts = {}


def read_components(stream, layout, start):
    parsed = 0
    tokens = []
    number = start
    for number, line in enumerate(stream, start + 1):
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != ["COMPONENTS"]:
                fail(f"line {number}: COMPONENTS ends with {line.strip()!r}")
            return parsed, number
        if not tokens and words[0] != "-":
            fail(f"line {number}: unparsed line in COMPONENTS: {line.strip()[:80]!r}")
            continue
        tokens.extend(words)
        if tokens[-1] == ";":
            parsed += 1
            component(layout, tokens, number)
            tokens = []
    fail("the DEF ends inside COMPONENTS")
    return parsed, number


def component(layout, tokens, number):
    if len(tokens) < 4:
        fail(f"line {number}: unparsed component {' '.join(tokens)[:80]!r}")
        return
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, token in enumerate(tokens[:-6]):
        if token in PLACED and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                fail(f"line {number}: unparsed placement of {name}")
                break
            try:
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
            except ValueError:
                fail(f"line {number}: unparsed placement of {name}")
                break
            status, orient = token, tokens[index + 5]
    layout.components[name] = (master, status, x, y, orient)


def read_nets(stream, layout, start):
    """Connections of every net that holds a spare; the rest are parsed and dropped."""
    parsed = 0
    number = start
    net = None
    connections = []
    # in the routing of a net, only its closing semicolon matters
    routing = False
    for number, line in enumerate(stream, start + 1):
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
                keep(layout, net, connections)
                net = None
            continue
        words = line.split()
        if not words:
            continue
        if net is None:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    fail(f"line {number}: NETS ends with {line.strip()!r}")
                return parsed, number
            if words[0] != "-" or len(words) < 2:
                fail(f"line {number}: unparsed line in NETS: {line.strip()[:80]!r}")
                continue
            net, connections = words[1], []
            parsed += 1
            words = words[2:]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"line {number}: unparsed connection of net {net}")
                    break
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            elif word == ";":
                keep(layout, net, connections)
                net = None
                break
            elif word == "+":
                if words[-1] == ";":
                    keep(layout, net, connections)
                    net = None
                else:
                    routing = True
                break
            else:
                fail(f"line {number}: unparsed word {word!r} in the connections of net {net}")
                break
    fail("the DEF ends inside NETS")
    return parsed, number


def keep(layout, net, connections):
    if any(cell.startswith(SPARE_PREFIX) for cell, _ in connections):
        layout.nets[net] = connections
        for cell, pin in connections:
            if cell.startswith(SPARE_PREFIX):
                layout.pin_nets[(cell, pin)] = net


def read_def(path):
    layout = Layout()
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"DEF {path} is missing or empty")
        return None
    ended = False
    with open(path, errors="replace") as stream:
        number = 0
        for line in stream:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                section = words[0]
                try:
                    declared = int(words[1])
                except ValueError:
                    fail(f"line {number}: unparsed section head {line.strip()!r}")
                    declared = None
                reader = read_components if section == "COMPONENTS" else read_nets
                parsed, number = reader(stream, layout, number)
                layout.counts[section] = parsed
                if declared is not None and parsed != declared:
                    fail(f"{section} declares {declared} statements and holds {parsed}")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.counts:
            fail(f"the DEF has no {section} section")
    if layout.units is None:
        fail("the DEF has no UNITS DISTANCE MICRONS")
    if not ended:
        fail("the DEF has no END DESIGN, so it may be cut short")
    return layout


def centre(masters, master, x, y, orient, units):
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEF and the macros' LEFs")
    parser.add_argument("--reach", type=float, required=True, help="longest distance in um from a logic cell to a group")
    arguments = parser.parse_args()

    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    layout = read_def(arguments.def_file)
    if layout is None or failures:
        print("check_spares: FAIL, the DEF or the LEF files could not be read")
        sys.exit(1)
    units = layout.units

    # sort the components
    unknown = {}
    groups = {}
    spares = {}
    logic = []
    unplaced = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if master not in masters or masters[master]["size"] is None:
            unknown.setdefault(master, []).append(name)
            continue
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if not match:
                fail(f"{name} is not named spare_gNNN_KINDk")
                continue
            group, kind, index = match.group(1), match.group(2), int(match.group(3))
            if kind not in SPARE_KINDS:
                fail(f"{name} is of no known spare kind ({kind})")
                continue
            spares[name] = (group, kind, index)
            groups.setdefault(group, {}).setdefault(kind, []).append((index, name))
            if status not in PLACED:
                fail(f"spare {name} is not placed")
            elif master != SPARE_KINDS[kind][0]:
                fail(f"{name} is {master}, and a {kind} spare must be {SPARE_KINDS[kind][0]}")
            continue
        if masters[master]["class"].startswith("BLOCK"):
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_MASTERS):
            continue
        if status not in PLACED:
            unplaced.append(name)
            continue
        logic.append((name, master, x, y, orient))
    for master, names in sorted(unknown.items()):
        fail(f"{master} of {len(names)} components ({names[0]} first) has no size in the LEF files")
    fail_all([f"logic cell {name} is not placed" for name in unplaced], "logic cells are not placed")

    if not spares:
        fail(f"no spares: {arguments.def_file} has no component named spare_gNNN_KINDk")
        print("check_spares: FAIL, no spares")
        sys.exit(1)

    # every group holds every kind in its count
    for group in sorted(groups):
        for kind, (master, fewest, most, _) in SPARE_KINDS.items():
            indices = sorted(index for index, _ in groups[group].get(kind, []))
            count = len(indices)
            if count < fewest or (most is not None and count > most):
                wanted = f"{fewest}" if fewest == most else f"at least {fewest}"
                fail(f"group {group} holds {count} {kind} spares ({master}), and a group must hold {wanted}")
            elif indices != list(range(count)):
                fail(f"group {group} numbers its {kind} spares {indices}, not from 0 on")
    print(f"check_spares: {arguments.def_file}, {len(groups)} spare groups, {len(spares)} spare cells, "
          f"{len(logic)} logic cells")

    # spares by kind
    print(f"{'kind':<6} {'master':<18} {'count':>6} {'area um2':>10}")
    total_count, total_area = 0, 0.0
    for kind, (master, *_) in SPARE_KINDS.items():
        count = sum(1 for _, spare_kind, _ in spares.values() if spare_kind == kind)
        width, height = masters[master]["size"] if master in masters and masters[master]["size"] else (0.0, 0.0)
        area = count * width * height
        total_count += count
        total_area += area
        print(f"{kind:<6} {master:<18} {count:>6} {area:>10.2f}")
    print(f"{'all':<6} {'':<18} {total_count:>6} {total_area:>10.2f}")

    # group centres, the middle of each group's bounding box
    names = sorted(groups)
    boxes = []
    for group in names:
        low_x = low_y = float("inf")
        high_x = high_y = float("-inf")
        for entries in groups[group].values():
            for _, name in entries:
                master, status, x, y, orient = layout.components[name]
                if status not in PLACED:
                    continue
                width, height = masters[master]["size"]
                if orient in ROTATED:
                    width, height = height, width
                low_x, low_y = min(low_x, x / units), min(low_y, y / units)
                high_x, high_y = max(high_x, x / units + width), max(high_y, y / units + height)
        boxes.append((low_x, low_y, high_x, high_y))
    placed = [index for index, box in enumerate(boxes) if box[0] != float("inf")]
    centres = numpy.array([((boxes[i][0] + boxes[i][2]) / 2, (boxes[i][1] + boxes[i][3]) / 2) for i in placed])
    if placed:
        widest = max(placed, key=lambda i: boxes[i][2] - boxes[i][0] + boxes[i][3] - boxes[i][1])
        print(f"widest group {names[widest]}: {boxes[widest][2] - boxes[widest][0]:.2f} by "
              f"{boxes[widest][3] - boxes[widest][1]:.2f} um")

    # distance of every logic cell to the nearest group
    if logic and len(centres):
        points = numpy.array([centre(masters, master, x, y, orient, units) for _, master, x, y, orient in logic])
        nearest = numpy.full(len(points), numpy.inf)
        which = numpy.zeros(len(points), dtype=int)
        for index, (group_x, group_y) in enumerate(centres):
            distance = numpy.abs(points[:, 0] - group_x) + numpy.abs(points[:, 1] - group_y)
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        farthest = int(numpy.argmax(nearest))
        name, master = logic[farthest][:2]
        group = names[placed[which[farthest]]]
        print(f"farthest logic cell {name} ({master}) is {nearest[farthest]:.2f} um from group {group}")
        shares = (50, 90, 99, 99.9, 100)
        values = numpy.percentile(nearest, shares)
        print("distance to the nearest group, percentiles: "
              + ", ".join(f"{share:g}% {value:.2f} um" for share, value in zip(shares, values)))
        beyond = numpy.flatnonzero(nearest > arguments.reach)
        beyond = beyond[numpy.argsort(-nearest[beyond])]
        fail_all([f"logic cell {logic[i][0]} is {nearest[i]:.2f} um from the nearest spare group "
                  f"{names[placed[which[i]]]}, beyond {arguments.reach:g} um" for i in beyond],
                 f"logic cells are beyond {arguments.reach:g} um of every spare group")
    elif not logic:
        fail("the DEF has no placed logic cell to measure")

    # spare pins: inputs tied, outputs open, diodes unconnected
    untied, loaded, connected = [], [], []
    for name in sorted(spares):
        group, kind, _ = spares[name]
        role = SPARE_KINDS[kind][3]
        master = layout.components[name][0]
        if master not in masters:
            continue
        for pin, entry in sorted(masters[master]["pins"].items()):
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = layout.pin_nets.get((name, pin))
            if role == "diode":
                if net is not None:
                    connected.append(f"diode {name} is connected to net {net} at {pin}")
                continue
            direction = entry["direction"] or ""
            others = [] if net is None else [(c, p) for c, p in layout.nets[net] if (c, p) != (name, pin)]
            if direction == "INPUT":
                if net is None:
                    untied.append(f"input {pin} of {name} is unconnected")
                    continue
                drivers = [(c, p) for c, p in others if c == "PIN" or driver(masters, layout, c, p)]
                wrong = [f"{c} {p}" for c, p in drivers if c == "PIN" or layout.components[c][0] not in TIE_MASTERS]
                if not drivers:
                    untied.append(f"input {pin} of {name} is on net {net}, which no cell drives")
                elif wrong:
                    untied.append(f"input {pin} of {name} is on net {net}, driven by {', '.join(wrong[:3])}, not by a tie cell")
            elif role == "logic" and others:
                listed = ", ".join(f"{c} {p}" for c, p in others[:3])
                loaded.append(f"output {pin} of {name} is loaded on net {net} by {listed}"
                              + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
    fail_all(untied, "spare inputs are not tied")
    fail_all(loaded, "spare outputs are loaded")
    fail_all(connected, "diodes are connected")

    if failures:
        print(f"check_spares: FAIL, {len(failures)} fault{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    print(f"check_spares: PASS {len(groups)} groups of every kind, {len(logic)} logic cells within "
          f"{arguments.reach:g} um of a group, spare inputs tied, outputs and diodes open")


def driver(masters, layout, component, pin):
    if component not in layout.components:
        fail(f"a spare's net names {component}, which is no component")
        return False
    master = layout.components[component][0]
    entry = masters.get(master, {"pins": {}})["pins"].get(pin)
    if entry is None:
        fail(f"a spare's net names pin {pin} of {component}, which {master} lacks")
        return False
    return entry["direction"] in ("OUTPUT", "INOUT")


if __name__ == "__main__":
    main()
