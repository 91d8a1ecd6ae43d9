#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="copy of a block's GDS with faults that the chip's GDS reading must find")
    parser.add_argument("gds")
    parser.add_argument("bad_gds")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.design)
    if top is None:
        sys.exit(f"chip_read_bad_gds: {arguments.gds} has no cell {arguments.design}")
    dbu = layout.dbu
    box = top.bbox()

    def micron_box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    # a TopMetal2 strap piece and an Activ shape in the top cell
    top.shapes(layout.layer(134, 0)).insert(micron_box(1000.0, 900.0, 1010.0, 910.0))
    top.shapes(layout.layer(1, 0)).insert(micron_box(1200.0, 900.0, 1201.0, 901.0))

    # a Metal1 shape 2 um past the east edge
    east = box.right * dbu
    top.shapes(layout.layer(8, 0)).insert(micron_box(east - 1.0, 900.0, east + 2.0, 901.0))

    # det_ready without its label, and the pin shape and label of scan_out[3] 5 um east
    moved = {"det_ready": None, "scan_out[3]": db.Trans(round(5.0 / dbu), 0)}
    texts = top.shapes(layout.layer(10, 25))
    pins = top.shapes(layout.layer(10, 2))
    found = set()
    for shape in list(texts.each(db.Shapes.STexts)):
        name = shape.text.string
        if name not in moved:
            continue
        found.add(name)
        if moved[name] is None:
            texts.erase(shape)
            continue
        place = db.Point(shape.text.trans.disp.x, shape.text.trans.disp.y)
        for pin in list(pins.each_touching(db.Box(place, place))):
            pins.transform(pin, moved[name])
        texts.transform(shape, moved[name])
    if found != set(moved):
        sys.exit(f"chip_read_bad_gds: no Metal2 label for {' '.join(sorted(set(moved) - found))}")

    # a standard cell under a name of the block's own, and another with an extra Metal1 shape
    renamed = layout.cell("sg13g2_inv_1")
    altered = layout.cell("sg13g2_nand2_1")
    if renamed is None or altered is None:
        sys.exit("chip_read_bad_gds: the GDS has no sg13g2_inv_1 or sg13g2_nand2_1")
    renamed.name = "sg13g2_inv_1_dfb"
    altered.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160))

    layout.write(arguments.bad_gds)
    print(f"chip_read_bad_gds: {arguments.bad_gds} with TopMetal2 and Activ in {arguments.design}, Metal1 past the east edge, "
          f"det_ready unlabelled, scan_out[3] moved 5 um, sg13g2_inv_1 renamed and sg13g2_nand2_1 altered")


if __name__ == "__main__":
    main()
