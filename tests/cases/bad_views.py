#!/usr/bin/env python3
"""Makes a copy of a block's views with faults that scripts/check_views.py must find."""

import argparse
import os
import re
import shutil
import sys


def cut_group(text, head):
    """The text without the Liberty group that starts with head, braces matched."""
    start = text.find(head)
    if start < 0:
        sys.exit(f"bad_views: no {head!r}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:start] + text[index + 1:]
    sys.exit(f"bad_views: {head!r} is not closed")


def replace(text, pattern, new, name):
    text, count = re.subn(pattern, new, text, flags=re.M | re.S)
    if not count:
        sys.exit(f"bad_views: {pattern!r} not found in {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("bad_views")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()
    design = arguments.design

    shutil.rmtree(arguments.bad_views, ignore_errors=True)
    os.makedirs(arguments.bad_views)
    changed = {}

    # a lost pin and a die 10 um wider in the abstract
    name = f"{design}.lef"
    text = open(os.path.join(arguments.views, name)).read()
    text = replace(text, r"^\s*PIN ping_index\[3\]\s*$.*?^\s*END ping_index\[3\]\s*\n", "", name)
    text = replace(text, r"^(\s*SIZE\s+)([\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 10:.3f}", name)
    changed[name] = text

    # a lost pin at the fast corner, and the slow corner's conditions in the typical model
    name = f"{design}_func_fast.lib"
    changed[name] = cut_group(open(os.path.join(arguments.views, name)).read(), 'pin("det_ready")')
    name = f"{design}_func_typ.lib"
    text = open(os.path.join(arguments.views, name)).read()
    text = replace(text, r"(\bvoltage\s*:\s*)[-\d.]+", r"\g<1>1.08", name)
    text = replace(text, r"(\btemperature\s*:\s*)[-\d.]+", r"\g<1>125", name)
    changed[name] = text

    # slow-corner parasitics with the nominal capacitance
    name = f"{design}_slow.spef"
    text = open(os.path.join(arguments.views, name)).read()
    changed[name] = replace(text, r"^\*C_UNIT\s+\S+\s+\S+\s*$", "*C_UNIT 1 PF", name)

    # a shift constraint that needs a helper outside the views
    name = f"{design}_shift.sdc"
    changed[name] = "source /opt/signoff/sdc.tcl\n" + open(os.path.join(arguments.views, name)).read()

    for name in sorted(os.listdir(arguments.views)):
        target = os.path.join(arguments.bad_views, name)
        if name in changed:
            open(target, "w").write(changed[name])
        else:
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), target)
    print(f"bad_views: {', '.join(sorted(changed))} changed in {arguments.bad_views}")


if __name__ == "__main__":
    main()
