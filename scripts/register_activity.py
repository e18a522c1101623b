#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INDEX = re.compile(r'\[[^\]]*\]|\(\d+\)')
KEYWORDS = {'if', 'else', 'begin', 'end', 'case', 'endcase', 'for', 'default', 'unique', 'priority'}
FLOP_CELL = re.compile(r'^sg13g2_(s?df|dl[lh])')
HELD_STATES = {'(D*RESET_B*!SCE*Q)', '(!D*RESET_B*!SCE*!Q)'}


class Failure(Exception):
    pass


def base_name(name):
    return re.sub(r'[\[(].*$', '', name)


def fold(parts):
    return '.'.join(INDEX.sub('[*]', part) for part in parts)


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def balanced(text, start, opening='(', closing=')'):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == opening:
            depth += 1
        elif text[position] == closing:
            depth -= 1
            if depth == 0:
                return position
    raise Failure(f'unbalanced {opening} at offset {start}')


def statement_end(text, start):
    # a block runs to its matching end, a single statement to its semicolon
    match = re.compile(r'\s*begin\b').match(text, start)
    if not match:
        return text.index(';', start)
    depth = 0
    for token in re.finditer(r'\b(begin|end)\b', text[start:]):
        depth += 1 if token.group(1) == 'begin' else -1
        if depth == 0:
            return start + token.end()
    raise Failure(f'always_ff block without its end at offset {start}')


def assigned_names(body):
    while re.search(r'\[[^\[\]]*\]', body):
        body = re.sub(r'\[[^\[\]]*\]', '#', body)
    names = set()
    for match in re.finditer(r'(?:^|[;:)]|\bbegin\b|\belse\b)\s*([A-Za-z_]\w*)\s*#*\s*(?:\.\s*\w+\s*#*\s*)*<=', body):
        names.add(match.group(1))
    for match in re.finditer(r'\{([^{}]*)\}\s*<=', body):
        names.update(re.findall(r'[A-Za-z_]\w*', match.group(1)))
    return names - KEYWORDS


def read_rtl(paths):
    sources = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            sources[match.group(1)] = match.group(2)
    modules = {}
    for name, text in sources.items():
        instances = {}
        gates = {}
        for match in re.finditer(r'\b(%s)\b' % '|'.join(sources), text):
            position = match.end()
            header = re.compile(r'\s*#\s*\(').match(text, position)
            if header:
                position = balanced(text, header.end() - 1) + 1
            instance = re.compile(r'\s*(\w+)\s*\(').match(text, position)
            if not instance:
                continue
            instances[instance.group(1)] = match.group(1)
            if match.group(1) == 'cetu_clock_gate':
                ports = text[instance.end() - 1:balanced(text, instance.end() - 1) + 1]
                clock = re.search(r'\.clk\s*\(\s*(\w+)', ports)
                gated = re.search(r'\.gated_clk\s*\(\s*(\w+)', ports)
                if clock and gated:
                    gates[gated.group(1)] = clock.group(1)
        registers = {}
        for match in re.finditer(r'\balways_ff\s*@\s*\(', text):
            close = balanced(text, match.end() - 1)
            clock = re.match(r'\s*posedge\s+(\w+)', text[match.end():close])
            if not clock:
                raise Failure(f'{name}: always_ff without a rising clock: {text[match.end():close]}')
            body = text[close + 1:statement_end(text, close + 1) + 1]
            for register in assigned_names(body):
                registers[register] = clock.group(1)
        modules[name] = {'instances': instances, 'gates': gates, 'registers': registers}
    return modules


class Vcd:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.vars = []
        self.scopes = set()
        self.read_header()

    def read_header(self):
        tokens = []
        for line in self.file:
            tokens.extend(line.split())
            if '$enddefinitions' in tokens:
                break
        else:
            raise Failure(f'{self.path}: no $enddefinitions in the header')
        scope = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            end = tokens.index('$end', position) if token.startswith('$') and token != '$end' else position
            words = tokens[position + 1:end]
            if token == '$scope':
                scope.append(words[1])
                self.scopes.add(tuple(scope))
            elif token == '$upscope':
                scope.pop()
            elif token == '$var':
                self.vars.append({'scope': tuple(scope), 'width': int(words[1]), 'id': words[2], 'name': words[3]})
            position = end + 1

    def changes(self):
        # value changes grouped by timestamp, as (time, [(id, value)])
        time = 0
        block = []
        number = 0
        for number, line in enumerate(self.file, 1):
            if not line.endswith('\n'):
                raise Failure(f'{self.path}: last line cut short: {line!r}')
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == '#':
                if not line[1:].isdigit():
                    raise Failure(f'{self.path}: bad timestamp {line!r}')
                if int(line[1:]) < time:
                    raise Failure(f'{self.path}: time goes back to {line}')
                if block:
                    yield time, block
                time = int(line[1:])
                block = []
            elif first in '01xzXZ':
                if len(line) < 2:
                    raise Failure(f'{self.path}: value without an identifier {line!r}')
                block.append((line[1:], first))
            elif first in 'bBrR':
                words = line.split()
                if len(words) != 2:
                    raise Failure(f'{self.path}: unparsed value {line!r}')
                block.append((words[1], words[0][1:].lstrip('0') or '0'))
            elif line in ('$dumpvars', '$dumpall', '$dumpon', '$dumpoff', '$end') or line.startswith('$comment'):
                continue
            else:
                raise Failure(f'{self.path}: unparsed line {line!r}')
        if block:
            yield time, block
        if number == 0:
            raise Failure(f'{self.path}: no value changes')


def find_dut(vcd, scope_name, clock):
    wanted = tuple(scope_name.split('.'))
    found = [scope for scope in vcd.scopes if scope[-len(wanted):] == wanted]
    if len(found) != 1:
        raise Failure(f'{vcd.path}: {len(found)} scopes named {scope_name}')
    dut = found[0]
    names = {var['name']: var['id'] for var in vcd.vars if var['scope'] == dut}
    if clock not in names:
        raise Failure(f'{vcd.path}: no {clock} in {scope_name}')
    return dut, names


def module_types(vcd, dut, modules, top):
    types = {dut: top}
    for scope in sorted(vcd.scopes, key=len):
        if len(scope) <= len(dut) or scope[:len(dut)] != dut:
            continue
        parent = types.get(scope[:-1])
        if parent is None:
            continue
        child = modules[parent]['instances'].get(base_name(scope[-1]))
        types[scope] = child if child else parent
        if child and child not in modules:
            types[scope] = None
    return types


def locate(vcd_names, scope, dut, name):
    while len(scope) >= len(dut):
        identifier = vcd_names.get((scope, name))
        if identifier:
            return identifier
        scope = scope[:-1]
    return None


def measure(vcd, modules, top, scope_name, clock, reset, min_cycles):
    dut, dut_names = find_dut(vcd, scope_name, clock)
    clock_id = dut_names[clock]
    reset_id = dut_names.get(reset)
    if reset_id is None:
        raise Failure(f'{vcd.path}: no {reset} in {scope_name}')
    types = module_types(vcd, dut, modules, top)
    vcd_names = {(var['scope'], var['name']): var['id'] for var in vcd.vars}

    groups = {}
    members_of = defaultdict(list)
    for var in vcd.vars:
        scope = var['scope']
        module = types.get(scope)
        if module is None:
            continue
        register = base_name(var['name'])
        clock_name = modules[module]['registers'].get(register)
        if clock_name is None:
            continue
        path = scope[len(dut):]
        group = fold(path + (register,))
        member = '.'.join(path + (register,))
        gated = clock_name in modules[module]['gates']
        source = modules[module]['gates'].get(clock_name, clock_name)
        register_clock = locate(vcd_names, scope, dut, source)
        if register_clock is None:
            raise Failure(f'{vcd.path}: no clock {source} for {member}')
        entry = groups.setdefault(group, {'bits': 0, 'members': set(), 'rtl_gated': set(), 'clocks': set()})
        entry['bits'] += var['width']
        entry['members'].add(member)
        entry['rtl_gated'].add(gated)
        entry['clocks'].add(register_clock)
        members_of[var['id']].append((group, member))
    if not groups:
        raise Failure(f'{vcd.path}: no register of the rtl found in the dump')

    clock_ids = {clock_id} | {identifier for entry in groups.values() for identifier in entry['clocks']}
    current = {}
    sampled = {}
    touched = set()
    rises = defaultdict(int)
    coincident = defaultdict(int)
    loads = defaultdict(int)
    member_loads = defaultdict(int)
    cycles = 0
    released = False
    last_sample_high = False
    first_time = last_time = None
    for time, block in vcd.changes():
        new = dict(block)
        base_rise = current.get(clock_id) == '0' and new.get(clock_id) == '1'
        for identifier in clock_ids & new.keys():
            if current.get(identifier) == '0' and new[identifier] == '1':
                rises[identifier] += 1
                coincident[identifier] += base_rise
        if base_rise:
            reset_high = current.get(reset_id) == '1'
            changed_groups = set()
            changed_members = set()
            for identifier in touched:
                if current[identifier] != sampled.get(identifier):
                    sampled[identifier] = current[identifier]
                    for group, member in members_of[identifier]:
                        changed_groups.add(group)
                        changed_members.add(member)
            touched.clear()
            if released and reset_high and last_sample_high:
                cycles += 1
                last_time = time
                for group in changed_groups:
                    loads[group] += 1
                for member in changed_members:
                    member_loads[member] += 1
            if reset_high and not released:
                released = True
                first_time = time
            last_sample_high = reset_high
        for identifier, value in block:
            if identifier in members_of:
                touched.add(identifier)
            current[identifier] = value
    if rises[clock_id] == 0:
        raise Failure(f'{vcd.path}: {clock} never rises')
    if not released:
        raise Failure(f'{vcd.path}: {reset} never released before a rising {clock}')
    if cycles < min_cycles:
        raise Failure(f'{vcd.path}: {cycles} cycles after reset release, fewer than {min_cycles}')

    other = {}
    for group in list(groups):
        identifiers = groups[group]['clocks']
        if not all(rises[i] > 0 and coincident[i] == rises[i] for i in identifiers):
            other[group] = groups.pop(group)
    for group, entry in groups.items():
        entry['loads'] = loads[group]
        entry['member_loads'] = {member: member_loads[member] for member in entry['members']}
    return {'groups': groups, 'other': other, 'cycles': cycles, 'first_time': first_time, 'last_time': last_time}


def instance_key(name):
    parts = name.lstrip('\\').split('$')[0].strip().split('.')
    parts = parts[:-1] + [base_name(parts[-1])]
    return fold(parts), '.'.join(parts)


def read_power(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != expected:
            raise Failure(f'{path}: header {header}, expected {expected}')
        for number, line in enumerate(file, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise Failure(f'{path}:{number}: {len(fields)} fields')
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def read_clock_sources(path):
    text = open(path).read()
    cell = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
    pin = re.compile(r'\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)')
    drivers = {}
    clock_pins = {}
    for match in cell.finditer(text):
        kind, name = match.group(1), match.group(2).lstrip('\\')
        pins = {p: n.lstrip('\\') for p, n in pin.findall(match.group(3))}
        if re.match(r'sg13g2_(buf|inv|clkbuf|clkinv)', kind) and 'A' in pins:
            drivers[pins.get('X', pins.get('Y'))] = ('buffer', pins['A'])
        elif kind.startswith('sg13g2_slgcp'):
            drivers[pins['GCLK']] = ('gate', pins['CLK'])
        else:
            for output in ('X', 'Y', 'Q', 'Q_N', 'GCLK'):
                if output in pins:
                    drivers[pins[output]] = ('logic', None)
        if FLOP_CELL.match(kind) and 'CLK' in pins:
            clock_pins[name] = pins['CLK']
    if not clock_pins:
        raise Failure(f'{path}: no flop with a CLK pin')
    sources = {}
    for name, net in clock_pins.items():
        gated = False
        for _ in range(64):
            kind, upstream = drivers.get(net, ('port', None))
            if kind == 'gate':
                gated = True
            if kind in ('port', 'logic'):
                break
            net = upstream
        sources[name] = (gated, net if kind == 'port' else 'logic')
    return sources


def table_values(group, name):
    match = re.search(name + r'\s*\([^)]*\)\s*\{(.*?)\}', group, re.S)
    if not match:
        raise Failure(f'liberty: no {name} table')
    body = match.group(1)
    index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(',')]
    index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
    index_2 = [float(v) for v in index_2.group(1).split(',')] if index_2 else None
    values = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', body.split('values', 1)[1])]
    return index_1, index_2, values


def interpolate(axis, point):
    if point <= axis[0]:
        return 0, 0.0
    for i in range(len(axis) - 1):
        if point <= axis[i + 1]:
            return i, (point - axis[i]) / (axis[i + 1] - axis[i])
    return len(axis) - 2, 1.0


def lookup(table, slew, load=None):
    index_1, index_2, values = table
    i, a = interpolate(index_1, slew)
    if index_2 is None:
        row = values[0]
        return row[i] + a * (row[i + 1] - row[i])
    j, b = interpolate(index_2, load)
    low = values[i][j] + b * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + b * (values[i + 1][j + 1] - values[i + 1][j])
    return low + a * (high - low)


def block_after(text, pattern):
    match = re.search(pattern, text)
    if not match:
        raise Failure(f'liberty: no {pattern}')
    start = text.index('{', match.end() - 1)
    return text[start:balanced(text, start, '{', '}') + 1]


def groups_in(text, name):
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*\)\s*\{' % name, text):
        start = match.end() - 1
        found.append(text[start:balanced(text, start, '{', '}') + 1])
    return found


def clock_share(path, cell, slew, load):
    text = open(path).read()
    body = block_after(text, r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % cell)
    clock_pin = block_after(body, r'\bpin\s*\(\s*"?CLK"?\s*\)\s*\{')
    held = []
    for group in groups_in(clock_pin, 'internal_power'):
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        if when and when.group(1).replace(' ', '') in HELD_STATES:
            held.append(lookup(table_values(group, 'rise_power'), slew) + lookup(table_values(group, 'fall_power'), slew))
    if len(held) != len(HELD_STATES):
        raise Failure(f'liberty: {len(held)} held-state clock tables in {cell}, expected {len(HELD_STATES)}')
    output_pin = block_after(body, r'\bpin\s*\(\s*"?Q"?\s*\)\s*\{')
    toggle = []
    for group in groups_in(output_pin, 'internal_power'):
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
        if related and related.group(1) == 'CLK' and when and when.group(1).replace(' ', '') == '!SCE':
            toggle.append((lookup(table_values(group, 'rise_power'), slew, load)
                           + lookup(table_values(group, 'fall_power'), slew, load)) / 2)
    if len(toggle) != 1:
        raise Failure(f'liberty: {len(toggle)} clock-to-Q tables for !SCE in {cell}, expected 1')
    clock_energy = sum(held) / len(held)
    return clock_energy / (clock_energy + toggle[0]), clock_energy, toggle[0]


UNITS = [
    ('SRAMs', lambda name, cell: cell.startswith('RM_')),
    ('u_capture', lambda name, cell: name.startswith('u_capture.')),
    ('u_order', lambda name, cell: name.startswith('u_order.')),
    ('g_link[*].u_framer', lambda name, cell: re.match(r'g_link\[\d\]\.u_framer\.', name)),
    ('g_link[*].u_deframer', lambda name, cell: re.match(r'g_link\[\d\]\.u_deframer\.', name)),
    ('g_link[*].u_queue', lambda name, cell: re.match(r'g_link\[\d\]\.u_queue\.', name)),
    ('u_merge', lambda name, cell: name.startswith('u_merge.')),
    ('u_horizon', lambda name, cell: name.startswith('u_horizon.')),
    ('u_regs', lambda name, cell: name.startswith('u_regs.')),
    ('u_bridge', lambda name, cell: name.startswith('u_bridge.')),
    ('u_transport_*', lambda name, cell: name.startswith('u_transport_')),
    ('u_replay', lambda name, cell: name.startswith('u_replay.')),
    ('u_reset_*', lambda name, cell: name.startswith('u_reset_')),
    ('clock tree buffers', lambda name, cell: re.match(r'(clkbuf|clk_trunk|clkload|cts)', name)),
    ('hold and repair buffers',
     lambda name, cell: re.match(r'(hold|rebuffer|fanout|max_cap|load_slew|wire|split|max_length|repair)', name)),
    ('port buffers', lambda name, cell: re.match(r'(input|output)\d', name)),
    ('fill, decap, tie and antenna', lambda name, cell: re.search(r'_(fill|decap|tiehi|tielo|antenna)', cell)),
    ('top level and other', lambda name, cell: True),
]


def unit_totals(rows):
    totals = {unit: [0, 0.0, 0.0] for unit, _ in UNITS}
    for name, cell, internal, switching, leakage, total in rows:
        unit = next(unit for unit, test in UNITS if test(name, cell))
        totals[unit][0] += 1
        totals[unit][1] += total
        if FLOP_CELL.match(cell):
            totals[unit][2] += total
    return totals


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('vcd')
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--top', default='cetu')
    parser.add_argument('--scope', default='cetu_tb.dut')
    parser.add_argument('--clock', default='clk_base')
    parser.add_argument('--reset', default='rst_n')
    parser.add_argument('--min-cycles', type=int, default=1)
    parser.add_argument('--power')
    parser.add_argument('--netlist')
    parser.add_argument('--liberty')
    parser.add_argument('--flop-cell', default='sg13g2_sdfrbpq_1')
    parser.add_argument('--clock-slew', type=float, default=0.1)
    parser.add_argument('--q-load', type=float, default=0.006)
    parser.add_argument('--tsv', required=True)
    parser.add_argument('--rst')
    parser.add_argument('--units')
    parser.add_argument('--unmapped')
    parser.add_argument('--alias', action='append', default=[], metavar='NETLIST=RTL')
    args = parser.parse_args()

    modules = read_rtl(args.rtl)
    if args.top not in modules:
        raise Failure(f'no module {args.top} in the rtl')
    result = measure(Vcd(args.vcd), modules, args.top, args.scope, args.clock, args.reset, args.min_cycles)
    groups = result['groups']
    cycles = result['cycles']

    for entry in groups.values():
        entry.update(flops=0, gated_flops=0, power=0.0, member_power=defaultdict(float),
                     ungated_power=defaultdict(float))
    other_flops = 0
    unmapped = []
    rows = []
    if args.power:
        rows = read_power(args.power)
        sources = read_clock_sources(args.netlist) if args.netlist else {}
        aliases = dict(alias.split('=', 1) for alias in args.alias)
        for name, cell, internal, switching, leakage, total in rows:
            if not FLOP_CELL.match(cell):
                continue
            group, member = instance_key(name)
            if group in aliases:
                group = member = aliases[group]
            if group in result['other']:
                other_flops += 1
                continue
            if group not in groups:
                unmapped.append(f'{name}\t{cell}\t{total:.3e}')
                continue
            entry = groups[group]
            entry['flops'] += 1
            entry['power'] += total
            entry['member_power'][member] += total
            gated = sources.get(name.lstrip('\\'), (False, None))[0]
            entry['gated_flops'] += gated
            if not gated:
                entry['ungated_power'][member] += total

    share = None
    if args.liberty:
        share, clock_energy, toggle_energy = clock_share(args.liberty, args.flop_cell, args.clock_slew, args.q_load)
        print(f'k = {share:.3f}: {args.flop_cell} clock pin {clock_energy * 1000:.2f} fJ a held cycle, '
              f'clock to Q {toggle_energy * 1000:.2f} fJ a toggle, at {args.clock_slew} ns and {args.q_load} pF')

    table = []
    for group, entry in groups.items():
        rate = entry['loads'] / cycles
        rates = {member: loads / cycles for member, loads in entry['member_loads'].items()}
        weight = sum(entry['member_power'].values())
        member_rate = rate
        if weight:
            member_rate = sum(rates.get(m, rate) * p for m, p in entry['member_power'].items()) / weight
        saving = None
        if share is not None and args.power:
            saving = sum(p * (1 - rates.get(m, rate)) * share for m, p in entry['ungated_power'].items())
        rtl_gated = 'yes' if all(entry['rtl_gated']) else 'no' if not any(entry['rtl_gated']) else 'partly'
        if not args.netlist or not entry['flops']:
            gated = '-'
        elif entry['gated_flops'] == entry['flops']:
            gated = 'yes'
        elif entry['gated_flops'] == 0:
            gated = 'no'
        else:
            gated = f"partly {entry['gated_flops']}/{entry['flops']}"
        table.append((group, entry['bits'], entry['flops'], gated, entry['loads'], cycles, rate, member_rate,
                      entry['power'] * 1000, None if saving is None else saving * 1000, rtl_gated))
    table.sort(key=lambda row: (-row[8], -row[1], row[0]))

    header = ['group', 'bits', 'flops', 'gated', 'rtl_gated', 'loads', 'cycles', 'load_rate', 'member_load_rate', 'power_mw',
              'saving_estimate_mw']
    with open(args.tsv, 'w') as file:
        file.write('\t'.join(header) + '\n')
        for row in table:
            file.write('\t'.join([row[0], str(row[1]), str(row[2]), row[3], row[10], str(row[4]), str(row[5]),
                                  f'{row[6]:.3f}', f'{row[7]:.3f}', f'{row[8]:.3f}',
                                  '' if row[9] is None else f'{row[9]:.3f}']) + '\n')

    totals = unit_totals(rows) if rows else {}
    if args.units:
        with open(args.units, 'w') as file:
            file.write('unit\tcells\tpower_mw\tflop_power_mw\n')
            for unit, (count, total, flops) in totals.items():
                file.write(f'{unit}\t{count}\t{total * 1000:.3f}\t{flops * 1000:.3f}\n')
            file.write(f"total\t{sum(t[0] for t in totals.values())}\t{sum(t[1] for t in totals.values()) * 1000:.3f}"
                       f"\t{sum(t[2] for t in totals.values()) * 1000:.3f}\n")
    if args.unmapped:
        with open(args.unmapped, 'w') as file:
            file.write(''.join(line + '\n' for line in unmapped))

    if args.rst:
        lines = ['Register load rates', '===================', '',
                 f'The workload bench was run on the current RTL and dumped, and every clk_base register group '
                 f'was sampled just before each rising clk_base edge. The {cycles} cycles run from the first '
                 f'edge after reset release at {result["first_time"]} to the last edge of the dump at '
                 f'{result["last_time"]}, in the time unit of the dump. A cycle loads a group when any bit '
                 f'differs between two samples.', '']
        if args.power:
            lines += ['Flops and power come from the release 1.1 typical-corner power report, summed over the '
                      'instances that fold to each group. The gated column is read from the release 1.1 netlist, '
                      'and the next one from the clock of each register in the current RTL.', '']
        if share is not None:
            lines += [f'The saving column is an estimate. It is power x (1 - member load rate) x k over the '
                      f'flops without a clock gate, with k = {share:.3f}, the clock pin share of a loading cycle '
                      f'of {args.flop_cell} in the typical Liberty. The member load rate is the power-weighted '
                      f'rate of the unfolded registers, since each instance would get its own gate.', '']
        lines += rst_table(['Group', 'Bits', 'Flops', 'Gated', 'Gated in RTL', 'Load rate', 'Member rate',
                            'Power (mW)', 'Saving, estimate (mW)'],
                           [(r[0], r[1], r[2], r[3], r[10], f'{r[6]:.3f}', f'{r[7]:.3f}', f'{r[8]:.3f}',
                             '' if r[9] is None else f'{r[9]:.3f}') for r in table])
        if totals:
            lines += ['', 'Power by unit', '-------------', '']
            lines += rst_table(['Unit', 'Cells', 'Power (mW)', 'Flop power (mW)'],
                               [(u, c, f'{t * 1000:.3f}', f'{f * 1000:.3f}') for u, (c, t, f) in totals.items()])
        with open(args.rst, 'w') as file:
            file.write('\n'.join(lines) + '\n')

    print(f'{len(groups)} clk_base register groups, {sum(e["bits"] for e in groups.values())} bits, {cycles} cycles')
    if result['other']:
        print(f'{len(result["other"])} groups outside clk_base left out: {", ".join(sorted(result["other"]))}')
    if args.power:
        print(f'{sum(e["flops"] for e in groups.values())} flops mapped, {other_flops} outside clk_base, '
              f'{len(unmapped)} unmapped')


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f'register_activity: {error}', file=sys.stderr)
        sys.exit(1)
