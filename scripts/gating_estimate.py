#!/usr/bin/env python3
"""Saving that clock gates promise before layout: the power of each register that synthesis put
behind a gate, in a baseline layout's power table, weighted by the share of the workload in which its
enable held it there."""

import argparse
import collections
import re
import sys

import report_power

GATED = re.compile(r"behind the clock gate (clockgate\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="register record of the gated synthesis")
    parser.add_argument("--power", required=True, help="baseline power of each instance, the sign-off's table")
    parser.add_argument("--instances", required=True, help="baseline instance table of flow/report_power.tcl")
    parser.add_argument("--pins", required=True, help="baseline pin table of flow/report_power.tcl")
    arguments = parser.parse_args()

    gated = []
    with open(arguments.registers) as record:
        for line in record:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                report_power.fail(f"{arguments.registers}: a line of {len(fields)} fields")
            if GATED.search(fields[5]):
                gated.append(fields[2])
    if not gated:
        report_power.fail(f"{arguments.registers} puts no register behind a gate of synthesis")

    power, _ = report_power.read_power(arguments.power)
    _, masters = report_power.read_power(arguments.instances)
    netlist = report_power.Netlist(arguments.pins, masters)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    for name in gated:
        if name not in power:
            report_power.fail(f"{name} is not in {arguments.power}")
        unit = units[name.split(".")[0]]
        form, share = report_power.hold_logic(netlist, name)
        unit[0] += 1
        unit[1] += power[name][3]
        if form:
            unit[2] += power[name][3] * share
        else:
            unit[3] += 1
            unit[4] += power[name][3]

    print(f"{'unit':16s} {'registers':>9s} {'mW':>8s} {'held mW':>8s} {'unread':>7s} {'unread mW':>9s}")
    total = [0, 0.0, 0.0, 0, 0.0]
    for unit, figures in sorted(units.items()):
        print(f"{unit:16s} {figures[0]:9d} {figures[1]:8.2f} {figures[2]:8.2f} {figures[3]:7d} {figures[4]:9.2f}")
        total = [a + b for a, b in zip(total, figures)]
    print(f"{'total':16s} {total[0]:9d} {total[1]:8.2f} {total[2]:8.2f} {total[3]:7d} {total[4]:9.2f}")
    read = total[1] - total[4]
    if read <= 0:
        report_power.fail("no gated register has a readable hold path")
    print(f"held share of the readable registers' power: {total[2] / read:.3f}; "
          f"the same share of the unread ones: {total[4] * total[2] / read:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
