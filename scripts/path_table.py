#!/usr/bin/env python3
"""Tabulate the worst paths of make report-paths and hold them to the sign-off's worst slack."""

import argparse
import os
import re
import sys

NUMBER = r'-?\d+\.\d+'
PIN_LINE = re.compile(rf'^\s*((?:{NUMBER}|\d+)(?:\s+{NUMBER})*)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$')
LABEL_LINE = re.compile(rf'^\s*((?:{NUMBER})(?:\s+{NUMBER})*)\s+(?:[\^v]\s+)?([a-z].*)$')
HEADINGS = ('Startpoint', 'Endpoint', 'Path Group', 'Path Type', 'Fanout', '---')
SIGNOFF_CORNERS = {'max': 'slow_1p08V_125C', 'min': 'fast_1p32V_m40C'}


class ReportError(Exception):
    pass


def unit_of(instance):
    parts = instance.split('.')
    units = [part for part in parts[:-1] if part.startswith('u_')]
    return '.'.join(units[:2]) if units else 'top'


def parse_path(lines, where):
    path = {'group': None, 'start': None, 'end': None, 'slack': None}
    heading = ' '.join(lines[:6])
    for line in lines[:6]:
        if line.startswith('Startpoint:'):
            path['start'] = line.split()[1]
        elif line.startswith('Endpoint:'):
            path['end'] = line.split()[1]
        elif line.startswith('Path Group:'):
            path['group'] = line.split(':', 1)[1].strip()
    start_port = re.search(r'Startpoint: \S+ \(input port', heading) is not None
    end_port = re.search(r'Endpoint: \S+\s+\(output port', heading) is not None
    if not path['start'] or not path['end'] or not path['group']:
        raise ReportError(f'{where}: a path without start, end or group')

    section = 'launch'
    launch = capture = None
    last_time = 0.0
    edge_time = 0.0
    cell = wire = 0.0
    levels = 0
    pins = []
    data_started = False
    for line in lines:
        if not line.strip() or line.startswith(HEADINGS) or re.match(r'^\s+\(', line):
            continue
        pin = PIN_LINE.match(line)
        label = None if pin else LABEL_LINE.match(line)
        if pin:
            numbers = [float(value) for value in pin.group(1).split()]
            name, kind = pin.group(3), pin.group(4)
            delay, time = numbers[-2], numbers[-1]
            driver = len(numbers) == 5
            last_time = time
            owner = name.rsplit('/', 1)[0]
            if section == 'launch':
                if not data_started and not start_port and not driver and owner == path['start']:
                    launch = time - edge_time
                    data_started = True
                elif data_started and driver:
                    cell += delay
                    pins.append(name)
                    if kind != 'in' and owner != path['start']:
                        levels += 1
                elif data_started:
                    wire += delay
            elif not end_port and not driver and owner == path['end']:
                capture = time - edge_time
            continue
        if label:
            numbers = [float(value) for value in label.group(1).split()]
            text = label.group(2).strip()
            time = numbers[-1]
            if re.match(r'clock \S+ \((rise|fall) edge\)', text):
                edge_time = numbers[-1]
            elif text == 'input external delay':
                path['budget'] = abs(numbers[-2])
                launch = last_time - edge_time
                data_started = True
            elif text in ('max_delay', 'min_delay'):
                path['bound'] = numbers[-1]
            elif text == 'output external delay':
                path['budget'] = abs(numbers[-2])
                capture = last_time - edge_time
            elif text == 'data arrival time':
                if section == 'launch':
                    path['arrival'] = time
                    section = 'capture'
            elif text.startswith('slack'):
                path['slack'] = numbers[-1]
            elif text == 'clock reconvergence pessimism':
                path['credit'] = numbers[-2]
            elif text in ('clock source latency', 'clock uncertainty',
                          'library setup time', 'library hold time', 'data required time',
                          'library recovery time', 'library removal time', 'clock network delay (propagated)'):
                pass
            else:
                raise ReportError(f'{where}: unread line: {line.strip()}')
            last_time = time
            continue
        raise ReportError(f'{where}: unread line: {line.strip()}')
    if path['slack'] is None or launch is None or (capture is None and 'bound' not in path):
        raise ReportError(f'{where}: path {path["start"]} to {path["end"]} lacks its slack or a clock arrival')
    if 'bound' in path:
        capture = None
    path.update(launch=launch, capture=capture, cell=cell, wire=wire, levels=levels, pins=pins,
                unit=unit_of(path['start'] if end_port else path['end']))
    return path


def parse_report(file_name):
    """Paths of the report, split into the worst paths of every group and those of each port group."""
    if not os.path.isfile(file_name) or os.path.getsize(file_name) == 0:
        raise ReportError(f'{file_name} is missing or empty')
    sections = {'worst': []}
    current = 'worst'
    block = []
    with open(file_name) as handle:
        lines = handle.read().split('\n')
    for number, line in enumerate(lines, 1):
        port = re.match(r'^port group (\S+) (input|output)$', line)
        if port or line.startswith('Startpoint:'):
            if block:
                sections[current].append(parse_path(block, f'{file_name}:{number}'))
                block = []
        if port:
            current = f'{port.group(1)} {port.group(2)}s'
            sections[current] = []
            continue
        if line.startswith('Startpoint:') or block:
            block.append(line)
        elif line.strip() and not line.startswith('[WARNING') and not line.startswith('No paths found'):
            raise ReportError(f'{file_name}:{number}: unread line: {line.strip()}')
    if block:
        sections[current].append(parse_path(block, f'{file_name}:end'))
    return sections


def signoff_worst(signoff, mode, side):
    facts = os.path.join(signoff, 'timing', mode, SIGNOFF_CORNERS[side], 'sta.tsv')
    if not os.path.isfile(facts):
        raise ReportError(f'{facts} is missing')
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'worst' and fields[1] == side:
                return float(fields[2])
    raise ReportError(f'{facts} has no worst {side} slack')


def table(title, paths, ports=False):
    rows = ['.. list-table:: ' + title, '   :header-rows: 1', '']
    head = ['Start', 'End', 'Unit', 'Levels', 'Cell (ns)', 'Wire (ns)', 'Launch clock (ns)',
            'Capture clock (ns)', 'Common path credit (ns)', 'Slack (ns)']
    if ports:
        head.insert(0, 'Port group')
        head.insert(1, 'Port delay (ns)')
    rows.append('   * - ' + head[0])
    rows += [f'     - {item}' for item in head[1:]]
    for path in paths:
        values = [f'``{path["start"]}``', f'``{path["end"]}``', f'``{path["unit"]}``', str(path['levels']),
                  f'{path["cell"]:.3f}', f'{path["wire"]:.3f}', f'{path["launch"]:.3f}',
                  'none' if path['capture'] is None else f'{path["capture"]:.3f}',
                  f'{abs(path.get("credit", 0.0)):.3f}',
                  f'{path["slack"]:+.3f}']
        if ports:
            values.insert(0, path['port_group'])
            values.insert(1, f'{path.get("budget", 0.0):.1f}')
        rows.append('   * - ' + values[0])
        rows += [f'     - {value}' for value in values[1:]]
    return '\n'.join(rows) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reports', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--pins', help='file for the driver pins of the two worst functional setup paths')
    arguments = parser.parse_args()

    failures = 0
    out = ['.. generated by scripts/path_table.py from the reports of make report-paths', '']
    try:
        for mode in ('func', 'shift'):
            for side, check in (('max', 'setup'), ('min', 'hold')):
                sections = parse_report(os.path.join(arguments.reports, f'{mode}_{side}.rpt'))
                worst = sorted(sections['worst'], key=lambda path: path['slack'])
                if not worst:
                    raise ReportError(f'{mode} {check}: no path reported')
                count = 5 if mode == 'func' else 1
                if mode == 'func' and side == 'max' and arguments.pins:
                    with open(arguments.pins, 'w') as handle:
                        for path in worst[:2]:
                            handle.write(' '.join(path['pins']) + '\n')
                out.append(table(f'{mode}, {check}, worst {count}', worst[:count]))
                ports = []
                for name, paths in sections.items():
                    if name != 'worst' and paths:
                        ports.append(dict(min(paths, key=lambda path: path['slack']), port_group=name))
                if ports:
                    out.append(table(f'{mode}, {check}, worst path of each port group', ports, ports=True))
                for name, paths in sections.items():
                    if name != 'worst' and not paths:
                        print(f'note: {mode} {check}: port group {name} has no timed path')
                reference = signoff_worst(arguments.signoff, mode, side)
                ours = worst[0]['slack']
                line = f'{mode} {check}: worst slack {ours:+.4f} ns here, {reference:+.4f} ns by the sign-off'
                if abs(ours - reference) > 0.002:
                    print('FAIL ' + line)
                    failures += 1
                else:
                    print(line)
    except ReportError as error:
        print(f'FAIL {error}')
        return 1
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(out))
    if failures:
        return 1
    print(f'path_table: {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
