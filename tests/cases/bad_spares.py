#!/usr/bin/env python3
import argparse
import os
import re
import sys

# a lone + or ; ends the connections of a net
END_OF_CONNECTIONS = re.compile(r"(?<=\s)[+;](?=\s|$)")


def statements(path):
    """(section, text) of every line outside COMPONENTS and NETS, and of every statement inside them."""
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if section and not buffer and words[:1] == ["END"]:
                yield None, line
                section = None
                continue
            if section:
                buffer.append(line)
                if line.rstrip().endswith(";"):
                    yield section, "".join(buffer)
                    buffer = []
                continue
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                yield "head", line
                continue
            yield None, line


def connections(text):
    """Name, connections and the rest of a net statement, from the first lone + or ; on."""
    head = text.split(None, 2)
    name = head[1]
    body = text[text.index(name) + len(name):]
    end = END_OF_CONNECTIONS.search(body)
    words = body[:end.start()].split()
    pairs = [(words[i + 1], words[i + 2]) for i in range(0, len(words), 4)]
    return name, pairs, body[end.start():]


def write(source, target, drop=(), rename=None, unhook=(), add=(), cut=False):
    """A copy of the DEF without the components in drop and their connections, with components renamed,
    the connections in unhook removed and those in add joined to the first net of logic cells alone."""
    rename = rename or {}
    drop = set(drop)
    names = [text.split()[1] for section, text in statements(source) if section == "COMPONENTS"]
    kept = len([name for name in names if name not in drop])
    logic_net = None
    nets_seen = 0
    with open(target, "w") as output:
        for section, text in statements(source):
            if section == "head":
                words = text.split()
                if words[0] == "COMPONENTS":
                    text = f"COMPONENTS {kept} ;\n"
                output.write(text)
            elif section == "COMPONENTS":
                words = text.split()
                if words[1] in drop:
                    continue
                if words[1] in rename:
                    text = text.replace(f"- {words[1]} ", f"- {rename[words[1]]} ", 1)
                output.write(text)
            elif section == "NETS":
                nets_seen += 1
                if cut and nets_seen > 2:
                    return
                name, pairs, rest = connections(text)
                pairs = [(rename.get(c, c), p) for c, p in pairs if c not in drop and (c, p) not in unhook]
                if logic_net is None and add and pairs and all(c != "PIN" and not c.startswith("spare_") for c, _ in pairs):
                    logic_net = name
                    pairs += list(add)
                listed = " ".join(f"( {c} {p} )" for c, p in pairs)
                output.write(f"    - {name} {listed} {rest.lstrip()}" if listed else f"    - {name} {rest.lstrip()}")
            else:
                output.write(text)
    if add and logic_net is None:
        sys.exit(f"bad_spares: {source} has no net of logic cells alone to join")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good_def")
    parser.add_argument("folder")
    parser.add_argument("--group", default="001", help="the group removed in far_group.def")
    arguments = parser.parse_args()
    source = arguments.good_def
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)

    names = [text.split()[1] for section, text in statements(source) if section == "COMPONENTS"]
    spares = [name for name in names if name.startswith("spare_")]
    group = [name for name in spares if name.startswith(f"spare_g{arguments.group}_")]
    for needed in ("spare_g000_nand0", "spare_g000_mux0", "spare_g000_inv0", "spare_g001_inv1", "spare_g001_diode0"):
        if needed not in names:
            sys.exit(f"bad_spares: {source} has no {needed}")
    if not group:
        sys.exit(f"bad_spares: {source} has no group {arguments.group}")

    path = lambda case: os.path.join(folder, f"{case}.def")
    write(source, path("far_group"), drop=group)
    write(source, path("loaded_output"), add=[("spare_g000_nand0", "Y")])
    write(source, path("missing_kind"), drop=["spare_g000_mux0"])
    write(source, path("unknown_kind"), rename={"spare_g001_inv1": "spare_g001_ebuf0"})
    write(source, path("untied_input"), unhook=[("spare_g000_inv0", "A")], add=[("spare_g000_inv0", "A")])
    write(source, path("connected_diode"), add=[("spare_g001_diode0", "A")])
    write(source, path("no_spares"), drop=spares)
    write(source, path("cut"), cut=True)
    print(f"bad_spares: eight bad copies of {source} in {folder}")


if __name__ == "__main__":
    main()
