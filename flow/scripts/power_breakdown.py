#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

import power_saif

GROUPS = ('clock tree', 'sequential', 'combinational', 'macro')
EXPANDED_UNITS = ('u_cpu', 'u_cop')


def fail(message):
    sys.exit(f'power breakdown: {message}')


# liberty

LIBERTY_ITEM = re.compile(
    r'(?P<open>([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            if match.group('open'):
                kind, name = match.group(2), match.group(3).strip().strip('"')
                group = {'kind': kind, 'name': name}
                if kind == 'cell' and len(stack) == 1:
                    cells[name] = {'pins': {}, 'sequential': False, 'clock_gate': False}
                stack.append(group)
            elif match.group('close'):
                if not stack:
                    fail(f'{path}: unbalanced braces')
                stack.pop()
            else:
                key, value = match.group(6), match.group(7).strip().strip('"')
                if len(stack) < 2 or stack[1]['kind'] != 'cell':
                    continue
                cell = cells[stack[1]['name']]
                if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                    cell['clock_gate'] = True
                elif len(stack) == 3 and stack[2]['kind'] in ('pin', 'bus'):
                    pin = cell['pins'].setdefault(stack[2]['name'], {'direction': None, 'clock': False})
                    if key == 'direction':
                        pin['direction'] = value
                    elif key == 'clock' and value == 'true':
                        pin['clock'] = True
            if match.group('open') and len(stack) == 3 and stack[1]['kind'] == 'cell' \
                    and stack[2]['kind'] in ('ff', 'latch'):
                cells[stack[1]['name']]['sequential'] = True
        if stack:
            fail(f'{path}: unbalanced braces')
    return cells


# netlist

NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")


def connection_nets(expression):
    nets = []
    for token in NET_TOKEN.findall(expression):
        if token in '{},' or "'" in token:
            continue
        nets.append(token[1:] if token.startswith('\\') else token)
    return nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule', text, re.S)
    if not body:
        fail(f'{path}: no module')
    instances = {}
    for statement in body.group(3).split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'inout', 'wire'):
            continue
        if statement.startswith('assign'):
            fail(f'{path}: assign statements are not followed: {statement[:60]}')
        head = re.match(r'(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$', statement, re.S)
        if not head:
            fail(f'{path}: cannot read statement {statement[:60]}')
        cell, name, pins_text = head.groups()
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)', pins_text):
            pins[pin.group(1)] = connection_nets(pin.group(2))
        instances[name] = (cell, pins)
    return instances


# power tables

def read_power(path):
    power = {}
    with open(path) as handle:
        text = handle.read()
    if text.lstrip().startswith('['):
        # the timer leaves the escapes of bus brackets in instance names, which JSON does not allow
        text = re.sub(r'\\(.)', lambda match: match.group(0) if match.group(1) in '"\\/bfnrtu' else match.group(1), text)
        for row in json.loads(text):
            power[row['name'].replace('\\', '')] = (row['internal'], row['switching'], row['leakage'], row['total'])
    else:
        rows = csv.DictReader(text.splitlines(), delimiter='\t')
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if rows.fieldnames != expected:
            fail(f'{path}: columns {rows.fieldnames}, expected {expected}')
        for row in rows:
            power[row['instance']] = tuple(float(row[key]) for key in expected[2:])
    if not power:
        fail(f'{path}: no instances')
    return power


# classification

def classify(instances, cells):
    driver = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is None:
            if pins:
                fail(f'no Liberty cell {cell} for {name}')
            continue
        for pin, nets in pins.items():
            if pin not in library['pins']:
                fail(f'{cell} has no pin {pin} ({name})')
            if library['pins'][pin]['direction'] == 'output':
                for net in nets:
                    driver[net] = name

    def inputs(name, only_clock=False):
        cell, pins = instances[name]
        library = cells[cell]['pins']
        return [net for pin, nets in pins.items() for net in nets
                if library[pin]['direction'] == 'input' and (library[pin]['clock'] or not only_clock)]

    # walk back from every clock pin through the cells that drive it
    tree = set()
    branching = set()
    pending = []
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library and (library['sequential'] or library['clock_gate'] or cell.startswith('RM_')):
            pending.extend(inputs(name, only_clock=True))
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source is None or source in tree:
            continue
        library = cells[instances[source][0]]
        if library['sequential'] and not library['clock_gate']:
            continue
        tree.add(source)
        if library['clock_gate']:
            pending.extend(inputs(source, only_clock=True))
        else:
            source_inputs = inputs(source)
            if len(source_inputs) > 1:
                branching.add(source)
            pending.extend(source_inputs)

    group = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if cell.startswith('RM_'):
            group[name] = 'macro'
        elif name in tree:
            group[name] = 'clock tree'
        elif library and library['sequential']:
            group[name] = 'sequential'
        else:
            group[name] = 'combinational'
    return group, driver, branching


def unit_of(name):
    parts = re.split(r'\.(?![^\[]*\])', name)
    if len(parts) < 2:
        return None
    if parts[0] in EXPANDED_UNITS and len(parts) > 2:
        return f'{parts[0]}.{parts[1]}'
    return parts[0]


def assign_units(instances, group, driver):
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for nets in pins.values():
            for net in nets:
                if driver.get(net) != name:
                    sinks[net].append(name)
    outputs = collections.defaultdict(list)
    for net, name in driver.items():
        outputs[name].append(net)

    unit = {name: unit_of(name) for name in instances}

    # clock cells take the unit that most of the registers below them belong to
    def below(name, memo={}):
        if name in memo:
            return memo[name]
        counts = collections.Counter()
        memo[name] = counts
        for net in outputs[name]:
            for sink in sinks[net]:
                if group[sink] == 'clock tree':
                    counts.update(below(sink))
                elif unit[sink]:
                    counts[unit[sink]] += 1
        return counts

    for name in instances:
        if group[name] == 'clock tree' and unit[name] is None:
            counts = below(name)
            unit[name] = counts.most_common(1)[0][0] if counts else None

    # other cells take the unit of the first named cell that they feed, else of their driver
    queue = collections.deque(name for name in instances if unit[name] and group[name] != 'clock tree')
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for nets in pins.values():
            for net in nets:
                source = driver.get(net)
                if source and source != name and unit[source] is None:
                    unit[source] = unit[name]
                    queue.append(source)
    queue = collections.deque(name for name in instances if unit[name])
    while queue:
        name = queue.popleft()
        for net in outputs[name]:
            for sink in sinks[net]:
                if unit[sink] is None:
                    unit[sink] = unit[name]
                    queue.append(sink)
    return {name: value or '(top)' for name, value in unit.items()}


# clock gates

def gate_branches(instances, cells, group, driver):
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if not library:
            continue
        for pin, nets in pins.items():
            if library['pins'][pin]['direction'] == 'input':
                for net in nets:
                    sinks[net].append(name)
    branches = {}
    for name, (cell, pins) in instances.items():
        if not cells.get(cell, {}).get('clock_gate'):
            continue
        flops, buffers = [], []
        outputs = [net for pin, nets in pins.items() for net in nets
                   if cells[cell]['pins'][pin]['direction'] == 'output']
        while outputs:
            for sink in sinks[outputs.pop()]:
                if group[sink] == 'sequential':
                    flops.append(sink)
                elif group[sink] == 'clock tree' and not cells[instances[sink][0]]['clock_gate']:
                    buffers.append(sink)
                    sink_cell, sink_pins = instances[sink]
                    outputs.extend(net for pin, nets in sink_pins.items() for net in nets
                                   if cells[sink_cell]['pins'][pin]['direction'] == 'output')
        branches[name] = (flops, buffers)
    return branches


# report

def milliwatts(value):
    return f'{value * 1e3:8.3f}'


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ['  '.join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, '  '.join('-' * width for width in widths))
    return '\n'.join(lines)


def breakdown(power, instances, cells, title):
    group, driver, branching = classify(instances, cells)
    unit = assign_units(instances, group, driver)

    missing = [name for name, values in power.items() if name not in instances and values[3] != 0.0]
    if missing:
        fail(f'{len(missing)} instances with power are not in the netlist, for example {missing[0]}')
    absent = [name for name, (cell, pins) in instances.items() if pins and name not in power]
    if absent:
        fail(f'{len(absent)} instances of the netlist have no power, for example {absent[0]}')

    sums = {key: [0.0] * 4 for key in GROUPS}
    counts = collections.Counter()
    units = collections.defaultdict(lambda: collections.Counter())
    for name, values in power.items():
        if name not in instances:
            continue
        key = group[name]
        counts[key] += 1
        for i in range(4):
            sums[key][i] += values[i]
        units[unit[name]][key] += values[3]
        units[unit[name]]['cells'] += 1
    total = [sum(sums[key][i] for key in GROUPS) for i in range(4)]

    lines = [title, '']
    rows = [[key, counts[key]] + [milliwatts(value) for value in sums[key]]
            + [f'{100 * sums[key][3] / total[3]:5.1f}'] for key in GROUPS]
    rows.append(['total', sum(counts.values())] + [milliwatts(value) for value in total] + ['100.0'])
    lines.append(table(['group', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', '%'], rows))
    if branching:
        lines.append(f'cells with several inputs on clock paths: {", ".join(sorted(branching))}')

    def unit_row(label, counter):
        unit_total = sum(counter[key] for key in GROUPS)
        return [label, counter['cells'], milliwatts(unit_total), milliwatts(counter['sequential']),
                milliwatts(counter['clock tree']), milliwatts(counter['combinational']),
                milliwatts(counter['macro']),
                f'{100 * (counter["sequential"] + counter["clock tree"]) / unit_total:5.1f}' if unit_total else '    -']

    top = collections.defaultdict(collections.Counter)
    for name, counter in units.items():
        top[name.split('.')[0]].update(counter)
    rows = []
    for name in sorted(top, key=lambda key: -sum(top[key][group_key] for group_key in GROUPS)):
        rows.append(unit_row(name, top[name]))
        if name in EXPANDED_UNITS:
            inner = [key for key in units if key.startswith(name + '.')] + [name]
            for key in sorted(inner, key=lambda key: -sum(units[key][group_key] for group_key in GROUPS)):
                rows.append(unit_row('  ' + (key[len(name) + 1:] if key != name else '(own registers)'), units[key]))
    lines += ['', table(['unit', 'cells', 'total mW', 'seq mW', 'clock mW', 'comb mW', 'macro mW',
                         'seq+clock %'], rows)]
    return lines, group, driver, total


def main():
    parser = argparse.ArgumentParser(description='power by group, unit and clock gate')
    parser.add_argument('--instances', required=True, help='per-instance power, JSON of the timer or TSV')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--saif', help='activity for the enable share of each clock gate')
    parser.add_argument('--scope', default='vpe_tb/dut')
    parser.add_argument('--timer-log', help='log with the activity annotation of the timer')
    parser.add_argument('--min-annotated', type=float, default=0.95)
    parser.add_argument('--title', default='')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        instances = read_netlist(args.netlist)
        power = read_power(args.instances)
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))

    lines = []
    if args.timer_log:
        with open(args.timer_log) as handle:
            log = handle.read()
        section = re.search(r'^activity annotation:\n(.*?)^end of activity annotation', log, re.S | re.M)
        if not section:
            fail(f'{args.timer_log}: no activity annotation')
        sources = {}
        for line in section.group(1).splitlines():
            if line.startswith('Annotated') or not line.strip():
                continue
            match = re.fullmatch(r'\s*(\w[\w ]*?)\s+(\d+)\s*', line)
            if not match:
                fail(f'{args.timer_log}: cannot read "{line}"')
            sources[match.group(1)] = int(match.group(2))
        if 'unannotated' not in sources or len(sources) < 2:
            fail(f'{args.timer_log}: no count of unannotated pins')
        pins = sum(sources.values())
        share = 1 - sources['unannotated'] / pins
        lines.append(f'pins with activity from the simulation: {pins - sources["unannotated"]} of {pins} '
                     f'({100 * share:.2f}%)')
        if share < args.min_annotated:
            fail(f'only {100 * share:.2f}% of pins have activity')

    report, group, driver, total = breakdown(power, instances, cells, args.title)
    lines = report[:1] + lines + report[1:]

    branches = gate_branches(instances, cells, group, driver)
    gate_pins = {}
    if args.saif:
        try:
            text, tree = power_saif.read(args.saif)
            duration = int(power_saif.header(tree)['DURATION'][0])
            nets, gate_pins = power_saif.scope_activity(power_saif.find_scope(tree, args.scope))
        except (OSError, ValueError, power_saif.SaifError) as error:
            fail(f'{args.saif}: {error}')
    rows = []
    for name in sorted(branches, key=lambda gate: (-sum(power[flop][3] for flop in branches[gate][0]), gate)):
        flops, buffers = branches[name]
        if args.saif:
            values = gate_pins.get(name, {}).get('GATE')
            if values is None:
                fail(f'{args.saif}: no activity of {name}/GATE')
            low = f'{100 * values["T0"] / duration:5.1f}'
        else:
            low = '    -'
        rows.append([name, len(flops), low, milliwatts(sum(power[flop][3] for flop in flops)),
                     milliwatts(sum(power[cell][3] for cell in buffers) + power[name][3])])
    lines += ['', table(['clock gate', 'flops', 'enable low %', 'flops mW', 'gate+branch mW'], rows)]

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
