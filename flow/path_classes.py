#!/usr/bin/env python3
"""Class table of the setup endpoints that setup_census writes at a stage."""

import argparse
import csv
import os
import statistics
import sys
import tempfile

FIELDS = ['slack_ps', 'startpoint', 'endpoint', 'start_kind', 'end_kind', 'start_unit', 'end_unit',
          'logic_cells', 'buffers', 'cell_ps', 'net_ps']


def read_rows(path):
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        if reader.fieldnames != FIELDS:
            sys.exit(f'{path}: header is {reader.fieldnames}, expected {FIELDS}')
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                for key in ('slack_ps', 'cell_ps', 'net_ps'):
                    row[key] = float(row[key])
                for key in ('logic_cells', 'buffers'):
                    row[key] = int(row[key])
            except (TypeError, ValueError):
                sys.exit(f'{path}:{number}: unreadable line')
            rows.append(row)
    return rows


def end_kind(name, is_port):
    if is_port:
        return 'port', 'port'
    unit = name.split('.')[0] if name.startswith('u_') else 'top'
    if '.u_macro/' in name:
        return 'macro', unit
    if name.endswith('/ENA'):
        return 'gate', unit
    return 'register', unit


def read_signoff(path):
    """Setup rows of the sign-off command's endpoint list of one mode and corner, in ns."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max' or fields[2] not in ('setup', 'output setup'):
                continue
            if len(fields) != 7:
                sys.exit(f'{path}:{number}: unreadable slack line')
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f'{path}:{number}: unreadable slack')
            endpoint, startpoint = fields[5], fields[6]
            start_kind, start_unit = end_kind(startpoint, '/' not in startpoint)
            finish_kind, finish_unit = end_kind(endpoint, fields[2] == 'output setup')
            rows.append({'slack_ps': slack, 'startpoint': startpoint, 'endpoint': endpoint,
                         'start_kind': start_kind, 'end_kind': finish_kind, 'start_unit': start_unit,
                         'end_unit': finish_unit, 'logic_cells': 0, 'buffers': 0, 'cell_ps': 0.0, 'net_ps': 0.0})
    if not rows:
        sys.exit(f'{path}: no setup slack lines')
    return rows


def kind_name(kind, unit):
    if kind == 'port':
        return 'port'
    if kind == 'register':
        return unit
    return f'{unit} {kind}'


def classes(rows, below):
    table = {}
    for row in rows:
        if row['slack_ps'] >= below:
            continue
        key = (kind_name(row['start_kind'], row['start_unit']), kind_name(row['end_kind'], row['end_unit']))
        table.setdefault(key, []).append(row)
    result = []
    for (start, end), members in table.items():
        worst = min(members, key=lambda row: row['slack_ps'])
        total = sum(row['cell_ps'] + row['net_ps'] for row in members)
        result.append({
            'start': start, 'end': end, 'count': len(members), 'wns': worst['slack_ps'],
            'tns': sum(min(row['slack_ps'], 0.0) for row in members),
            'depth': statistics.median(row['logic_cells'] for row in members),
            'buffers': statistics.median(row['buffers'] for row in members),
            'wire_pct': 100.0 * sum(row['net_ps'] for row in members) / total if total else 0.0,
            'worst': worst['endpoint'],
        })
    return sorted(result, key=lambda entry: entry['wns'])


def self_test():
    good = {'slack_ps': '-3.0', 'startpoint': 'u_a.r/CLK', 'endpoint': 'u_b.r/D', 'start_kind': 'register',
            'end_kind': 'register', 'start_unit': 'u_a', 'end_unit': 'u_b', 'logic_cells': '4', 'buffers': '1',
            'cell_ps': '300.0', 'net_ps': '100.0'}
    rows = [dict(good, slack_ps=float(good['slack_ps']), cell_ps=300.0, net_ps=100.0, logic_cells=4, buffers=1)]
    table = classes(rows, 0.0)
    if len(table) != 1 or table[0]['wns'] != -3.0 or table[0]['wire_pct'] != 25.0:
        sys.exit('self-test: a failing register path was not classed')
    if classes(rows, -5.0):
        sys.exit('self-test: an endpoint above the bound was classed')
    with tempfile.NamedTemporaryFile('w', suffix='.tsv', delete=False) as handle:
        handle.write('\t'.join(FIELDS) + '\n' + '\t'.join(['x'] * len(FIELDS)) + '\n')
    try:
        read_rows(handle.name)
    except SystemExit:
        pass
    else:
        sys.exit('self-test: an unreadable census line was read')
    finally:
        os.unlink(handle.name)
    print('path classes self-test: 3 cases behave')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('census', nargs='?')
    parser.add_argument('--below', type=float, default=0.0, help='slack bound in ps')
    parser.add_argument('--signoff', action='store_true', help='the file is the sign-off endpoint list')
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if not args.census:
        sys.exit('no census file given')
    rows = read_signoff(args.census) if args.signoff else read_rows(args.census)
    table = classes(rows, args.below)
    under = [row for row in rows if row['slack_ps'] < args.below]
    print(f'{args.census}: {len(under)} endpoints under {args.below:.0f} ps, '
          f'WNS {min((r["slack_ps"] for r in rows), default=0.0):.1f} ps, '
          f'TNS {sum(min(r["slack_ps"], 0.0) for r in rows):.1f} ps')
    if args.signoff:
        print('start\tend\tcount\tWNS_ps\tTNS_ps\tworst_endpoint')
    else:
        print('start\tend\tcount\tWNS_ps\tTNS_ps\tlogic_cells\tbuffers\twire_pct\tworst_endpoint')
    for entry in table:
        paths = '' if args.signoff else f'{entry["depth"]:g}\t{entry["buffers"]:g}\t{entry["wire_pct"]:.0f}\t'
        print(f'{entry["start"]}\t{entry["end"]}\t{entry["count"]}\t{entry["wns"]:.1f}\t{entry["tns"]:.1f}\t'
              f'{paths}{entry["worst"]}')


if __name__ == '__main__':
    main()
