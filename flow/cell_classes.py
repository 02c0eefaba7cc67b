#!/usr/bin/env python3
"""Placed cells of a final DEF by class, as the Specification's size table counts them."""

import argparse
import collections
import re
import sys

# first match wins; the name patterns are those that the flow gives the cells it adds
CLASSES = [
    ('macros', lambda name, cell: cell.startswith('fakeram')),
    ('taps', lambda name, cell: cell.startswith('TAPCELL')),
    ('spares', lambda name, cell: name.startswith('spare_')),
    ('revision ties', lambda name, cell: '.u_tie.' in name),
    ('ties', lambda name, cell: cell.startswith('TIE')),
    ('clock gates', lambda name, cell: cell.startswith('ICG')),
    ('flip-flops', lambda name, cell: re.match(r'(DFF|SDF)', cell)),
    ('clock tree buffers', lambda name, cell: re.match(r'(clkbuf|clkload|macro_clock_)', name)),
    ('hold buffers', lambda name, cell: re.fullmatch(r'hold[0-9]+', name)),
    ('port buffers', lambda name, cell: re.fullmatch(r'(input|output|output_buffer_|port_buffer_)[0-9]+', name)),
    ('scan_en tree', lambda name, cell: re.fullmatch(r'scan_en_(leaf|branch)_[0-9]+', name)),
    ('slew and timing repair buffers', lambda name, cell: re.match(r'(BUF|HB)', cell)),
    ('logic', lambda name, cell: True),
]
NOT_PLACED = ('macros', 'taps')


def count(path):
    counts = collections.Counter()
    inside = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                ended = True
                break
            if not inside or not line.lstrip().startswith('- '):
                continue
            match = re.match(r'\s*- (\S+) (\S+)', line)
            if not match:
                sys.exit(f'{path}:{number}: unreadable component')
            name, cell = match.groups()
            if re.match(r'(FILLER|DECAP)', cell):
                continue
            for kind, test in CLASSES:
                if test(name, cell):
                    counts[kind] += 1
                    break
    if not ended:
        sys.exit(f'{path}: no complete COMPONENTS section')
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    args = parser.parse_args()
    counts = count(args.def_file)
    placed = sum(value for kind, value in counts.items() if kind not in NOT_PLACED)
    for kind, _ in CLASSES:
        print(f'cell classes: {kind} {counts[kind]}')
    print(f'cell classes: placed {placed}, taps and macros besides')


if __name__ == '__main__':
    main()
