#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ['clock', 'sequential', 'combinational', 'macro']
PARTS = ['internal', 'switching', 'leakage', 'total']
FLOP = re.compile(r'^(DFF|SDF)')
SYNTHESIS = re.compile(r'^_\d+_$')
CLOCK_TREE = re.compile(r'^(clkbuf|clkload)')
NUMBERED = re.compile(r'^([A-Za-z][A-Za-z_]*?)_?\d+_?$')
BIT = re.compile(r'\[\d+\]$')
MIN_ANNOTATED = 0.95
CANDIDATE_BITS = 8
CANDIDATE_HELD = 0.9


def fail(message):
    sys.exit(f'power_census: {message}')


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f'{where}: "{text}" is not a number')
    if not math.isfinite(value):
        fail(f'{where}: "{text}" is not a finite number')
    return value


def read_table(path, columns):
    if not path.is_file():
        fail(f'{path} is missing')
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        if reader.fieldnames != columns:
            fail(f'{path}: columns {reader.fieldnames}, expected {columns}')
        rows = list(reader)
    if not rows:
        fail(f'{path} has no rows')
    for row in rows:
        if None in row or None in row.values():
            fail(f'{path}: a row has the wrong number of fields: {row}')
    return rows


def unit_of(name, cell):
    if '.' in name:
        levels = name.split('.')
        first = levels[0]
        second = f'{first}.{levels[1]}' if len(levels) > 2 else first
        return 'design', first, second
    if SYNTHESIS.match(name):
        return 'synthesis', None, None
    if cell.startswith('TIE'):
        return 'layout', 'tie', 'tie'
    if CLOCK_TREE.match(name):
        return 'layout', 'clkbuf', 'clkbuf'
    match = NUMBERED.match(name)
    if match:
        return 'layout', match.group(1), match.group(1)
    return 'design', 'rtx_port', 'rtx_port'


def register_of(name):
    base, _, kind = name.partition('$_')
    return BIT.sub('', base), kind.strip('_') or 'unknown'


def workload_pin(pins, instance, pin):
    entry = pins.get(instance, {}).get(pin)
    if entry is None:
        fail(f'pins.tsv has no {instance}/{pin}')
    if entry['origin'] not in ('user', 'constant'):
        fail(f'{instance}/{pin} has no workload activity (origin {entry["origin"]})')
    return entry


def milliwatts(value):
    return f'{value * 1e3:.3f}'


def table(title, header, rows, note=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = [title, '']
    lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append('  '.join('-' * width for width in widths))
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if note:
        lines += ['', note]
    return '\n'.join(lines) + '\n\n'


def write_tsv(path, header, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle, delimiter='\t', lineterminator='\n')
        writer.writerow(header)
        writer.writerows(rows)


def find_figures(report):
    figures = report.get('figures') if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail('the sign-off report holds no figures')
    found = {}
    for key, value in figures.items():
        if key.endswith('power_mw'):
            found[key] = number(value, f'report figure {key}')
    return found


def main():
    parser = argparse.ArgumentParser(description='Power census of the routed block on the sign-off workload.')
    parser.add_argument('--tables', type=Path, default=Path('build/measure/power'))
    parser.add_argument('--report', type=Path, default=Path('build/signoff/rtx_port/report.json'))
    parser.add_argument('--limits', type=Path, default=Path('signoff/rtx_port.limits.toml'))
    parser.add_argument('--top', type=int, default=40)
    args = parser.parse_args()
    tables = args.tables

    # tables from the timer
    design = {row['key']: row['value'] for row in read_table(tables / 'design.tsv', ['key', 'value'])}
    for key in ['voltage_v', 'design_total_w', 'pins', 'pins_annotated']:
        if key not in design:
            fail(f'design.tsv has no {key}')
    voltage = number(design['voltage_v'], 'voltage')
    clock_roots = {}
    for key, value in design.items():
        if key.startswith('clock_'):
            words = value.split()
            if len(words) != 2:
                fail(f'design.tsv: {key} is "{value}", expected a root and a period')
            clock_roots[words[0]] = number(words[1], key)
    if not clock_roots:
        fail('design.tsv names no clock')
    annotated = number(design['pins_annotated'], 'pins_annotated') / number(design['pins'], 'pins')
    if annotated < MIN_ANNOTATED:
        fail(f'the workload annotates {annotated:.1%} of the pins, below {MIN_ANNOTATED:.0%}')

    instances = {}
    columns = ['instance', 'cell', 'group'] + [f'{part}_w' for part in PARTS]
    for row in read_table(tables / 'instances.tsv', columns):
        if row['group'] not in GROUPS:
            fail(f'instances.tsv: {row["instance"]} has group {row["group"]}')
        values = [number(row[f'{part}_w'], f'{row["instance"]} {part}') for part in PARTS]
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f'instances.tsv: {row["instance"]} parts do not add up to its total')
        instances[row['instance']] = {'cell': row['cell'], 'group': row['group'], 'power': values}
    design_total = number(design['design_total_w'], 'design_total_w')
    instance_total = sum(entry['power'][3] for entry in instances.values())
    if abs(instance_total - design_total) > 1e-3 * design_total:
        fail(f'instance power adds up to {instance_total:.6g} W, the design total is {design_total:.6g} W')

    pins = collections.defaultdict(dict)
    columns = ['instance', 'pin', 'density_per_s', 'duty', 'origin', 'capacitance_ff']
    for row in read_table(tables / 'pins.tsv', columns):
        where = f'{row["instance"]}/{row["pin"]}'
        pins[row['instance']][row['pin']] = {
            'density': number(row['density_per_s'], where),
            'duty': number(row['duty'], where),
            'origin': row['origin'],
            'capacitance': number(row['capacitance_ff'], where) * 1e-15,
        }

    clock_pin = {}
    for row in read_table(tables / 'clock_pins.tsv', ['instance', 'internal_w', 'leakage_w']):
        clock_pin[row['instance']] = number(row['internal_w'], row['instance'])

    tree = {}
    for row in read_table(tables / 'clock_tree.tsv', ['instance', 'cell', 'kind', 'root', 'gate', 'depth', 'pin']):
        if row['instance'] in tree:
            fail(f'clock_tree.tsv: {row["instance"]} is reached twice')
        if row['root'] not in clock_roots:
            fail(f'clock_tree.tsv: {row["instance"]} has root {row["root"]}, which is no clock')
        tree[row['instance']] = row

    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for row in read_table(tables / 'connections.tsv', ['instance', 'pin', 'direction', 'net']):
        if row['direction'] == 'output':
            drivers[row['net']] = row['instance']
            outputs[row['instance']].append(row['net'])
        elif row['direction'] == 'input':
            loads[row['net']].append(row['instance'])
            inputs[row['instance']].append(row['net'])

    report_path = args.report
    if not report_path.is_file():
        fail(f'{report_path} is missing')
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f'{report_path}: {error}')
    figures = find_figures(report)
    if 'power_mw' not in figures:
        fail(f'{report_path} holds no power_mw')

    if not args.limits.is_file():
        fail(f'{args.limits} is missing')
    try:
        declared = tomllib.loads(args.limits.read_text())['power']['macro_mw']
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f'{args.limits}: no [power] macro_mw ({error})')
    declared = {cell: number(value, f'declared power of {cell}') for cell, value in declared.items()}

    # units, with synthesis cells given to the unit they drive
    # flat synthesis names its own cells _N_ without a prefix, so a cell takes the unit of the
    # nearest named cells in its fan-out, else in its fan-in, passing layout-added buffers on the way
    unit = {name: unit_of(name, entry['cell']) for name, entry in instances.items()}

    def nearest(start, forward):
        seen = {start}
        frontier = [start]
        for _ in range(64):
            votes = collections.Counter()
            following = []
            for name in frontier:
                nets = outputs[name] if forward else inputs[name]
                for net in nets:
                    neighbours = loads[net] if forward else [drivers[net]] if net in drivers else []
                    for other in neighbours:
                        if other in seen or other not in unit:
                            continue
                        seen.add(other)
                        kind, first, second = unit[other]
                        if kind == 'design':
                            votes[(first, second)] += 1
                        else:
                            following.append(other)
            if votes:
                return max(sorted(votes), key=lambda key: votes[key])
            if not following:
                return None
            frontier = following
        return None

    attributed = {}
    for name, (kind, _, _) in unit.items():
        if kind == 'synthesis':
            found = nearest(name, True) or nearest(name, False)
            attributed[name] = found or ('unattributed', 'unattributed')

    def unit_levels(name):
        kind, first, second = unit[name]
        if kind == 'synthesis':
            return attributed[name]
        if kind == 'layout':
            return f'layout-added {first}', f'layout-added {first}'
        return first, second

    out = []
    total = [0.0] * 4

    # groups
    groups = {group: [0.0] * 4 + [0] for group in GROUPS}
    for entry in instances.values():
        summed = groups[entry['group']]
        for index in range(4):
            summed[index] += entry['power'][index]
            total[index] += entry['power'][index]
        summed[4] += 1
    cells = [0.0] * 4
    for group in ('clock', 'sequential', 'combinational'):
        for index in range(4):
            cells[index] += groups[group][index]
    rows = [[group, groups[group][4]] + [milliwatts(value) for value in groups[group][:4]] for group in GROUPS]
    rows.append(['standard cells', len(instances) - groups['macro'][4]] + [milliwatts(value) for value in cells])
    rows.append(['all', len(instances)] + [milliwatts(value) for value in total])
    write_tsv(tables / 'groups.tsv', ['group', 'cells'] + [f'{part}_mw' for part in PARTS], rows)
    out.append(table('Power by group (TT, workload activity, mW)', ['group', 'cells'] + PARTS, rows,
                     f'{design["pins_annotated"]} of {design["pins"]} pins ({annotated:.1%}) carry workload activity.'))

    # sign-off figures
    # the sign-off adds the declared power of each macro to its Liberty power in power_mw and macro_power_mw
    macro_count = collections.Counter(entry['cell'] for entry in instances.values() if entry['group'] == 'macro')
    for cell in macro_count:
        if cell not in declared:
            fail(f'{args.limits} declares no power for {cell}')
    declared_sum = sum(declared[cell] * count for cell, count in macro_count.items()) * 1e-3
    ours = {
        'power_mw': total[3] + declared_sum,
        'internal_power_mw': total[0],
        'switching_power_mw': total[1],
        'leakage_power_mw': total[2],
        'clock_power_mw': groups['clock'][3],
        'sequential_power_mw': groups['sequential'][3],
        'combinational_power_mw': groups['combinational'][3],
        'macro_power_mw': groups['macro'][3] + declared_sum,
    }
    comparison = []
    for key, value in ours.items():
        if key not in figures:
            comparison.append([key, milliwatts(value), 'not reported', ''])
            continue
        theirs = figures[key]
        difference = f'{(value * 1e3 - theirs) / theirs * 100:+.2f}%' if theirs else f'{value * 1e3 - theirs:+.3f} mW'
        comparison.append([key, milliwatts(value), f'{theirs:.3f}', difference])
    for key in sorted(set(figures) - set(ours)):
        comparison.append([key, 'not measured', f'{figures[key]:.3f}', ''])
    write_tsv(tables / 'signoff_comparison.tsv', ['figure', 'census_mw', 'signoff_mw', 'difference'], comparison)
    out.append(table('Against the sign-off report (mW)', ['figure', 'census', 'sign-off', 'difference'], comparison,
                     f'power_mw and macro_power_mw include {declared_sum * 1e3:.3f} mW of declared macro power on '
                     f'top of the Liberty figures, as the sign-off counts them.'))

    # units
    by_first = collections.defaultdict(lambda: [0.0] * 4 + [0, 0, 0.0])
    by_second = collections.defaultdict(lambda: [0.0] * 4 + [0, 0, 0.0])
    group_split = collections.defaultdict(lambda: dict.fromkeys(GROUPS, 0.0))
    for name, entry in instances.items():
        first, second = unit_levels(name)
        for key, summed in ((first, by_first), (second, by_second)):
            for index in range(4):
                summed[key][index] += entry['power'][index]
            summed[key][4] += 1
            summed[key][5] += unit[name][0] == 'synthesis'
            if entry['group'] != 'macro':
                summed[key][6] += entry['power'][3]
        group_split[first][entry['group']] += entry['power'][3]

    def unit_rows(summed):
        ordered = sorted(summed.items(), key=lambda item: (-item[1][6], -item[1][3], item[0]))
        return [[key, values[4], values[5]] + [milliwatts(value) for value in values[:4]]
                + [milliwatts(values[6]), f'{values[6] / cells[3] * 100:.1f}'] for key, values in ordered]

    header = ['unit', 'cells', 'attributed', 'internal', 'switching', 'leakage', 'total', 'standard cells',
              'share of standard cells %']
    first_rows = unit_rows(by_first)
    second_rows = unit_rows(by_second)
    write_tsv(tables / 'units.tsv', header, first_rows)
    write_tsv(tables / 'units_second_level.tsv', header, second_rows)
    split_rows = [[key] + [milliwatts(group_split[key][group]) for group in GROUPS]
                  for key, _ in sorted(by_first.items(), key=lambda item: (-item[1][6], -item[1][3], item[0]))]
    write_tsv(tables / 'units_by_group.tsv', ['unit'] + [f'{group}_mw' for group in GROUPS], split_rows)
    layout = [0.0] * 4
    for key, values in by_first.items():
        if key.startswith('layout-added'):
            for index in range(4):
                layout[index] += values[index]
    out.append(table('Power by unit, first level (mW)', header, first_rows,
                     'Cells named by synthesis alone (_N_) are counted under "attributed" and given to the unit of the '
                     'nearest named cells they drive, else of those that drive them. Cells that the layout added are '
                     f'grouped by name prefix and take {milliwatts(layout[3])} mW, '
                     f'{layout[3] / cells[3] * 100:.1f}% of the standard-cell power.'))
    out.append(table('Power by unit and group, first level (mW)', ['unit'] + GROUPS, split_rows))
    design_rows = [row for row in second_rows if not row[0].startswith('layout-added')]
    out.append(table(f'Power by unit, second level, top {args.top} (mW); all rows in units_second_level.tsv',
                     header, design_rows[:args.top]))

    # macros
    macro_rows = []
    for name, entry in sorted(instances.items()):
        if entry['group'] != 'macro':
            continue
        cell = entry['cell']
        if name not in clock_pin:
            fail(f'clock_pins.tsv has no row for {name}')
        root = tree.get(name, {}).get('root')
        if root is None:
            fail(f'{name} is not reached from a clock root')
        frequency = 1 / (clock_roots[root] * 1e-9)
        clk, select, write = (workload_pin(pins, name, pin) for pin in ('clk', 'ce_in', 'we_in'))
        internal, switching, leakage, summed = entry['power']
        clocked = clock_pin[name]
        macro_rows.append([
            name, cell, f'{clk["density"] / 2 / frequency:.3f}',
            f'{select["duty"]:.3f}', f'{select["density"] / frequency:.3f}',
            f'{write["duty"]:.3f}', f'{write["density"] / frequency:.3f}',
            milliwatts(clocked), milliwatts(internal - clocked), milliwatts(switching), milliwatts(leakage),
            milliwatts(summed), f'{declared[cell]:.3f}',
        ])
    macro_header = ['macro', 'cell', 'clk pulses/cycle', 'ce high', 'ce toggles/cycle', 'we high', 'we toggles/cycle',
                    'clock pin', 'other pins', 'switching', 'leakage', 'Liberty total', 'declared']
    write_tsv(tables / 'macros.tsv', macro_header, macro_rows)
    out.append(table('Macro power by instance (mW, rates per core clock cycle)', macro_header, macro_rows,
                     f'Liberty total {milliwatts(groups["macro"][3])} mW against {declared_sum * 1e3:.3f} mW declared '
                     'for the IR analysis. The macro models charge their clock pin on every pulse whatever ce_in and '
                     'we_in are.'))

    # flops behind clock gates
    def flop_clock_power(name):
        clock = workload_pin(pins, name, 'CLK')
        if name not in clock_pin:
            fail(f'clock_pins.tsv has no row for {name}')
        return clock_pin[name], 0.5 * clock['capacitance'] * voltage * voltage * clock['density']

    flops = [name for name, entry in instances.items() if FLOP.match(entry['cell'])]
    unreached = [name for name in flops if name not in tree or tree[name]['kind'] != 'flop']
    if unreached:
        fail(f'{len(unreached)} flops are not reached from a clock root through buffers and clock gates, '
             f'such as {unreached[0]}')

    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    pin_internal = pin_switching = 0.0
    for name in flops:
        first, _ = unit_levels(name)
        gated = tree[name]['gate'] != '-'
        internal, switching = flop_clock_power(name)
        pin_internal += internal
        pin_switching += switching
        by_unit[first][0 if gated else 1] += 1
        by_unit[first][2 if gated else 3] += internal + switching
    flop_rows = [[key, values[0], values[1], milliwatts(values[2]), milliwatts(values[3])]
                 for key, values in sorted(by_unit.items(), key=lambda item: -(item[1][0] + item[1][1]))]
    gated_count = sum(values[0] for values in by_unit.values())
    flop_rows.append(['all', gated_count, len(flops) - gated_count,
                      milliwatts(sum(values[2] for values in by_unit.values())),
                      milliwatts(sum(values[3] for values in by_unit.values()))])
    flop_header = ['unit', 'gated', 'ungated', 'gated clock pin mW', 'ungated clock pin mW']
    write_tsv(tables / 'flops_by_unit.tsv', flop_header, flop_rows)
    out.append(table('Flip-flops behind a clock gate, by unit', flop_header, flop_rows,
                     'Clock pin power is the Liberty internal power of the pin, '
                     f'{milliwatts(pin_internal)} mW in all and part of the sequential group, plus the switching of '
                     f'its input capacitance, {milliwatts(pin_switching)} mW in all and part of the clock group.'))

    behind = collections.defaultdict(lambda: [0, 0.0])
    for name, row in tree.items():
        gate = row['gate']
        if gate == '-':
            continue
        if row['kind'] in ('flop', 'macro'):
            behind[gate][0] += row['kind'] == 'flop'
            behind[gate][1] += clock_pin[name]
        else:
            behind[gate][1] += instances[name]['power'][3]
    gate_rows = []
    for name, entry in instances.items():
        if not entry['cell'].startswith('ICG'):
            continue
        if name not in tree:
            fail(f'clock gate {name} is not reached from a clock root')
        enable = workload_pin(pins, name, 'ENA')
        frequency = 1 / (clock_roots[tree[name]['root']] * 1e-9)
        count, power = behind[name]
        gate_rows.append([name, unit_levels(name)[0], f'{enable["duty"]:.3f}', f'{enable["density"] / frequency:.4f}',
                          count, milliwatts(entry['power'][3] + power)])
    gate_rows.sort(key=lambda row: (-float(row[5]), row[0]))
    gate_header = ['clock gate', 'unit', 'ENA high', 'ENA toggles/cycle', 'flops', 'clock mW behind']
    write_tsv(tables / 'clock_gates.tsv', gate_header, gate_rows)
    out.append(table(f'Clock gates ({len(gate_rows)}), top {args.top} by clock power; all rows in clock_gates.tsv',
                     gate_header, gate_rows[:args.top],
                     'Clock power behind a gate is its own power, that of the clock buffers below it, and the '
                     'internal power of the clock pins of the flops and macros it drives.'))

    # ungated registers
    registers = collections.defaultdict(lambda: {'bits': 0, 'clock': 0.0, 'data': 0.0, 'change': 0.0, 'kinds': set()})
    for name in flops:
        if tree[name]['gate'] != '-':
            continue
        output = workload_pin(pins, name, 'QN' if 'QN' in pins[name] else 'Q')
        data = workload_pin(pins, name, 'D')
        frequency = 1 / (clock_roots[tree[name]['root']] * 1e-9)
        register_name, kind = register_of(name)
        register = registers[register_name]
        register['bits'] += 1
        register['clock'] += sum(flop_clock_power(name))
        register['data'] += data['density'] / frequency
        register['change'] += output['density'] / frequency
        register['kinds'].add(kind)
        register['unit'] = unit_levels(name)[1]
    register_rows = []
    candidates = [0, 0, 0.0]
    for name, register in sorted(registers.items(), key=lambda item: (-item[1]['clock'], item[0])):
        bits = register['bits']
        held = 1 - register['change'] / bits
        if bits >= CANDIDATE_BITS and held >= CANDIDATE_HELD:
            candidates[0] += 1
            candidates[1] += bits
            candidates[2] += register['clock']
        register_rows.append([name, register['unit'], ' '.join(sorted(register['kinds'])), bits,
                              milliwatts(register['clock']), f'{register["data"] / bits:.4f}',
                              f'{register["change"] / bits:.4f}', f'{held:.3f}'])
    register_header = ['register', 'unit', 'synthesis type', 'bits', 'clock pin mW', 'D toggles/cycle',
                       'Q changes/cycle', 'cycles held']
    write_tsv(tables / 'ungated_registers.tsv', register_header, register_rows)
    out.append(table(f'Ungated registers, top {args.top} by clock pin power; all rows in ungated_registers.tsv',
                     register_header, register_rows[:args.top],
                     'Rates are averages over the bits, per cycle of the clock that reaches the register, and '
                     '"cycles held" is the share of cycles in which a bit keeps its value. '
                     f'{candidates[0]} ungated registers of {CANDIDATE_BITS} bits or more hold their value in at least '
                     f'{CANDIDATE_HELD:.0%} of the cycles: {candidates[1]} bits with {milliwatts(candidates[2])} mW '
                     'of clock pin power.'))

    text = ''.join(out)
    (tables / 'census.txt').write_text(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
