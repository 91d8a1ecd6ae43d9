"""Picture of a routed layout with timing paths drawn from cell to cell over it.

Run with a Python that has the klayout module. Each line of --pins holds the driver pins of one
path in order, as scripts/path_table.py writes them.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PATH_COLOURS = [0xff2020, 0x20c0ff]
METAL_LAYERS = {8: 0x303030, 10: 0x383838, 30: 0x404040, 50: 0x484848, 67: 0x505050}


def placements(def_file):
    """Origin of every component and place of every port in um, by its name without escapes."""
    found = {}
    units = None
    inside = False
    port = None
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith('PINS'):
                port = ''
                continue
            if line.startswith('END PINS'):
                break
            if port is not None:
                match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET', line)
                if match:
                    port = match.group(1).replace('\\', '')
                match = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match and port and port not in found:
                    found[port] = (int(match.group(1)) / units, int(match.group(2)) / units)
                continue
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                inside = False
                continue
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    found[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if units is None or not found:
        sys.exit(f'picture_paths: no units or no components in {def_file}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=800)
    arguments = parser.parse_args()

    where = placements(arguments.def_file)
    paths = []
    with open(arguments.pins) as handle:
        for line in handle:
            pins = line.split()
            if not pins:
                continue
            points = []
            for pin in pins:
                instance = pin.rsplit('/', 1)[0]
                if instance not in where:
                    sys.exit(f'picture_paths: {instance} is not placed in {arguments.def_file}')
                points.append(where[instance])
            paths.append(points)
    if not paths:
        sys.exit(f'picture_paths: {arguments.pins} names no path')

    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    marks = []
    for number, points in enumerate(paths):
        layer = layout.layer(1000 + number, 0)
        marks.append(layer)
        path = db.DPath([db.DPoint(x, y) for x, y in points], 6.0)
        top.shapes(layer).insert(path)
        for x, y in (points[0], points[-1]):
            top.shapes(layer).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))

    # metal in grey under the paths, everything else hidden
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f'{info.layer}/{info.datatype}@{index + 1}'
        if info.layer >= 1000:
            colour = PATH_COLOURS[(info.layer - 1000) % len(PATH_COLOURS)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            properties.width = 2
        elif info.layer in METAL_LAYERS and info.datatype == 0:
            properties.fill_color = METAL_LAYERS[info.layer]
            properties.frame_color = METAL_LAYERS[info.layer]
            properties.dither_pattern = 1
        else:
            properties.visible = False
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#000000')
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.output, arguments.width, height)
    print(f'picture_paths: {len(paths)} paths drawn on {arguments.output}')


if __name__ == '__main__':
    main()
