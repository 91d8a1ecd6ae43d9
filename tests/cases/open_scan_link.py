#!/usr/bin/env python3
"""Copies a netlist with the scan input of one chain register left open.

The register is picked from the chain table of scan_chains.py by chain and
position, so the case follows any netlist.
"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    members = {}
    chain = None
    for line in Path(args.table).read_text().splitlines():
        if line.startswith("chain "):
            chain = int(line.split()[1])
            members[chain] = []
        elif line.startswith("  ") and chain is not None:
            members[chain].append(line.strip())
    register = members[args.chain][args.position]

    text = Path(args.netlist).read_text()
    escaped = re.escape("\\" + register + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", register) else re.escape(register) + r"\s"
    start = re.search(r"\n\s*sg13g2_\w+\s+" + escaped, text)
    if not start:
        print(f"open_scan_link: {register} is not in {args.netlist}")
        return 1
    end = text.index(";", start.end())
    cell = text[start.start():end]
    opened, count = re.subn(r"\.SCD\([^)]*\)", ".SCD()", cell)
    if count != 1:
        print(f"open_scan_link: {register} has {count} scan inputs")
        return 1
    Path(args.output).write_text(text[:start.start()] + opened + text[end:])
    print(f"open_scan_link: scan input of {register}, register {args.position} of chain {args.chain}, left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
