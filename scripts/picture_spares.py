import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r'spare_g(\d{3})_')
GROUP_COLOUR = 0xff3030
REACH_COLOUR = 0x806020
METAL_LAYERS = {8: 0x303030, 10: 0x383838, 30: 0x404040, 50: 0x484848, 67: 0x505050}


def group_boxes(def_file):
    units = None
    boxes = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside:
                continue
            match = re.match(r'\s*-\s+(spare_g\d{3}_\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                group = SPARE_NAME.match(match.group(1)).group(1)
                x, y = int(match.group(2)) / units, int(match.group(3)) / units
                x0, y0, x1, y1 = boxes.get(group, (x, y, x, y))
                boxes[group] = (min(x0, x), min(y0, y), max(x1, x), max(y1, y))
    if units is None:
        sys.exit(f'picture_spares: {def_file} has no units')
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--reach', type=float, default=150.0)
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=900)
    arguments = parser.parse_args()

    boxes = group_boxes(arguments.def_file)
    if not boxes:
        sys.exit(f'picture_spares: {arguments.def_file} holds no spare group')

    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    groups = layout.layer(1000, 0)
    reach = layout.layer(1001, 0)
    for x0, y0, x1, y1 in boxes.values():
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(groups).insert(db.DBox(x - 12, y - 12, x + 12, y + 12))
        r = arguments.reach
        top.shapes(reach).insert(db.DPolygon([db.DPoint(x - r, y), db.DPoint(x, y + r), db.DPoint(x + r, y), db.DPoint(x, y - r)]))

    # metal in grey, each group's reach as an outline and the groups in red
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f'{info.layer}/{info.datatype}@{index + 1}'
        if info.layer == 1000:
            properties.fill_color = GROUP_COLOUR
            properties.frame_color = GROUP_COLOUR
            properties.dither_pattern = 0
        elif info.layer == 1001:
            properties.frame_color = REACH_COLOUR
            properties.fill_color = REACH_COLOUR
            properties.dither_pattern = 1
            properties.width = 1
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
    print(f'picture_spares: {len(boxes)} groups drawn on {arguments.output}')


if __name__ == '__main__':
    main()
