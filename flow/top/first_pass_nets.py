#!/usr/bin/env python3
"""Nets in a FastRoute congestion report: routing cells at capacity 0 by net.

Usage: first_pass_nets.py REPORT [COUNT]
A net drawn across a whole slice shows as one row of about 252 cells.
"""
import collections
import re
import sys

cells = collections.Counter()
span = {}
entry = {}
with open(sys.argv[1]) as report:
    for line in report:
        line = line.strip()
        if line.startswith('srcs:'):
            entry = {'nets': re.findall(r'net:(\S+)', line)}
        elif line.startswith('comment:'):
            match = re.search(r'capacity:(\d+) usage:(\d+)', line)
            if not match:
                sys.exit(f'unparsed line: {line}')
            entry['capacity'] = int(match.group(1))
        elif line.startswith('bbox'):
            box = [float(v) for v in re.findall(r'-?\d+\.\d+', line)[:4]]
            if len(box) != 4 or 'capacity' not in entry:
                sys.exit(f'unparsed line: {line}')
            if entry['capacity'] == 0:
                for net in entry['nets']:
                    cells[net] += 1
                    s = span.setdefault(net, [1e9, -1e9, 1e9, -1e9])
                    s[0], s[1] = min(s[0], box[0]), max(s[1], box[2])
                    s[2], s[3] = min(s[2], box[1]), max(s[3], box[3])
print(f'{sum(cells.values())} cells at capacity 0, {len(cells)} nets')
for net, count in cells.most_common(int(sys.argv[2]) if len(sys.argv) > 2 else 15):
    x0, x1, y0, y1 = span[net]
    print(f'{count:6d}  {net}  x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um')
