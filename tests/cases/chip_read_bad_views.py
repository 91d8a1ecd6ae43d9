#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

CORNERS = ("slow", "typ", "fast")


def group(text, head):
    """Start and end of the Liberty group that starts with head, braces matched."""
    start = text.find(head)
    if start < 0:
        sys.exit(f"chip_read_bad_views: no {head!r}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"chip_read_bad_views: {head!r} is not closed")


def later(text, pin, delay):
    """The text with every clock-to-output table of the pin made later by delay ns."""
    start, end = group(text, f'pin("{pin}")')
    body = text[start:end]

    def shift_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delay:.5f}", match.group(2))
        return match.group(1) + values + match.group(3)

    timings = []
    position = 0
    while True:
        found = body.find("timing()", position)
        if found < 0:
            break
        _, length = group(body[found:], "timing()")
        timings.append((found, found + length))
        position = found + length
    changed = 0
    for timing_start, timing_end in reversed(timings):
        timing = body[timing_start:timing_end]
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", timing):
            continue
        timing, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))", shift_table, timing)
        changed += count
        body = body[:timing_start] + timing + body[timing_end:]
    if not changed:
        sys.exit(f"chip_read_bad_views: pin {pin} has no clock-to-output table")
    return text[:start] + body + text[end:]


def without_arcs(text, pin):
    """The text with the pin's timing groups removed."""
    start, end = group(text, f'pin("{pin}")')
    body = text[start:end]
    removed = 0
    while True:
        found = body.find("timing()")
        if found < 0:
            break
        _, length = group(body[found:], "timing()")
        body = body[:found] + body[found + length:]
        removed += 1
    if not removed:
        sys.exit(f"chip_read_bad_views: pin {pin} has no timing group")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="copy of a block's views with faults that the chip reading must find")
    parser.add_argument("views")
    parser.add_argument("bad_views")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()
    design = arguments.design
    source = os.path.abspath(arguments.views)

    shutil.rmtree(arguments.bad_views, ignore_errors=True)
    os.makedirs(arguments.bad_views)
    changed = {}

    # the abstract loses ping_index[3] and has beam_ready 10 um inside the west edge, under the obstructions
    name = f"{design}.lef"
    text = open(os.path.join(source, name)).read()
    text, count = re.subn(r"^\s*PIN ping_index\[3\]\s*$.*?^\s*END ping_index\[3\]\s*\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"chip_read_bad_views: no pin ping_index[3] in {name}")

    def inward(match):
        return re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                      lambda rect: f"RECT {float(rect.group(1)) + 10:.3f} {rect.group(2)} {float(rect.group(3)) + 10:.3f} {rect.group(4)}",
                      match.group(0))

    text, count = re.subn(r"^\s*PIN beam_ready\s*$.*?^\s*END beam_ready\s*\n", inward, text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"chip_read_bad_views: no pin beam_ready in {name}")
    changed[name] = text

    # det_valid 9 ns later in every functional model, and ping_start without arcs in the fast one
    for corner in CORNERS:
        name = f"{design}_func_{corner}.lib"
        text = later(open(os.path.join(source, name)).read(), "det_valid", 9.0)
        if corner == "fast":
            text = without_arcs(text, "ping_start")
        changed[name] = text

    # scan_out[2] 32 ns later in every shift model, past its 10 ns budget in the 40 ns shift clock
    for corner in CORNERS:
        name = f"{design}_shift_{corner}.lib"
        changed[name] = later(open(os.path.join(source, name)).read(), "scan_out[2]", 32.0)

    # the rest are links to the views read; the GDS is left to chip_read_bad_gds.py
    needed = [f"{design}.v", f"{design}_func.sdc", f"{design}_shift.sdc"] + [f"{design}_{corner}.spef" for corner in CORNERS]
    for name in needed:
        if not os.path.isfile(os.path.join(source, name)):
            sys.exit(f"chip_read_bad_views: {name} is missing from {source}")
        os.symlink(os.path.join(source, name), os.path.join(arguments.bad_views, name))
    for name, text in changed.items():
        with open(os.path.join(arguments.bad_views, name), "w") as stream:
            stream.write(text)
    print(f"chip_read_bad_views: {arguments.bad_views} holds {', '.join(sorted(changed))} with faults, links to {', '.join(needed)}")


if __name__ == "__main__":
    main()
