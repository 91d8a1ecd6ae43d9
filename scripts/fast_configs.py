#!/usr/bin/env python3
import argparse
import os
import sys
import tomllib

CONFIGS = {"dfb.toml": "dfb_fast.toml", "dfb_narrow.toml": "dfb_fast_narrow.toml"}
STANDARD_LIMITS = "signoff/dfb.limits.toml"
FAST_LIMITS = "signoff/dfb_fast.limits.toml"

# the standard grade's setup goal is release 1.0's slack at 8.138 ns and says nothing of the fast grade
DROPPED_GOALS = ["setup_slack_ns"]
# the bound on clock tree power is the standard grade's, at its clock; the fast grade records the figure
UNBOUNDED_GOALS = ["clock_power_mw"]
# the workload's energy is the same at both grades, so its power bound scales with the clock
SCALED_GOALS = ["power_mw"]
GOALS_COMMENT = ("# clock tree power of release 1.1, workload power with clock gating, and slack no more than 0.05 ns\n"
                 "# below release 1.0's")
FAST_GOALS_COMMENT = ("# clock tree power, and workload power at the standard grade's bound scaled by the periods, at the\n"
                      "# fast clock, and hold slack no more than 0.05 ns below release 1.0's")


class ConfigError(Exception):
    pass


def sclk_period(limits_path):
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "sclk" and "func" in clock.get("modes", ["func"]) and "period_ns" in clock]
    if len(periods) != 1:
        raise ConfigError(f"{limits_path} gives sclk {len(periods)} periods in mode func, not one")
    return f"{float(periods[0]):g}"


def only_index(lines, wanted, where):
    found = [number for number, line in enumerate(lines) if line == wanted]
    if len(found) != 1:
        raise ConfigError(f"{where}: {len(found)} lines read '{wanted}', not one")
    return found[0]


def blocks(lines, header):
    """(first, last) line numbers of each table under the header, up to the next header or comment."""
    spans = []
    for number, line in enumerate(lines):
        if line != header:
            continue
        last = number + 1
        while last < len(lines) and lines[last].strip() and not lines[last].startswith(("[", "#")):
            last += 1
        spans.append((number, last))
    return spans


def fast_config(source_path, source_name, period, standard_period):
    with open(source_path) as stream:
        lines = stream.read().split("\n")

    # limits and name
    include = [number for number, line in enumerate(lines) if line.startswith("include = ")]
    if len(include) != 1 or lines[include[0]].count(f'"{STANDARD_LIMITS}"') != 1:
        raise ConfigError(f"{source_path}: no single include of {STANDARD_LIMITS}")
    lines[include[0]] = lines[include[0]].replace(f'"{STANDARD_LIMITS}"', f'"{FAST_LIMITS}"')
    name = only_index(lines, 'name = "dfb-$variant"', source_path)
    lines[name] = 'name = "dfb-fast-$variant"'

    # the functional mode at the fast period
    func = [span for span in blocks(lines, "[[mode]]") if 'name = "func"' in lines[span[0]:span[1]]]
    if len(func) != 1:
        raise ConfigError(f"{source_path}: {len(func)} functional modes, not one")
    first, last = func[0]
    if any(line.startswith("vars") for line in lines[first:last]):
        raise ConfigError(f"{source_path}: the functional mode has vars of its own")
    lines.insert(last, f'vars = {{ SCLK_PERIOD_NS = "{period}" }}')

    # goals
    comment_lines = GOALS_COMMENT.split("\n")
    comment = only_index(lines, comment_lines[0], source_path)
    if lines[comment:comment + len(comment_lines)] != comment_lines:
        raise ConfigError(f"{source_path}: the goals' comment is not the expected one")
    lines[comment:comment + len(comment_lines)] = FAST_GOALS_COMMENT.split("\n")
    for figure in DROPPED_GOALS:
        spans = [span for span in blocks(lines, "[[goal]]") if f'figure = "{figure}"' in lines[span[0]:span[1]]]
        if len(spans) != 1:
            raise ConfigError(f"{source_path}: {len(spans)} goals on {figure}, not one")
        first, last = spans[0]
        if last < len(lines) and not lines[last].strip():
            last += 1
        del lines[first:last]
    for figure in UNBOUNDED_GOALS:
        spans = [span for span in blocks(lines, "[[goal]]") if f'figure = "{figure}"' in lines[span[0]:span[1]]]
        if len(spans) != 1:
            raise ConfigError(f"{source_path}: {len(spans)} goals on {figure}, not one")
        first, last = spans[0]
        bounds = [index for index in range(first, last) if lines[index].startswith(("max =", "min ="))]
        if not bounds:
            raise ConfigError(f"{source_path}: the goal on {figure} has no bound")
        for index in reversed(bounds):
            del lines[index]

    for figure in SCALED_GOALS:
        spans = [span for span in blocks(lines, "[[goal]]") if f'figure = "{figure}"' in lines[span[0]:span[1]]]
        if len(spans) != 1:
            raise ConfigError(f"{source_path}: {len(spans)} goals on {figure}, not one")
        first, last = spans[0]
        bounds = [index for index in range(first, last) if lines[index].startswith("max =")]
        if len(bounds) != 1:
            raise ConfigError(f"{source_path}: the goal on {figure} has {len(bounds)} upper bounds, not one")
        bound = float(lines[bounds[0]].split("=", 1)[1])
        lines[bounds[0]] = f"max = {bound * float(standard_period) / float(period):.1f}"

    # power at the fast period
    if any(line.startswith("[power]") or line.startswith("workload") for line in lines):
        raise ConfigError(f"{source_path}: already names a power workload")
    while lines and not lines[-1].strip():
        lines.pop()
    lines += ["",
              "# the workload run at the fast sclk period: the sign-off appends design.json's 8.138 ns after these",
              "# plusargs, and the bench takes the first +period_ns that it finds",
              "[power]",
              f'workload = "test=workload +period_ns={period}"',
              ""]

    header = f"# generated by scripts/fast_configs.py from signoff/{source_name} and {FAST_LIMITS}; do not edit"
    return "\n".join([header] + lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source-dir", default="signoff", help="folder of the standard grade's configurations")
    parser.add_argument("--limits", default=FAST_LIMITS)
    parser.add_argument("--period", help="sclk period in ns that the Makefile gives the fast grade's sessions")
    parser.add_argument("--output-dir", default="signoff")
    parser.add_argument("--compare-dir", help="folder of committed fast configurations that must equal the output")
    arguments = parser.parse_args()

    failures = 0
    try:
        period = sclk_period(arguments.limits)
        standard_period = sclk_period(STANDARD_LIMITS)
        if arguments.period is not None and abs(float(arguments.period) - float(period)) > 5e-4:
            raise ConfigError(f"the fast grade's sessions run at {arguments.period} ns, {arguments.limits} gives sclk {period} ns")
        os.makedirs(arguments.output_dir, exist_ok=True)
        for source_name, fast_name in CONFIGS.items():
            text = fast_config(os.path.join(arguments.source_dir, source_name), source_name, period, standard_period)
            tomllib.loads(text)
            output = os.path.join(arguments.output_dir, fast_name)
            with open(output, "w") as stream:
                stream.write(text)
            print(f"fast_configs: wrote {output} at sclk {period} ns")
            if not arguments.compare_dir:
                continue
            committed = os.path.join(arguments.compare_dir, fast_name)
            if not os.path.isfile(committed):
                print(f"FAIL {committed} is missing")
                failures += 1
                continue
            with open(committed) as stream:
                kept = stream.read().split("\n")
            made = text.split("\n")
            differing = [number for number in range(max(len(kept), len(made)))
                         if number >= len(kept) or number >= len(made) or kept[number] != made[number]]
            if differing:
                number = differing[0]
                line = made[number] if number < len(made) else "(end of file)"
                count = f"{len(differing)} line" + ("s" if len(differing) > 1 else "")
                print(f"FAIL {committed} differs from {output} in {count}, first at line {number + 1}: {line}")
                failures += 1
            else:
                print(f"fast_configs: {committed} equals {output}")
    except (ConfigError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
