#!/usr/bin/env python3
"""Cell area that a layout adds and recovers against another layout of the same netlist."""

import argparse
import re
import sys

SKIPPED = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[name] = float(words[1]) * float(words[3].rstrip(";"))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return areas


def components(def_path):
    found = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                found[words[1]] = words[2]
    if not found:
        raise SystemExit(f"area_change: {def_path} has no COMPONENTS section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the earlier layout")
    parser.add_argument("--after", required=True, help="DEF of the later layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    before = components(args.before)
    after = components(args.after)

    def area(master):
        if master not in areas:
            raise SystemExit(f"area_change: no LEF gives the size of {master}")
        return areas[master]

    # instances are matched by name; those of one layout only are buffers, hold and tree cells
    sized_up = sized_down = 0
    added = recovered = 0.0
    for name, master in after.items():
        old = before.get(name)
        if old is None or old == master or SKIPPED.match(master):
            continue
        change = area(master) - area(old)
        if change >= 0:
            sized_up += 1
            added += change
        else:
            sized_down += 1
            recovered -= change
    new_cells = [master for name, master in after.items() if name not in before and not SKIPPED.match(master)]
    gone_cells = [master for name, master in before.items() if name not in after and not SKIPPED.match(master)]
    new_area = sum(area(master) for master in new_cells)
    gone_area = sum(area(master) for master in gone_cells)
    total_before = sum(area(master) for master in before.values() if not SKIPPED.match(master))
    total_after = sum(area(master) for master in after.values() if not SKIPPED.match(master))

    print(f"area_change: {args.before} -> {args.after}")
    print(f"cells sized up   {sized_up:7d}  area added     {added:10.1f} um2")
    print(f"cells sized down {sized_down:7d}  area recovered {recovered:10.1f} um2")
    print(f"cells put in     {len(new_cells):7d}  area added     {new_area:10.1f} um2")
    print(f"cells taken out  {len(gone_cells):7d}  area recovered {gone_area:10.1f} um2")
    print(f"cell area {total_before:.1f} -> {total_after:.1f} um2 ({total_after - total_before:+.1f})")
    check = added - recovered + new_area - gone_area
    if abs(check - (total_after - total_before)) > 1.0:
        print(f"FAIL the parts add up to {check:+.1f} um2, not {total_after - total_before:+.1f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
