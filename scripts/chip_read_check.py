#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def bits(names):
    """Names as given, a bus name standing for each of its bits."""
    return [re.compile(re.escape(name) + (r"$" if "[" in name else r"(\[\d+\])?$")) for name in names]


def budgets(limits, mode):
    """Port groups of the mode with an input or output budget, in the order of the limits."""
    groups = []
    for port in limits.get("timing", {}).get("port", []):
        if mode not in port.get("modes", []):
            continue
        for direction in ("input", "output"):
            if f"{direction}_ns" in port:
                low, high = port[f"{direction}_ns"]
                groups.append({"name": port["name"], "direction": direction, "min": float(low), "max": float(high)})
    return groups


def periods(limits, mode):
    """Clock periods of the mode by name, "*" standing for any clock without its own entry."""
    found = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", [mode]) and "period_ns" in clock:
            found.setdefault(clock["name"], float(clock["period_ns"]))
    return found


def delivered_clocks(path):
    """Clocks of the delivered constraints: name -> period in ns."""
    clocks = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("create_clock"):
                match = re.match(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([-\d.]+)\s", line)
                if not match:
                    fail(f"{os.path.basename(path)}: cannot read the clock {line.strip()!r}")
                    continue
                clocks[match.group(1)] = float(match.group(2))
    return clocks


def group_of(groups, name, direction):
    for group in groups:
        if group["direction"] == direction and fnmatch.fnmatchcase(name, group["name"]):
            return group
    return None


def delivered_delays(path):
    """Port delays of the delivered constraints: port -> {clock, min, max}."""
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+([-\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(-min|-max)\s.*\[get_ports\s+\{([^}]+)\}\]\s*$")
    with open(path) as stream:
        for line in stream:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{os.path.basename(path)}: cannot read the port delay {line.strip()!r}")
                continue
            kind, value, clock, bound, port = match.groups()
            entry = delays.setdefault(port, {"direction": kind, "clock": clock})
            if entry["clock"] != clock:
                fail(f"{os.path.basename(path)} gives {port} delays on {entry['clock']} and {clock}")
            entry[bound[1:]] = float(value)
    return delays


def read_report(path, reading, mode, corner):
    """Port lines of a timing report: port -> {direction, clock, values}, None if unusable."""
    name = os.path.basename(path)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name} is missing or empty")
        return None
    ports = {}
    header = None
    trailer = None
    references = 0
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "reading" and len(fields) == 6 and fields[2] == "mode" and fields[4] == "corner":
            header = (fields[1], fields[3], fields[5])
        elif fields[0] == "reference" and len(fields) == 5:
            references += 1
        elif fields[0] == "port" and len(fields) >= 4 and fields[2] in ("input", "output"):
            entry = {"direction": fields[2], "clock": False, "values": {}}
            rest = fields[3:]
            if rest == ["clock"]:
                entry["clock"] = True
            elif rest != ["none"]:
                if len(rest) % 2:
                    fail(f"{name} line {number} cannot be read: {line}")
                    continue
                for key, value in zip(rest[::2], rest[1::2]):
                    if key.endswith("_clock"):
                        entry["values"][key] = value
                        continue
                    try:
                        entry["values"][key] = float(value)
                    except ValueError:
                        fail(f"{name} line {number} cannot be read: {line}")
                        break
            ports[fields[1]] = entry
        elif fields[0] == "ports" and len(fields) == 4 and fields[2] == "timed":
            trailer = (int(fields[1]), int(fields[3]))
        else:
            fail(f"{name} line {number} cannot be read: {line}")
    if header != (reading, mode, corner):
        fail(f"{name} is not the {reading} reading of mode {mode} at the {corner} corner (it says {header})")
        return None
    if trailer is None:
        fail(f"{name} ends before its port count: the session did not finish")
        return None
    if not ports or trailer[0] != len(ports):
        fail(f"{name} lists {len(ports)} ports, its count says {trailer[0]}")
        return None
    timed = sum(1 for entry in ports.values() if entry["values"])
    if not timed or timed != trailer[1]:
        fail(f"{name} has {timed} timed ports, its count says {trailer[1]}")
        return None
    if reading == "flat" and not references:
        fail(f"{name} has no reference pin")
    return ports


def buses(names):
    """Names with the bits of each bus folded into one entry."""
    widths = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        widths.setdefault(base, []).append(name)
    return ", ".join(base if bits == [base] else f"{base} ({len(bits)} bits)" for base, bits in widths.items())


def worst(rows, key, pick):
    rows = [row for row in rows if key in row["values"]]
    if not rows:
        return None, None
    row = pick(rows, key=lambda row: row["values"][key])
    return row["values"][key], row["name"]


def text(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="the model's port arcs at the chip against the port budgets")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose [[allow]] lists name the unread inputs and constant outputs")
    parser.add_argument("--sdc", required=True, help="the delivered constraints of the mode")
    parser.add_argument("--reports", required=True, help="folder of the timing reports")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)
    groups = budgets(limits, arguments.mode)
    if not groups:
        fail(f"{arguments.limits} has no port budget in mode {arguments.mode}")
    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    allowed = {"input": [], "output": []}
    reasons = {}
    for entry in config.get("allow", []):
        direction = {"unread_input": "input", "constant_output": "output"}.get(entry.get("what"))
        if direction:
            allowed[direction] += bits(entry.get("names", []))
            reasons[direction] = entry.get("reason", "")
    delays = delivered_delays(arguments.sdc)
    sdc_name = os.path.basename(arguments.sdc)

    # the budgets hold only at the specification's periods
    limit_periods = periods(limits, arguments.mode)
    clocks = delivered_clocks(arguments.sdc)
    if not clocks:
        fail(f"{sdc_name} creates no clock")
    for clock, period in sorted(clocks.items()):
        limit = limit_periods.get(clock, limit_periods.get("*"))
        if limit is None:
            fail(f"{arguments.limits} gives clock {clock} of {sdc_name} no period in mode {arguments.mode}")
        elif abs(period - limit) > 5e-4:
            fail(f"{sdc_name} clocks {clock} at {period:.3f} ns, the specification at {limit:.3f} ns in mode {arguments.mode}")

    summary = [f"clocks of {sdc_name}: " + ", ".join(f"{clock} {period:.3f} ns" for clock, period in sorted(clocks.items())), ""]
    for corner in arguments.corners:
        library = f"{arguments.design}_{arguments.mode}_{corner}.lib"
        model = read_report(os.path.join(arguments.reports, f"timing_model_{arguments.mode}_{corner}.rpt"), "model", arguments.mode, corner)
        flat = read_report(os.path.join(arguments.reports, f"timing_flat_{arguments.mode}_{corner}.rpt"), "flat", arguments.mode, corner)
        if model is None or flat is None:
            continue
        if set(model) != set(flat):
            fail(f"the model and flat readings at {corner} time different ports")
        rows = {id(group): [] for group in groups}
        unbudgeted = []
        for name in sorted(model):
            entry = model[name]
            if entry["clock"]:
                continue
            group = group_of(groups, name, entry["direction"])
            if group is None:
                unbudgeted.append(name)
                continue
            values = entry["values"]
            delay = delays.get(name)
            if delay is None or "min" not in delay or "max" not in delay:
                fail(f"{sdc_name} gives {name} no minimum and maximum delay, its budget is {group['min']} to {group['max']} ns")
            elif abs(delay["min"] - group["min"]) > 5e-4 or abs(delay["max"] - group["max"]) > 5e-4:
                fail(f"{sdc_name} gives {name} {delay['min']} to {delay['max']} ns, its budget is {group['min']} to {group['max']} ns")
            if not values:
                if any(pattern.match(name) for pattern in allowed[entry["direction"]]):
                    rows[id(group)].append({"name": name, "values": {}, "allowed": True})
                else:
                    fail(f"{name} ({group['name']} {entry['direction']}) has no arc in {library}")
                continue
            row = {"name": name, "values": values, "allowed": False, "flat": flat.get(name, {}).get("values", {})}
            rows[id(group)].append(row)
            for check in ("setup", "hold"):
                if f"{check}_slack" not in values or f"{check}_arc" not in values:
                    fail(f"{name} ({group['name']} {entry['direction']}) has no {check} arc in {library}")
                    continue
                if values.get(f"{check}_exception"):
                    fail(f"{name} is timed at {corner} by an exception of {sdc_name}, not by its budget")
                if delay and values[f"{check}_clock"] != delay["clock"]:
                    fail(f"{name} is timed at {corner} on {values[f'{check}_clock']}, its budget is on {delay['clock']}")
                if values[f"{check}_slack"] < 0:
                    fail(f"{name} ({group['name']} {entry['direction']}) misses its {check} budget by {-values[f'{check}_slack']:.3f} ns at the {corner} corner")

        summary.append(f"mode {arguments.mode}, corner {corner}: {library} at the top, against {os.path.basename(arguments.limits)} (slack in ns, the flat netlist's in brackets)")
        summary.append(f"{'group':<9} {'direction':<9} {'budget':<12} {'ports':>5} {'no arc':>6}  {'setup arc':>9} {'hold arc':>9}  {'setup slack':<30} {'hold slack'}")
        for group in groups:
            timed = [row for row in rows[id(group)] if not row["allowed"]]
            spared = len(rows[id(group)]) - len(timed)
            if not rows[id(group)]:
                fail(f"no port of {library} falls in the {group['name']} {group['direction']} budget")
                continue
            if not timed:
                fail(f"no port of the {group['name']} {group['direction']} budget has an arc in {library}")
                continue
            # inputs: the largest setup and hold requirements; outputs: the latest and earliest clock to output
            setup_arc, _ = worst(timed, "setup_arc", max)
            hold_arc, _ = worst(timed, "hold_arc", max if group["direction"] == "input" else min)
            setup_slack, setup_port = worst(timed, "setup_slack", min)
            hold_slack, hold_port = worst(timed, "hold_slack", min)
            flat_rows = [{"name": row["name"], "values": row["flat"]} for row in timed]
            flat_setup, _ = worst(flat_rows, "setup_slack", min)
            flat_hold, _ = worst(flat_rows, "hold_slack", min)
            budget = f"{group['min']:.1f} to {group['max']:.1f}"
            setup = f"{text(setup_slack, True)} ({text(flat_setup, True)}) {setup_port}"
            hold = f"{text(hold_slack, True)} ({text(flat_hold, True)}) {hold_port}"
            summary.append(f"{group['name']:<9} {group['direction']:<9} {budget:<12} {len(rows[id(group)]):>5} {spared:>6}  "
                           f"{text(setup_arc):>9} {text(hold_arc):>9}  {setup:<30} {hold}")
        if unbudgeted:
            summary.append(f"without a {arguments.mode} budget: {len(unbudgeted)} ports: {buses(unbudgeted)}")
        summary.append("")
    for direction, reason in sorted(reasons.items()):
        summary.append(f"no arc allowed for the {direction}s of {os.path.basename(arguments.config)}'s list: {reason}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        print(f"chip_read_check: {len(failures)} faults in the chip's reading of the {arguments.mode} models")
        sys.exit(1)
    print(f"chip_read_check: every port budget of mode {arguments.mode} is met by the models at {' '.join(arguments.corners)}")


if __name__ == "__main__":
    main()
