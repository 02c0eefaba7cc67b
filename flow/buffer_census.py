#!/usr/bin/env python3
"""Census of the buffers that the layout stages added, by the net of the synthesized netlist that each serves."""
import argparse
import collections
import csv
import gzip
import re
import statistics
import sys

# names that the repairs and the flow give to the cells they add
ADDED = re.compile(r'(?:^|\.)(load_slew|max_cap|max_length|fanout|rebuffer|split|wire|hold|input|output|output_buffer_|port_buffer_|scan_en_leaf_|scan_en_branch_)\d+$')
TREE = re.compile(r'^(clkbuf|clkload|macro_clock_)')
CAUSES = {
    'load_slew': 'slew', 'max_cap': 'capacitance', 'max_length': 'wire length', 'fanout': 'fanout',
    'rebuffer': 'setup', 'split': 'setup', 'wire': 'setup', 'hold': 'hold',
    'input': 'port', 'output': 'port', 'output_buffer_': 'port', 'port_buffer_': 'port',
    'scan_en_leaf_': 'slew', 'scan_en_branch_': 'slew',
}
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
LONG_UM = 100
WIDE_FANOUT = 32
HELD_NETS = re.compile(r'^(scan_en|scan_mode|rst_n|reg_rst_n)$|reset_sync\.stage2$|(^|\.)(core_reset|reg_reset)')


def fail(message):
    sys.exit(f'buffer_census: {message}')


def opener(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with opener(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        fail('no pin directions in the LEFs')
    return directions


def read_def(path, with_nets=True):
    units = None
    components = {}
    ports = {}
    nets = {}
    section = None
    with opener(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    units = int(words[3])
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] != '-':
                continue
            statement = line
            while not statement.rstrip().endswith(';'):
                statement += next(lines)
            if section == 'COMPONENTS':
                parts = statement.split()
                match = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', statement)
                if match:
                    components[parts[1]] = (parts[2], int(match.group(1)), int(match.group(2)))
            elif section == 'PINS':
                parts = statement.split()
                direction = re.search(r'\+ DIRECTION (\w+)', statement)
                place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
                if direction and place:
                    ports[parts[1]] = (direction.group(1), int(place.group(1)), int(place.group(2)))
            elif section == 'NETS' and with_nets:
                name = statement.split()[1]
                head = statement.split('+', 1)[0]
                pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
                lengths = collections.Counter()
                for layer, body in re.findall(r'(?:ROUTED|NEW)\s+(M\d)\s+([^N+;]*)', statement):
                    x0 = y0 = None
                    for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', body):
                        x1 = x0 if x == '*' else int(x)
                        y1 = y0 if y == '*' else int(y)
                        if x0 is not None:
                            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
                        x0, y0 = x1, y1
                nets[name] = (pins, lengths)
    if units is None or not components or (with_nets and not nets):
        fail(f'{path} lacks units, components or nets')
    return units, components, ports, nets


REPAIRS = ('load_slew', 'max_cap', 'max_length', 'fanout', 'rebuffer', 'split', 'wire', 'scan_en_leaf_', 'scan_en_branch_')


def repair_count(row):
    return sum(row[f'added_{k}'] for k in REPAIRS)


def median(values):
    return statistics.median(values) if values else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--earlier', action='append', default=[],
                        help='LABEL=DEF of an earlier stage: buffers present there were added by it or before')
    parser.add_argument('--last-stage', default='last', help='label of the buffers that no earlier DEF holds')
    parser.add_argument('--list', action='append', default=[],
                        help='LABEL=FILE of buffer names that one repair step added')
    parser.add_argument('--hold-census', action='append', default=[],
                        help='LABEL=TSV of the ends under the hold margin before a repair step (endpoint, kind, slack, skew)')
    parser.add_argument('--nets', required=True, help='CSV with one row a served net')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    units, components, ports, nets = read_def(arguments.def_file)

    # stage of each buffer: the first earlier DEF that holds it, else the last stage
    stage_of = {}
    for entry in arguments.earlier:
        label, path = entry.split('=', 1)
        for name in read_def(path, with_nets=False)[1]:
            stage_of.setdefault(name, label)
    step_of = {}
    for entry in arguments.list:
        label, path = entry.split('=', 1)
        with open(path) as handle:
            for name in handle.read().split():
                step_of.setdefault(name, label)

    driver = {}
    loads = collections.defaultdict(list)
    input_net = {}
    output_net = {}
    unknown = set()
    for name, (pins, _) in nets.items():
        for component, pin in pins:
            if component == 'PIN':
                if pin not in ports:
                    fail(f'net {name} names port {pin}, which has no direction')
                if ports[pin][0] == 'INPUT':
                    driver[name] = ('PIN', pin)
                else:
                    loads[name].append(('PIN', pin))
                continue
            if component not in components:
                fail(f'net {name} names component {component}, which is not placed')
            master = components[component][0]
            direction = directions.get((master, pin))
            if direction is None:
                unknown.add((master, pin))
                continue
            if direction == 'OUTPUT':
                driver[name] = (component, pin)
                output_net.setdefault(component, []).append(name)
            else:
                loads[name].append((component, pin))
                input_net.setdefault(component, []).append(name)
    if unknown:
        fail(f'{len(unknown)} pins without a LEF direction, such as {sorted(unknown)[:3]}')

    def added(component):
        return component != 'PIN' and not TREE.match(component) and ADDED.search(component) is not None

    def kind(component):
        return ADDED.search(component).group(1)

    def place(pin):
        component, name = pin
        if component == 'PIN':
            return ports[name][1:]
        return components[component][1:]

    def served(component):
        seen = set()
        net = input_net[component][0]
        while True:
            source = driver.get(net)
            if source is None or not added(source[0]) or source[0] in seen:
                return net
            seen.add(source[0])
            net = input_net[source[0]][0]

    trees = collections.defaultdict(list)
    for component in components:
        if added(component):
            if len(input_net.get(component, [])) != 1 or len(output_net.get(component, [])) != 1:
                fail(f'added cell {component} is not a one-input buffer')
            trees[served(component)].append(component)

    rows = []
    for net, buffers in trees.items():
        leaves = []
        wire = collections.Counter()
        pending = [net]
        while pending:
            current = pending.pop()
            wire.update(nets[current][1])
            for load in loads[current]:
                if added(load[0]):
                    pending.extend(output_net[load[0]])
                else:
                    leaves.append(load)
        source = driver.get(net)
        if source is None:
            fail(f'served net {net} has no driver')
        points = [place(source)] + [place(leaf) for leaf in leaves]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        driver_cell = 'port' if source[0] == 'PIN' else components[source[0]][0]
        macro_pin = driver_cell.startswith('fakeram') or any(
            leaf[0] != 'PIN' and components[leaf[0]][0].startswith('fakeram') for leaf in leaves)
        port_pin = source[0] == 'PIN' or any(leaf[0] == 'PIN' for leaf in leaves)
        scan_link = any(leaf[1] == 'SI' for leaf in leaves)
        if HELD_NETS.search(net):
            net_class = 'scan_en and resets'
        elif port_pin:
            net_class = 'port nets'
        elif macro_pin:
            net_class = 'macro pins'
        elif len(leaves) >= WIDE_FANOUT:
            net_class = 'high fanout'
        elif half_perimeter >= LONG_UM:
            net_class = 'long nets'
        else:
            net_class = 'the rest'
        counts = collections.Counter(kind(b) for b in buffers)
        total_wire = sum(wire.values())
        upper = sum(wire[layer] for layer in ('M5', 'M6', 'M7'))
        rows.append({
            'net': net, 'class': net_class, 'driver': driver_cell, 'fanout': len(leaves),
            'half_perimeter_um': round(half_perimeter, 1), 'wire_um': round(total_wire / units, 1),
            'upper_share': round(upper / total_wire, 3) if total_wire else 0.0,
            'scan_link': int(scan_link),
            'buffers': len(buffers),
            **{f'added_{k}': counts.get(k, 0) for k in CAUSES},
            'stages': ' '.join(sorted(set(f'{kind(b)}@{stage_of.get(b, arguments.last_stage)}' for b in buffers))),
            'steps': ' '.join(sorted(set(step_of[b] for b in buffers if b in step_of))),
        })

    with open(arguments.nets, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(sorted(rows, key=lambda row: -row['buffers']))

    out = []
    added_count = collections.Counter()
    for component in components:
        if added(component):
            added_count[kind(component)] += 1
    out.append(f'added cells by name: {dict(sorted(added_count.items()))}')
    out.append('')

    def table(title, key_name, key, select):
        groups = collections.defaultdict(list)
        for row in rows:
            if select(row):
                groups[key(row)].append(row)
        out.append(title)
        out.append(f'| {key_name} | nets | buffers | median fanout | median half-perimeter um | '
                   f'median wire um | wire on M5-M7 | drivers x1 or x2 |')
        out.append('|---|---|---|---|---|---|---|---|')
        for name, group in sorted(groups.items(), key=lambda item: -sum(r['count'] for r in item[1])):
            buffers = sum(r['count'] for r in group)
            wire = sum(r['wire_um'] for r in group)
            upper = sum(r['wire_um'] * r['upper_share'] for r in group)
            small = sum(1 for r in group if re.search(r'x(1|2|p\d+)(f)?_', r['driver']))
            out.append(f'| {name} | {len(group)} | {buffers} | {median([r["fanout"] for r in group])} | '
                       f'{median([r["half_perimeter_um"] for r in group]):.0f} | {median([r["wire_um"] for r in group]):.0f} | '
                       f'{100 * upper / wire if wire else 0:.0f}% | {small} |')
        out.append('')

    for row in rows:
        row['count'] = repair_count(row)
    table('Repair buffers (slew, capacitance, fanout, length, setup) by class of the served net', 'class',
          lambda r: r['class'], lambda r: r['count'])
    for row in rows:
        row['count'] = row['added_input'] + row['added_output'] + row['added_output_buffer_'] + row['added_port_buffer_']
    table('Port buffers by class of the served net', 'class', lambda r: r['class'], lambda r: r['count'])
    for row in rows:
        row['count'] = row['added_hold']
    table('Hold buffers by class of the served net', 'class', lambda r: r['class'], lambda r: r['count'])
    table('Hold buffers by stage and step', 'stage and step',
          lambda r: ' '.join(s for s in r['stages'].split() if s.startswith('hold@')) + ' ' + r['steps'], lambda r: r['count'])

    repair = [r for r in rows if repair_count(r)]
    out.append('Repair buffers by half-perimeter of the served net')
    out.append('| half-perimeter um | nets | buffers |')
    out.append('|---|---|---|')
    for low, high in ((0, 25), (25, 50), (50, 100), (100, 200), (200, 400)):
        group = [r for r in repair if low <= r['half_perimeter_um'] < high]
        out.append(f'| {low}-{high} | {len(group)} | {sum(repair_count(r) for r in group)} |')
    out.append('')
    out.append('Repair buffers by driver cell (top 15)')
    out.append('| driver | nets | buffers |')
    out.append('|---|---|---|')
    drivers = collections.defaultdict(lambda: [0, 0])
    for r in repair:
        drivers[r['driver']][0] += 1
        drivers[r['driver']][1] += repair_count(r)
    for name, (count, buffers) in sorted(drivers.items(), key=lambda item: -item[1][1])[:15]:
        out.append(f'| {name} | {count} | {buffers} |')
    out.append('')
    out.append('Served nets with the most repair buffers (top 20)')
    out.append('| net | class | driver | fanout | half-perimeter um | buffers |')
    out.append('|---|---|---|---|---|---|')
    for r in sorted(repair, key=lambda r: -repair_count(r))[:20]:
        out.append(f'| {r["net"]} | {r["class"]} | {r["driver"]} | {r["fanout"]} | {r["half_perimeter_um"]} | {repair_count(r)} |')

    # each hold buffer by the end that it pads, with that end's slack and skew before the repair
    if arguments.hold_census:
        ends = {}
        for entry in arguments.hold_census:
            label, path = entry.split('=', 1)
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter='\t'):
                    for field in ('endpoint', 'kind', 'slack_ps', 'skew_ps'):
                        if row.get(field) in (None, ''):
                            fail(f'{path}: a row without {field}')
                    ends.setdefault((label, row['endpoint'].replace('\\', '')), row)
        table_rows = collections.defaultdict(list)
        for component in components:
            if not added(component) or kind(component) != 'hold':
                continue
            step = step_of.get(component, 'other steps')
            stage = stage_of.get(component, arguments.last_stage)
            # the padded end may lie behind inverters and buffers of the netlist too
            pending = list(output_net[component])
            leaves = []
            seen = set()
            while pending:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load in loads[current]:
                    passes = load[0] != 'PIN' and re.match(r'(BUF|INV|HB)', components[load[0]][0])
                    if (added(load[0]) or passes) and load[0] in output_net:
                        pending.extend(output_net[load[0]])
                    else:
                        leaves.append(load)
            found = None
            for leaf in leaves:
                name = f'{leaf[0]}/{leaf[1]}'.replace('\\', '')
                for label in [step] + [e.split('=', 1)[0] for e in arguments.hold_census]:
                    if (label, name) in ends:
                        found = ends[(label, name)]
                        break
                if found:
                    break
            if found:
                path_kind = found['kind']
            elif any(leaf[0] == 'PIN' for leaf in leaves):
                path_kind = 'port, not under the margin in the census'
            elif any(components[leaf[0]][0].startswith('fakeram') for leaf in leaves if leaf[0] != 'PIN'):
                path_kind = 'macro pin, not in the census'
            elif any(leaf[1] == 'SI' for leaf in leaves):
                path_kind = 'scan_link, not under the margin in the census'
            else:
                path_kind = 'functional, not under the margin in the census'
            table_rows[(stage, step, path_kind)].append(found)
        out.append('')
        out.append('Hold buffers by stage, mode and path kind, with the slack and the capture clock lateness before the repair')
        out.append('| stage | mode | path kind | buffers | median slack ps | worst slack ps | median capture late ps |')
        out.append('|---|---|---|---|---|---|---|')
        for (stage, step, path_kind), found in sorted(table_rows.items(), key=lambda item: -len(item[1])):
            listed = [f for f in found if f]
            slacks = [float(f['slack_ps']) for f in listed]
            skews = [-float(f['skew_ps']) for f in listed]
            out.append(f'| {stage} | {step} | {path_kind} | {len(found)} | '
                       + (f'{median(slacks):.1f} | {min(slacks):.1f} | {median(skews):.1f} |' if listed else '- | - | - |'))

    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print('\n'.join(out))


if __name__ == '__main__':
    main()
