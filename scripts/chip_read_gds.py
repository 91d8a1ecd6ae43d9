#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

# layers that the specification gives the block, with the GDS layer that the kit's layer map
# (sg13g2.map) gives each; on the metals the map's datatypes are 0 drawing, 2 pin, 4 obstruction,
# 22 fill and 25 pin text, and on the vias 0 alone. The map is read and held to these numbers.
BLOCK_LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
    "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126,
}
# the map's die area marker (189/4) carries no mask, and the merge takes it as the block's outline
MARKER = "DIEAREA"
MARKER_LAYER = (189, 4)
# TopVia2 (133) and TopMetal2 (134) belong to the chip: nothing of the block may stand on them
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}

# the stream names the cells of the routes' vias with this prefix
VIA_PREFIX = "VIA_"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_map(path):
    """Entries of the layer map: (name, purposes, layer, datatype)."""
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"{os.path.basename(path)} line {number} cannot be read: {line.strip()}")
                continue
            entries.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
    return entries


def layer_plan(entries, map_name):
    """The block's allowed layer/datatype pairs, and each metal's drawing, pin and text pairs."""
    names = {}
    for name, purposes, layer, datatype in entries:
        if name == "NAME" and purposes.endswith("/PIN"):
            names.setdefault(purposes[:-4], {}).setdefault("text", (layer, datatype))
        else:
            names.setdefault(name, {}).setdefault("entries", []).append((set(purposes.split(",")), layer, datatype))

    allowed = {}
    pins = {}
    for name, number in list(BLOCK_LAYERS.items()) + list(CHIP_LAYERS.items()):
        entry = names.get(name)
        if not entry or "entries" not in entry:
            fail(f"{map_name} gives no GDS layer for {name}")
            continue
        numbers = {layer for _, layer, _ in entry["entries"]} | ({entry["text"][0]} if "text" in entry else set())
        if numbers != {number}:
            fail(f"{map_name} puts {name} on GDS layer {' '.join(map(str, sorted(numbers)))}, not {number}")
            continue
        if name in CHIP_LAYERS:
            continue
        for _, layer, datatype in entry["entries"]:
            allowed[(layer, datatype)] = name
        drawing = [(layer, datatype) for purposes, layer, datatype in entry["entries"] if "NET" in purposes]
        pin = [(layer, datatype) for purposes, layer, datatype in entry["entries"] if "PIN" in purposes and "NET" not in purposes]
        if "text" in entry:
            allowed[entry["text"]] = f"{name} text"
        if len(drawing) == 1 and len(pin) == 1 and "text" in entry:
            pins[name] = {"drawing": drawing[0], "pin": pin[0], "text": entry["text"]}
    marker = [(layer, datatype) for name, _, layer, datatype in entries if name == MARKER]
    if marker != [MARKER_LAYER]:
        fail(f"{map_name} puts {MARKER} on {marker}, not {MARKER_LAYER[0]}/{MARKER_LAYER[1]}")
    allowed[MARKER_LAYER] = MARKER
    return allowed, pins


def read_lef(path, design):
    """Size, origin, foreign point and pins of the design's macro, in um."""
    name = os.path.basename(path)
    with open(path) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"chip_read_gds: {name} has no macro {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"chip_read_gds: {name} gives {design} no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)(?:\s+([-\d.]+)\s+([-\d.]+))?\s*;", body, re.M)
    # a shifted origin or foreign point moves the abstract against the GDS, which this reading does not place
    for label, found in (("ORIGIN", origin and origin.groups()), ("FOREIGN", foreign and foreign.groups()[1:])):
        if found and any(value is not None and float(value) != 0 for value in found):
            fail(f"{name} gives {design} a {label} of {' '.join(found)}: the GDS cannot be placed against it")
    if foreign and foreign.group(1) != design:
        fail(f"{name} names {foreign.group(1)} as the GDS cell of {design}")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        rects = []
        layer = None
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            for statement in port.group(1).split(";"):
                fields = statement.split()
                if not fields:
                    continue
                if fields[0] == "LAYER" and len(fields) == 2:
                    layer = fields[1]
                elif fields[0] == "RECT" and len(fields) == 5 and layer:
                    rects.append((layer, *map(float, fields[1:])))
                else:
                    fail(f"{name}: pin {pin_name} has a shape that this reading cannot place: {' '.join(fields)}")
        if not rects:
            fail(f"{name}: pin {pin_name} has no rectangle")
        pins[pin_name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    return (float(size.group(1)), float(size.group(2))), pins


def read_die(path):
    """The DEF's die area in um, as (x1, y1, x2, y2)."""
    name = os.path.basename(path)
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) != 2:
                    sys.exit(f"chip_read_gds: {name}: cannot read the die area {line.strip()!r}")
                (x1, y1), (x2, y2) = points
                return tuple(int(value) / units for value in (x1, y1, x2, y2))
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"chip_read_gds: {name} has no DIEAREA")


def layer_items(layout, cell):
    """A cell's own shapes as text, by layer/datatype."""
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        items = []
        for shape in shapes.each():
            if shape.is_text():
                items.append(f"text {shape.text.string} {shape.text.trans}")
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                items.append(str(shape.polygon))
            else:
                items.append(f"other {shape}")
        layers[(info.layer, info.datatype)] = "\n".join(sorted(items))
    return layers


def instance_items(layout, memo, cell):
    """A cell's instances as text, each child by its own digest."""
    items = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        items.append(f"{canonical(layout, memo, instance.cell)} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
    return sorted(items)


def canonical(layout, memo, cell):
    """Digest of a cell's shapes on every layer and of its instances, so that two cells with the same
    layout agree whatever their children are named."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    parts = [f"layer {layer}/{datatype}\n{items}" for (layer, datatype), items in sorted(layer_items(layout, cell).items())]
    parts.append("instances\n" + "\n".join(instance_items(layout, memo, cell)))
    digest = hashlib.sha256("\n".join(parts).encode()).hexdigest()
    memo[cell.cell_index()] = digest
    return digest


def difference(layout, memo, cell, library, library_memo, kit_cell):
    """Where a cell differs from the kit's: the layers of its own shapes, and its instances."""
    ours = layer_items(layout, cell)
    theirs = layer_items(library, kit_cell)
    places = [f"{layer}/{datatype}" for layer, datatype in sorted(set(ours) | set(theirs)) if ours.get((layer, datatype)) != theirs.get((layer, datatype))]
    if instance_items(layout, memo, cell) != instance_items(library, library_memo, kit_cell):
        places.append("its instances")
    return ", ".join(places) or "nothing that this reading compares"


def own_layers(layout, cell):
    """Shape count of a cell on each layer/datatype, its instances left out."""
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = shapes.size()
    return counts


def own_box(shapes):
    box = db.Box()
    for shape in shapes.each():
        box += shape.bbox()
    return box


def um(value, dbu):
    return f"{value * dbu:,.3f}"


def main():
    parser = argparse.ArgumentParser(description="the block's GDS as a chip's merge takes it")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--kit-gds", nargs="+", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    gds_name = os.path.basename(arguments.gds)
    lef_name = os.path.basename(arguments.lef)
    map_name = os.path.basename(arguments.layer_map)
    summary = []

    allowed, pin_layers = layer_plan(read_map(arguments.layer_map), map_name)
    size, pins = read_lef(arguments.lef, arguments.design)
    die = read_die(arguments.def_file)

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.design:
        fail(f"{gds_name} has the top cells {' '.join(cell.name for cell in tops)}, not {arguments.design} alone")
    top = layout.cell(arguments.design)
    if top is None:
        sys.exit(f"chip_read_gds: {gds_name} has no cell {arguments.design}")

    # kit cells, each name with the digests of its layouts in the kit's files
    # the views' GDS carries the full layouts of the cells and SRAMs, as the stream merged them, and a
    # chip merges it with its own copies of the same names, keeping one layout for each name; the block
    # stays as signed off only when its copy is the kit's, so an empty cell is a lost layout, not a reference
    kit = {}
    kit_kind = {}
    kit_first = {}
    for path in arguments.kit_gds:
        library = db.Layout()
        library.read(path)
        library_memo = {}
        own = {cell.name for cell in library.top_cells()}
        for cell in library.each_cell():
            kit.setdefault(cell.name, {}).setdefault(canonical(library, library_memo, cell), []).append(os.path.basename(path))
            kind = "subcell" if cell.name not in own else ("standard cell" if len(own) > 1 else "macro")
            kit_kind.setdefault(cell.name, kind)
            kit_first.setdefault(cell.name, (library, library_memo, cell))
    shared = sorted(name for name, layouts in kit.items() if len(layouts) > 1)

    # cells of the block
    memo = {}
    kinds = {}
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.cell_inst.size()
    via_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        digest = canonical(layout, memo, cell)
        if cell.name in kit:
            kind = kit_kind[cell.name]
            if digest not in kit[cell.name]:
                files = sorted({path for paths in kit[cell.name].values() for path in paths})
                if cell.is_empty():
                    fail(f"cell {cell.name} of {gds_name} is empty, the kit's ({', '.join(files)}) is not")
                else:
                    where = difference(layout, memo, cell, *kit_first[cell.name])
                    fail(f"cell {cell.name} of {gds_name} differs from the kit's {kind} of that name ({', '.join(files)}) on {where}")
        elif cell.name.startswith(VIA_PREFIX):
            kind = "via cell"
            via_cells.add(cell.cell_index())
            if cell.child_cells():
                fail(f"via cell {cell.name} of {gds_name} places other cells")
        else:
            kind = "other"
            copies = sorted(name for name, layouts in kit.items() if digest in layouts)
            what = f", a copy of the kit's {' '.join(copies)}" if copies else ""
            fail(f"cell {cell.name} of {gds_name} is no cell of the kit's GDS{what}")
        entry = kinds.setdefault(kind, {"cells": 0, "placed": 0, "instances": 0})
        entry["cells"] += 1
        if cell.name in placed:
            entry["placed"] += 1
            entry["instances"] += placed[cell.name]

    # layers: the block's own shapes (top and via cells) only on its layers, nothing on the chip's anywhere
    found = {}
    for cell in layout.each_cell():
        role = "top" if cell.cell_index() == top.cell_index() else ("via" if cell.cell_index() in via_cells else "kit")
        for pair, count in own_layers(layout, cell).items():
            entry = found.setdefault(pair, {"top": 0, "via": 0, "kit": 0, "kit cells": 0})
            entry[role] += count
            if role == "kit":
                entry["kit cells"] += 1
            if pair[0] in CHIP_LAYERS.values():
                name = next(name for name, number in CHIP_LAYERS.items() if number == pair[0])
                box = own_box(cell.shapes(layout.find_layer(*pair)))
                fail(f"{count} shapes on {name} ({pair[0]}/{pair[1]}) in cell {cell.name}, within "
                     f"({um(box.left, dbu)}, {um(box.bottom, dbu)}) to ({um(box.right, dbu)}, {um(box.top, dbu)}) um")
            elif role != "kit" and pair not in allowed:
                box = own_box(cell.shapes(layout.find_layer(*pair)))
                fail(f"{count} shapes of the block on GDS layer {pair[0]}/{pair[1]} in cell {cell.name}, none of Metal1 to TopMetal1, "
                     f"within ({um(box.left, dbu)}, {um(box.bottom, dbu)}) to ({um(box.right, dbu)}, {um(box.top, dbu)}) um")
    summary.append(f"layers of {gds_name} (shapes in the top cell, in via cells, in kit cells):")
    for pair in sorted(found):
        entry = found[pair]
        name = allowed.get(pair) or next((name for name, number in CHIP_LAYERS.items() if number == pair[0]), "not the block's")
        summary.append(f"  {pair[0]:>3}/{pair[1]:<2} {name:<16} {entry['top']:>9,} {entry['via']:>5,} {entry['kit']:>9,} in {entry['kit cells']} cells")

    # outline: the GDS's extent, the abstract's size and the DEF's die
    box = top.bbox()
    lef_box = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    def_box = db.Box(*(round(value / dbu) for value in die))
    outline = f"({um(box.left, dbu)}, {um(box.bottom, dbu)}) to ({um(box.right, dbu)}, {um(box.top, dbu)}) um"
    if box != lef_box:
        fail(f"{gds_name} extends over {outline}, {lef_name} gives SIZE {size[0]} BY {size[1]}")
    if box != def_box:
        fail(f"{gds_name} extends over {outline}, the DEF's DIEAREA over ({die[0]}, {die[1]}) to ({die[2]}, {die[3]}) um")
    marker_index = layout.find_layer(*MARKER_LAYER)
    markers = [shape.bbox() for shape in top.shapes(marker_index).each()] if marker_index is not None else []
    if len(markers) > 1 or (markers and markers[0] != def_box):
        fail(f"the die area marker of {gds_name} ({MARKER_LAYER[0]}/{MARKER_LAYER[1]}) is not the DEF's DIEAREA alone")
    summary.append(f"outline: {gds_name} {outline}, {lef_name} SIZE {size[0]} BY {size[1]}, DEF DIEAREA ({die[0]}, {die[1]}) to ({die[2]}, {die[3]}) um, "
                   f"die area marker {'as the DIEAREA' if markers else 'none'}")

    # pins: the top cell's own pin and drawing shapes cover every rectangle, and a label of the pin's
    # name stands on the pin's text layer inside one of them
    labels = {}
    for name, plan in pin_layers.items():
        index = layout.find_layer(*plan["text"])
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text.string, []).append((name, db.Point(shape.text.trans.disp.x, shape.text.trans.disp.y)))

    def covered(pair, rect):
        index = layout.find_layer(*pair)
        if index is None:
            return False
        near = db.Region([shape.polygon for shape in top.shapes(index).each_overlapping(rect) if not shape.is_text()])
        return (db.Region(rect) - near).is_empty()

    counts = {}
    for name, pin in sorted(pins.items()):
        role = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
        entry = counts.setdefault(role, {"pins": 0, "rects": 0, "drawn": 0, "pins drawn": 0, "labelled": 0})
        entry["pins"] += 1
        drawn = 0
        labelled = False
        for layer, x1, y1, x2, y2 in pin["rects"]:
            entry["rects"] += 1
            plan = pin_layers.get(layer)
            if plan is None:
                fail(f"pin {name} of {lef_name} is on {layer}, which the block's layers of {map_name} do not hold")
                continue
            rect = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            place = f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um"
            missing = [purpose for purpose in ("pin", "drawing") if not covered(plan[purpose], rect)]
            if missing:
                fail(f"pin {name}: {gds_name} has no {' and no '.join(missing)} shape on {layer} covering {place} of {lef_name}")
            else:
                drawn += 1
            if any(text_layer == layer and rect.contains(point) for text_layer, point in labels.get(name, [])):
                labelled = True
        entry["drawn"] += drawn
        entry["pins drawn"] += drawn == len(pin["rects"])
        if labelled:
            entry["labelled"] += 1
        else:
            where = [f"{layer} at ({point.x * dbu:.3f}, {point.y * dbu:.3f})" for layer, point in labels.get(name, [])]
            fail(f"pin {name}: {gds_name} has no label {name} on the text layer of its layer inside its rectangles"
                 + (f" (labels at {', '.join(where)})" if where else ""))
    for text, places in sorted(labels.items()):
        if text not in pins:
            layer, point = places[0]
            fail(f"label {text} of {gds_name} on {layer} at ({point.x * dbu:.3f}, {point.y * dbu:.3f}) um names no pin of {lef_name}")
    for role in ("signal", "supply"):
        entry = counts.get(role)
        if not entry:
            fail(f"{lef_name} has no {role} pin")
            continue
        summary.append(f"{role} pins of {lef_name}: {entry['pins']}, {entry['pins drawn']} drawn ({entry['drawn']} of {entry['rects']} rectangles covered "
                       f"by pin and drawing shapes), {entry['labelled']} labelled")
    summary.append(f"labels in the top cell: {sum(len(places) for places in labels.values())}")

    # cells by kind
    summary.append(f"cells of {gds_name} other than {arguments.design} (kinds, of which placed by {arguments.design}, and their instances):")
    for kind in ("standard cell", "macro", "subcell", "via cell", "other"):
        if kind in kinds:
            entry = kinds[kind]
            summary.append(f"  {kind:<14} {entry['cells']:>4} {entry['placed']:>4} {entry['instances']:>9,}")
    several = [name for name, layouts in kit.items() if sum(len(paths) for paths in layouts.values()) > 1]
    summary.append(f"kit cells: {len(kit)} names in {len(arguments.kit_gds)} files, {len(several)} of them in more than one file, "
                   f"{len(shared)} of those with different layouts" + (f" ({', '.join(shared[:4])}{', ...' if len(shared) > 4 else ''})" if shared else ""))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        print(f"chip_read_gds: {len(failures)} faults in the chip's reading of {arguments.gds}")
        sys.exit(1)
    print(f"chip_read_gds: {gds_name} stands on Metal1 to TopMetal1 within {lef_name}'s outline, with every pin drawn and labelled "
          f"and every cell the kit's own or a via")


if __name__ == "__main__":
    main()
