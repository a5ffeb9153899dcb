#!/usr/bin/env python3
"""Worst path of each path group in a sign-off timing report (setup.rpt or hold.rpt).

Usage: worst_paths.py REPORT [REPORT ...]

For each report, prints one line per path group: the group, the worst slack, the check, the
startpoint, the endpoint, the number of cells that drive the data path (from the launching register or the input port,
clock tree left out), the time at which the data leaves it, its arrival and its required time. The runs' records take their tables of worst paths from this output.

Exits non-zero when a report holds no path, or a path has no group, endpoint or slack line,
so that a report that it cannot read is never taken for one without paths.
"""
import re
import sys

PATH_START = re.compile(r'^Startpoint: (\S+)(?: \((.*)\))?')
ENDPOINT = re.compile(r'^Endpoint: (\S+)')
CHECK = re.compile(r'^\s+\((.*)\)\s*$')
GROUP = re.compile(r'^Path Group: (.+)$')
SLACK = re.compile(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)')
CELL = re.compile(r'\s[\^v] (\S+)/\S+ \((\S+)\)\s*$')
DRIVER = re.compile(r'^\s+\d+\s+\d+\.\d+\s')  # a cell's output: the line has a fanout column
LAUNCH = re.compile(r'external delay|/(CLK|clk0|clk1) \(')  # where the data path begins
ARRIVAL = re.compile(r'^\s+(-?\d+\.\d+)\s+data arrival time')
REQUIRED = re.compile(r'^\s+(-?\d+\.\d+)\s+data required time')


def read_paths(text):
    paths, path = [], None
    for line in text.splitlines():
        match = PATH_START.match(line)
        if match:
            if path is not None:
                paths.append(path)
            path = {'start': match.group(1), 'start_kind': match.group(2) or '', 'cells': 0,
                    'in_data': True}
            continue
        if path is None:
            continue
        if 'end' not in path and ENDPOINT.match(line):
            path['end'] = ENDPOINT.match(line).group(1)
        elif 'end' in path and 'check' not in path and CHECK.match(line):
            path['check'] = CHECK.match(line).group(1)
        elif GROUP.match(line):
            path['group'] = GROUP.match(line).group(1)
        elif ARRIVAL.match(line) and 'arrival' not in path:
            path['arrival'] = float(ARRIVAL.match(line).group(1))
            path['in_data'] = False
        elif SLACK.match(line):
            path['slack'] = float(SLACK.match(line).group(1))
        elif REQUIRED.match(line) and 'required' not in path:
            path['required'] = float(REQUIRED.match(line).group(1))
        elif path['in_data'] and LAUNCH.search(line):
            path['cells'] = 0
            times = re.findall(r'(-?\d+\.\d+)', line.split('^')[0].split(' v ')[0])
            if times:
                path['launch'] = float(times[-1])
        elif path['in_data'] and CELL.search(line) and DRIVER.match(line):
            path['cells'] += 1
    if path is not None:
        paths.append(path)
    return paths


def main(reports):
    if not reports:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    status = 0
    for report in reports:
        with open(report) as handle:
            paths = read_paths(handle.read())
        if not paths:
            print(f'worst_paths: {report}: no path found', file=sys.stderr)
            status = 1
            continue
        worst = {}
        for path in paths:
            missing = [key for key in ('group', 'end', 'slack', 'launch', 'arrival', 'required')
                       if key not in path]
            if missing:
                print(f"worst_paths: {report}: path from {path['start']} lacks {', '.join(missing)}",
                      file=sys.stderr)
                status = 1
                continue
            group = path['group']
            if group not in worst or path['slack'] < worst[group]['slack']:
                worst[group] = path
        print(f'# {report}')
        for group, path in sorted(worst.items(), key=lambda item: item[1]['slack']):
            print(f"{group:14s} {path['slack']:+8.3f}  {path.get('check', '?')}: "
                  f"{path['start']} -> {path['end']} ({path['cells']} cells; data from "
                  f"{path.get('launch', float('nan')):.3f} to {path.get('arrival', float('nan')):.3f} ns, "
                  f"required {path.get('required', float('nan')):.3f} ns)")
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
