#!/usr/bin/env python3
import argparse
import re
import sys

SPARE_NAME = re.compile(r"spare_g(\d{3})_([a-z]+)(\d+)$")
KINDS = {"sdff", "nand", "nor", "inv", "mux", "aoi", "buf"}


def stop(message):
    print(f"eco_map: STOP {message}")
    sys.exit(1)


def read_patch(path):
    cells = []
    nets = set()
    moves = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                nets.add(words[1])
            elif words[0] == "cell" and len(words) >= 4:
                name, kind = words[1], words[2]
                if kind not in KINDS:
                    stop(f"{path}:{number}: {kind} is no spare kind")
                pins = {}
                for word in words[3:]:
                    pin, _, net = word.partition("=")
                    if not pin or not net:
                        stop(f"{path}:{number}: '{word}' is not PIN=NET")
                    pins[pin] = net
                cells.append((name, kind, pins))
            elif words[0] == "move" and len(words) == 3:
                moves.append((words[1], words[2]))
            else:
                stop(f"{path}:{number}: cannot read '{line.strip()}'")
    if not cells:
        stop(f"{path} adds no cell")
    return cells, nets, moves


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    places = {}
    masters = {}
    free = {}

    section = None
    statement = ""
    units = 1000
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text, re.S)
                if match:
                    name = unescape(match.group(1))
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
                    if SPARE_NAME.match(name):
                        free[name] = True
            else:
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
                names = [unescape(instance) for instance, _ in pins]
                spares = [name for name in names if SPARE_NAME.match(name)]
                if not spares:
                    continue
                # a spare is taken once its net holds a cell that is not a spare of its group or a tie
                for name in spares:
                    group = SPARE_NAME.match(name).group(1)
                    for other in names:
                        match = SPARE_NAME.match(other)
                        if other == "PIN" or not match or match.group(1) != group:
                            free[name] = False
    if not places:
        stop(f"{path} has no placed component")
    return places, masters, {name for name, ok in free.items() if ok}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="REVISION=FILE")
    parser.add_argument("--reach", type=float, default=300.0, help="farthest spare from its pins (um, x plus y)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells, nets, _ = read_patch(arguments.patch)
    revisions = []
    for item in arguments.defs:
        revision, _, path = item.partition("=")
        revisions.append((revision, *read_def(path)))

    # the existing cells that each new cell touches, or, for a cell that touches none, those that its
    # neighbours on the patch's new nets touch
    direct = {}
    for name, _, pins in cells:
        direct[name] = {net[1:].rsplit("/", 1)[0] for net in pins.values() if net.startswith("@")}
    touching = {}
    for name, _, pins in cells:
        touching[name] = set(direct[name])
        if touching[name]:
            continue
        for net in pins.values():
            if net in nets:
                for other, _, other_pins in cells:
                    if other != name and net in other_pins.values():
                        touching[name] |= direct[other]
    taken = set()
    lines = []
    for name, kind, _ in cells:
        anchors = touching[name]
        if not anchors:
            stop(f"{name} touches no existing cell, so no place can be chosen for it")
        best = None
        candidates = set.intersection(*(free for _, _, _, free in revisions))
        for spare in sorted(candidates):
            if SPARE_NAME.match(spare).group(2) != kind or spare in taken:
                continue
            distances = []
            for revision, places, _, _ in revisions:
                for anchor in anchors:
                    if anchor not in places:
                        stop(f"{anchor} is not in the {revision} layout")
                xs = [places[anchor][0] for anchor in anchors]
                ys = [places[anchor][1] for anchor in anchors]
                x, y = sum(xs) / len(xs), sum(ys) / len(ys)
                distances.append(abs(places[spare][0] - x) + abs(places[spare][1] - y))
            cost = max(distances)
            if best is None or cost < best[0]:
                best = (cost, spare, distances)
        if best is None or best[0] > arguments.reach:
            found = f", the nearest {best[0]:.1f} um away" if best else ""
            stop(f"no free {kind} spare within {arguments.reach:.0f} um of the pins of {name}{found}")
        taken.add(best[1])
        lines.append(f"{name} {kind} {best[1]} " + " ".join(f"{revision}={distance:.1f}" for (revision, *_), distance in zip(revisions, best[2])))
    with open(arguments.output, "w") as stream:
        stream.write("# new cell, kind, spare, distance from the centre of its pins in each revision (um)\n")
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"eco_map: {len(lines)} new cells mapped onto spares")


if __name__ == "__main__":
    main()
