#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

EPSILON_0 = 8.854e-12
K_OXIDE = 3.9
RAILS = {'VDD', 'VSS'}
PORT_ENABLES = ('A_MEN', 'B_MEN', 'A_BIST_EN', 'B_BIST_EN', 'A_BIST_MEN', 'B_BIST_MEN')


class Failure(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Failure(f'{path}: {error}')


def clean(name):
    return name.replace('\\', '')


def read_power(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split('\t')[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        raise Failure(f'{path}: header not recognised')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
        except (IndexError, ValueError):
            raise Failure(f'{path}:{number}: line not read')
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def read_activity(path):
    rates = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if not match:
            raise Failure(f'{path}:{number}: line not read')
        rates[clean(match.group(1))] = float(match.group(2))
    if not rates:
        raise Failure(f'{path}: no activity')
    return rates


def read_lefs(paths):
    directions, sizes = {}, {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r'^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)', text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)', macro.group(2), re.S | re.M):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else 'INPUT'
            directions[macro.group(1)] = pins
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return directions, sizes


def def_section(text, name, path):
    match = re.search(rf'^{name}\s+\d+\s*;\s*\n(.*?)^END\s+{name}\b', text, re.S | re.M)
    if not match:
        raise Failure(f'{path}: no {name} section')
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r'^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text, re.M)
    if not units:
        raise Failure(f'{path}: no UNITS DISTANCE MICRONS')
    scale = float(units.group(1))
    masters, places = {}, {}
    for statement in def_section(text, 'COMPONENTS', path).split(';'):
        words = statement.split()
        if words:
            if words[0] != '-' or len(words) < 3:
                raise Failure(f'{path}: component not read: {statement.strip()[:80]}')
            name = clean(words[1])
            masters[name] = words[2]
            where = re.search(r'\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', statement)
            if where:
                places[name] = (int(where.group(1)) / scale, int(where.group(2)) / scale, where.group(3))
    clock_nets = {}
    for statement in def_section(text, 'NETS', path).split(';'):
        if '+ USE CLOCK' not in statement:
            continue
        header = statement.split('+', 1)[0]
        name = re.match(r'\s*-\s+(\S+)', header)
        if not name:
            raise Failure(f'{path}: clock net not read: {statement.strip()[:80]}')
        clock_nets[clean(name.group(1))] = [(clean(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header)]
    if not clock_nets:
        raise Failure(f'{path}: no net with USE CLOCK')
    return masters, places, clock_nets


def gate_factors(clock_nets, masters, directions, rates, gate_cells):
    # each clock net's rate against its root port's, and the clock gate nearest above it
    driver, input_net = {}, {}
    for net, pins in clock_nets.items():
        for instance, pin in pins:
            if instance == 'PIN':
                driver[net] = ('PIN', pin)
                continue
            master = masters.get(instance)
            if master is None:
                raise Failure(f'clock net {net}: instance {instance} is not in the DEF')
            if master not in directions or pin not in directions[master]:
                raise Failure(f'clock net {net}: pin {pin} of {master} is in no LEF given')
            if directions[master][pin] == 'OUTPUT':
                if net in driver:
                    raise Failure(f'clock net {net} has two drivers')
                driver[net] = (instance, pin)
            else:
                input_net.setdefault(instance, net)
    rate = {}
    for net, pins in clock_nets.items():
        if driver.get(net, ('',))[0] == 'PIN':
            rate[net] = rates.get(driver[net][1])
        else:
            rate[net] = next((rates[f'{i}.{p}'] for i, p in pins if i != 'PIN' and f'{i}.{p}' in rates
                              and directions[masters[i]][p] != 'OUTPUT'), None)
        if rate[net] is None:
            raise Failure(f'clock net {net}: no activity on any of its sinks')

    roots, gates = {}, {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        if depth > 100 or net not in driver:
            raise Failure(f'clock net {net}: no driver traced to a port')
        instance, pin = driver[net]
        if instance == 'PIN':
            roots[net], gates[net] = net, None
        elif instance in input_net:
            roots[net] = root(input_net[instance], depth + 1)
            gates[net] = instance if masters[instance] in gate_cells else gates[input_net[instance]]
        else:
            raise Failure(f'clock net {net}: driver {instance} has no clock input')
        return roots[net]

    factors = {}
    for net in clock_nets:
        top = rate[root(net)]
        factors[net] = top / rate[net] if rate[net] > 0 else None
    tree = {instance for instance, _ in driver.values() if instance != 'PIN'}
    return factors, tree, input_net, gates


def read_cycles(path, gate_names, macro_names):
    # per clk_base cycle from the first rising edge: bit toggles of the design, clocks left out, the clock gates
    # whose output rose and the macro ports enabled at the edge. Every change stamped with a rising edge belongs to
    # the cycle that edge opens, while a port enable counts with the value it had just before the edge.
    stack, codes, widths, gate_codes, enable_codes = [], {}, {}, {}, {}
    scope = clock_id = None
    skip = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                stack.append(words[2])
                if scope is None and len(stack) == 2 and words[2] == 'dut':
                    scope = '.'.join(stack)
            elif words[0] == '$upscope':
                stack.pop()
            elif words[0] == '$var':
                where = '.'.join(stack)
                if scope is None or not (where == scope or where.startswith(scope + '.')):
                    continue
                code, name = words[3], words[4]
                if where == scope and name == 'clk_base':
                    clock_id = code
                if name in ('A_MEN', 'B_MEN') and where[len(scope) + 1:] in macro_names:
                    enable_codes.setdefault(code, []).append(macro_names[where[len(scope) + 1:]])
                if 'clk' in name or 'clock' in name:
                    skip.add(code)
                    relative = where[len(scope) + 1:]
                    if name == 'gated_clk' and relative in gate_names:
                        gate_codes.setdefault(code, []).append(gate_names[relative])
                    continue
                widths[code] = int(words[2])
            elif words[0] == '$enddefinitions':
                break
        if scope is None or clock_id is None:
            raise Failure(f'{path}: no <bench>.dut scope with clk_base')
        counted = {code for code in widths if code not in skip}
        values, cycles = {}, []
        toggles, opened, started = 0, set(), False
        enabled, accesses = {}, ()
        pending = []

        def flush():
            nonlocal toggles, opened, started, accesses
            rose = any(code == clock_id and value == '1' for value, code in pending)
            if rose:
                if started:
                    cycles.append((toggles, frozenset(opened), accesses))
                toggles, opened, started = 0, set(), True
                ports = [0] * len(macro_names)
                for code, indices in enable_codes.items():
                    if enabled.get(code) == '1':
                        for index in indices:
                            ports[index] += 1
                accesses = tuple(ports)
            for value, code in pending:
                if code in enable_codes:
                    enabled[code] = value
                if code in gate_codes and value == '1':
                    opened.update(gate_codes[code])
                if code not in counted:
                    continue
                number = int(value, 2) if set(value) <= {'0', '1'} else 0
                toggles += bin(values.get(code, 0) ^ number).count('1')
                values[code] = number
            pending.clear()

        for line in handle:
            if not line.strip():
                continue
            if line[0] == '#':
                flush()
                continue
            if line[0] == '$':
                continue
            if line[0] in 'br':
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            pending.append((value, code))
        flush()
        if started:
            cycles.append((toggles, frozenset(opened), accesses))
    missing = sorted(name for name, index in gate_names.items()
                     if index not in {g for names in gate_codes.values() for g in names})
    if missing:
        raise Failure(f'{path}: {len(missing)} clock gates of the DEF have no gated_clk in the dump, first {missing[0]}')
    ports = defaultdict(int)
    for indices in enable_codes.values():
        for index in indices:
            ports[index] += 1
    short = sorted(name for name, index in macro_names.items() if ports[index] != 2)
    if short:
        raise Failure(f'{path}: {len(short)} macros of the DEF lack A_MEN or B_MEN in the dump, first {short[0]}')
    if len(cycles) < 100:
        raise Failure(f'{path}: {len(cycles)} cycles')
    return scope, cycles


def read_liberty(path, wanted):
    # group tree of the cells wanted: (name, args, attributes, children)
    text = re.sub(r'/\*.*?\*/', '', read_text(path), flags=re.S).replace('\\\n', ' ')
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;')
    root = ('library', '', {}, [])
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            node = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif match.group(0) == '}':
            if len(stack) == 1:
                raise Failure(f'{path}: unbalanced braces')
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1][2][match.group(5)] = match.group(6)
    library = root[3][0] if root[3] else None
    if library is None or library[0] != 'library':
        raise Failure(f'{path}: no library group')
    return {node[1]: node for node in library[3] if node[0] == 'cell' and node[1] in wanted}


def numbers(text):
    return [float(x) for x in re.findall(r'[-+\d.eE]+', text)]


def table_energy(table, slew, load):
    # at the input transition nearest the slew, linear in the output load, clamped to the table
    index_1 = numbers(table[2].get('index_1', '0'))
    values = numbers(table[2]['values'])
    index_2 = numbers(table[2]['index_2']) if 'index_2' in table[2] else [0.0]
    row = min(range(len(index_1)), key=lambda i: abs(index_1[i] - slew))
    line = values[row * len(index_2):(row + 1) * len(index_2)]
    if len(index_2) == 1:
        return line[0]
    load = min(max(load, index_2[0]), index_2[-1])
    for i in range(len(index_2) - 1):
        if load <= index_2[i + 1]:
            fraction = (load - index_2[i]) / (index_2[i + 1] - index_2[i])
            return line[i] + fraction * (line[i + 1] - line[i])
    return line[-1]


def holds(condition, fixed):
    # whether a when condition can be true with the fixed pins at their values
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', condition)) - set(fixed))
    expression = condition.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('&', ' and ')
    expression = expression.replace('|', ' or ')
    for values in range(1 << len(names)):
        scope = dict(fixed)
        scope.update({name: bool(values >> i & 1) for i, name in enumerate(names)})
        if eval(expression, {}, scope):
            return True
    return False


def pin_energies(cell, clock_pins, fixed):
    # internal energy of each pin a transition as tables over the output load (pF, pJ): an output's arcs from the
    # clock where it has any, and each input's own, clock pins left out. Arcs whose condition cannot hold with the
    # fixed pins are dropped, and the unconditioned default arc counts only for a pin with no other.
    energies = {}
    for pin in cell[3]:
        if pin[0] != 'pin' or pin[1] in clock_pins:
            continue
        arcs = [group for group in pin[3] if group[0] == 'internal_power']
        arcs = [arc for arc in arcs if arc[2].get('related_pin') in clock_pins] or arcs
        conditioned = [arc for arc in arcs if 'when' in arc[2]]
        if conditioned:
            arcs = [arc for arc in conditioned if holds(arc[2]['when'], {p: fixed[p] for p in fixed
                                                                          if p in arc[2]['when']})]
        tables = [table for arc in arcs for table in arc[3] if table[0] in ('rise_power', 'fall_power', 'power')]
        if tables:
            energies[pin[1]] = tables
    return energies

def read_shift(path, masters, directions, gate_names, macro_names, scan_registers, input_charge):
    # per clk_base cycle of a netlist dump in shift: output toggles and the charge of input toggles per instance,
    # the clock gates whose output rose and the macro ports enabled at the edge. A port counts as enabled by its
    # BIST enable when its BIST_EN is high.
    stack, scope = [], None
    outputs, inputs, gate_codes, port_codes, held_codes = defaultdict(list), defaultdict(list), {}, {}, {}
    clock_code = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                stack.append(words[2])
                if scope is None and len(stack) == 2 and words[2] == 'dut':
                    scope = len(stack)
            elif words[0] == '$upscope':
                stack.pop()
            elif words[0] == '$var':
                if scope is None or len(stack) < scope or stack[1] != 'dut':
                    continue
                code, name = words[3], words[4]
                if len(stack) == scope:
                    if name == 'clk_base':
                        clock_code = code
                    elif name in ('scan_en', 'test_mode'):
                        held_codes[code] = name
                    continue
                if len(stack) != scope + 1:
                    continue
                instance = stack[scope]
                if instance in macro_names:
                    if name in PORT_ENABLES:
                        port_codes[macro_names[instance], name] = code
                    continue
                master = masters.get(instance)
                if (master, name) in input_charge:
                    inputs[code].append((instance, input_charge[master, name]))
                if master is None or directions.get(master, {}).get(name) != 'OUTPUT':
                    continue
                outputs[code].append(instance)
                if instance in gate_names:
                    gate_codes.setdefault(code, []).append(gate_names[instance])
            elif words[0] == '$enddefinitions':
                break
        if scope is None or clock_code is None:
            raise Failure(f'{path}: no <bench>.dut scope with clk_base')
        if sorted(held_codes.values()) != ['scan_en', 'test_mode']:
            raise Failure(f'{path}: scan_en or test_mode is not in the dump')
        missing = sorted(set(gate_names) - {i for code in gate_codes for i in outputs[code]})
        if missing:
            raise Failure(f'{path}: {len(missing)} clock gates have no output in the dump, first {missing[0]}')
        short = sorted(name for name, index in macro_names.items()
                       if any((index, port) not in port_codes for port in PORT_ENABLES))
        if short:
            raise Failure(f'{path}: {len(short)} macros lack a port enable in the dump, first {short[0]}')

        values, cycles, pending = {}, [], []
        toggles, charges, opened, started, accesses = defaultdict(int), defaultdict(float), set(), False, ()
        low = set()

        def enabled(index, port):
            bist = values.get(port_codes[index, f'{port}_BIST_EN']) == '1'
            return values.get(port_codes[index, f'{port}_BIST_MEN' if bist else f'{port}_MEN']) == '1'

        def flush():
            nonlocal toggles, charges, opened, started, accesses
            if any(code == clock_code and value == '1' for value, code in pending):
                if started:
                    cycles.append((dict(toggles), dict(charges), frozenset(opened), accesses))
                toggles, charges, opened, started = defaultdict(int), defaultdict(float), set(), True
                accesses = tuple(sum(enabled(index, port) for port in 'AB') for index in range(len(macro_names)))
            for value, code in pending:
                old = values.get(code)
                values[code] = value
                if code in held_codes and value != '1':
                    low.add(held_codes[code])
                if started and {old, value} == {'0', '1'}:
                    for instance in outputs.get(code, ()):
                        toggles[instance] += 1
                    for instance, charge in inputs.get(code, ()):
                        charges[instance] += charge
                if code in gate_codes and value == '1':
                    opened.update(gate_codes[code])
            pending.clear()

        for line in handle:
            if not line.strip() or line[0] == '$':
                continue
            if line[0] == '#':
                flush()
                continue
            if line[0] in 'br':
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            pending.append((value, code))
        flush()
    if low:
        raise Failure(f'{path}: {" and ".join(sorted(low))} not held at 1 through the dump, so it is no shift')
    if len(cycles) < 4:
        raise Failure(f'{path}: {len(cycles)} whole shift cycles')
    for number, (counted, _, _, _) in enumerate(cycles):
        holding = [name for name in scan_registers if counted.get(name, 0) == 0]
        if holding:
            raise Failure(f'{path}: {len(holding)} of {len(scan_registers)} scan registers hold in shift cycle '
                          f'{number}, first {holding[0]}, while chains loaded with an alternating pattern toggle '
                          f'every one')
    return cycles


def spice_number(text):
    scale = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, 'k': 1e3}
    match = re.match(r'([\d.eE+-]+)([a-zA-Z]?)', text)
    if not match:
        raise Failure(f'number {text} not read')
    return float(match.group(1)) * scale.get(match.group(2).lower(), 1.0)


def read_subckts(path):
    text = re.sub(r'\n\+', ' ', read_text(path))
    cells = {}
    for match in re.finditer(r'^\.SUBCKT\s+(\S+)([^\n]*)\n(.*?)^\.ENDS', text, re.S | re.M | re.I):
        devices, instances = [], []
        for line in match.group(3).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0][0] in 'Mm':
                values = dict((k.lower(), v) for k, v in re.findall(r'(\w+)=(\S+)', line))
                devices.append((words[1:5], words[5], values))
            elif words[0][0] in 'Xx':
                instances.append(words[-1])
        cells[match.group(1)] = (match.group(2).split(), devices, instances)
    return cells


def oxide(device, tox, path):
    nodes, model, values = device
    if model not in tox:
        raise Failure(f'{path}: model {model} has no oxide thickness given')
    try:
        area = spice_number(values['w']) * spice_number(values['l']) * spice_number(values.get('m', '1'))
    except KeyError:
        raise Failure(f'{path}: device without w or l')
    return area * K_OXIDE * EPSILON_0 / (tox[model] * 1e-9)


def clock_nodes(pins, devices, clock_pin):
    # the clock pin and the internal nodes that only clock-driven inverters pull to a rail
    nodes = {clock_pin}
    while True:
        pulls = defaultdict(list)
        for (drain, gate, source, _), _, _ in devices:
            for node, other in ((drain, source), (source, drain)):
                if other in RAILS and node not in RAILS and node not in pins:
                    pulls[node].append(gate)
        grown = {node for node, gates in pulls.items() if node not in nodes and all(g in nodes for g in gates)}
        if not grown:
            return nodes
        nodes |= grown


def cell_oxide(path, tox, wanted, clock_pins):
    # gate oxide per cell: all of it, and the part whose gate follows the clock
    cells = read_subckts(path)
    result = {}
    for name in wanted:
        if name not in cells:
            continue
        pins, devices, _ = cells[name]
        clock_pin = next((p for p in clock_pins if p in pins), None)
        driven = clock_nodes(pins, devices, clock_pin) if clock_pin else set()
        total = sum(oxide(d, tox, path) for d in devices)
        clocked = sum(oxide(d, tox, path) for d in devices if d[0][1] in driven)
        result[name] = (total, clocked)
    return result


def macro_oxide(path, tox, macro, still_parts, full_parts):
    # flattened by instance count: the macro's own fill capacitors in full, and of the bit cells, which hold, half
    # the latch devices, since the access devices stay off while their word line is low
    cells = read_subckts(path)
    if macro not in cells:
        raise Failure(f'{path}: no subcircuit {macro}')
    memo = {}

    def walk(name, depth=0):
        if name in memo:
            return memo[name]
        if depth > 50 or name not in cells:
            raise Failure(f'{path}: subcircuit {name} not found')
        _, devices, instances = cells[name]
        still = full = 0.0
        if any(part in name for part in full_parts):
            full = sum(oxide(d, tox, path) for d in devices)
        elif any(part in name for part in still_parts):
            still = sum(oxide(d, tox, path) for d in devices if {d[0][0], d[0][2]} & RAILS) / 2
        for child in instances:
            child_still, child_full = walk(child, depth + 1)
            still += child_still
            full += child_full
        memo[name] = (still, full)
        return memo[name]

    return sum(walk(macro))


def read_ir(path):
    text = read_text(path)
    fields = {}
    for key, label in (('power', 'Total power'), ('supply', 'Supply voltage'), ('drop', 'Worstcase IR drop')):
        match = re.search(rf'^{label}\s*:\s*([\d.eE+-]+)', text, re.M)
        if not match:
            raise Failure(f'{path}: no "{label}" line')
        fields[key] = float(match.group(1))
    if 'SCRIPT FINISHED' not in text:
        raise Failure(f'{path}: the analysis did not finish')
    return fields


def read_shift_path(path):
    # the worst setup or recovery path of shift at the slow corner: slack, and the delay inside the block that a
    # drop slows. A reset pin's recovery bound is timed like a setup check, and its buffers slow alike
    worst = None
    for text in read_text(path).split('Startpoint:')[1:]:
        slack = re.search(r'^\s*(-?[\d.]+)\s+slack', text, re.M)
        arrival = re.search(r'^\s*(-?[\d.]+)\s+data arrival time', text, re.M)
        setup = re.search(r'(-?[\d.]+)\s+-?[\d.]+\s+library (?:setup|recovery) time', text)
        if not (slack and arrival and setup):
            raise Failure(f'{path}: path from {text.split(chr(10))[0].strip()} not read')
        external = re.search(r'\s(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*input external delay', text)
        start = float(external.group(2)) if external else 0.0
        inside = float(arrival.group(1)) - start + abs(float(setup.group(1)))
        if worst is None or float(slack.group(1)) < worst[0]:
            worst = (float(slack.group(1)), inside, text.split('\n')[0].strip())
    if worst is None:
        raise Failure(f'{path}: no path')
    return worst


def shift_floor(curve, corner, slack, inside):
    # the lowest supply at which the path, slowed by the kit's delay curve, still meets the period
    if corner not in curve:
        raise Failure(f'the delay curve has no point at {corner} V, the slow corner')
    allowed = (inside + slack) / inside
    points = sorted(((v, d) for v, d in curve.items() if v <= corner), reverse=True)
    reference = curve[corner]
    for (high, slow_high), (low, slow_low) in zip(points, points[1:]):
        if slow_low / reference >= allowed:
            fraction = (allowed * reference - slow_high) / (slow_low - slow_high)
            return high - fraction * (high - low), allowed
    raise Failure(f'the delay curve ends at {points[-1][0]} V before the path uses its slack (x {allowed:.2f})')


def droop(tree_charge, register_charge, data_charge, period, clock_end, data_start, data_end, steps=4000):
    # the tree's nets rise with the clock and draw their charge then, while a register's own clock inverters draw
    # theirs at both edges. The data charge follows the clock's arrival, and the supply delivers the cycle's mean
    # current, so the capacitance supplies the deepest fall of the running balance.
    mean = (tree_charge + register_charge + data_charge) / period
    pulses = [(0.0, clock_end, tree_charge + register_charge / 2),
              (period / 2, period / 2 + clock_end, register_charge / 2), (data_start, data_end, data_charge)]
    step = period / steps
    balance = peak = deepest = 0.0
    for index in range(steps):
        middle = (index + 0.5) * step
        current = -mean
        for start, end, charge in pulses:
            if start <= middle < end:
                current += 2 * charge / (end - start) * (1 - (middle - start) / (end - start))
        balance += current * step
        peak = min(peak, balance)
        deepest = max(deepest, balance - peak)
    return deepest


def main():
    parser = argparse.ArgumentParser(description='worst-cycle supply drop estimate')
    parser.add_argument('--power', required=True, help='per-instance power at the typical corner')
    parser.add_argument('--activity', required=True, help='the workload activity that the power was computed with')
    parser.add_argument('--vcd', required=True, help='workload dump of the RTL, which the power table matches')
    parser.add_argument('--bench', action='append', default=[], metavar='NAME=VCD', help='a further functional dump')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--netlist', required=True, help='transistor netlist of the cell library')
    parser.add_argument('--macro-netlist', action='append', default=[], metavar='MACRO=CDL')
    parser.add_argument('--decap', action='append', required=True, metavar='CELL')
    parser.add_argument('--gate-cell', action='append', required=True, metavar='CELL')
    parser.add_argument('--tox', action='append', required=True, metavar='MODEL=NM')
    parser.add_argument('--inversion', type=float, required=True, help='gate capacitance of a device in inversion '
                        'over its oxide capacitance')
    parser.add_argument('--ir', action='append', required=True, metavar='NET=LOG')
    parser.add_argument('--figures', required=True, help='sign-off report with the period, wire capacitance and slack')
    parser.add_argument('--corner', default='typ_1p20V_25C')
    parser.add_argument('--vdd', type=float, default=1.2)
    parser.add_argument('--budget-pct', type=float, required=True)
    parser.add_argument('--shift-report', required=True, help='setup paths of shift at the slow corner')
    parser.add_argument('--shift-period-ns', type=float, required=True)
    parser.add_argument('--shift-vcd', help='netlist dump in shift with the chains loaded with an alternating pattern')
    parser.add_argument('--liberty', help='cell library at the power table\'s corner, for the shift dump')
    parser.add_argument('--slew-ns', type=float, default=0.1, help='input transition for the library\'s energy tables')
    parser.add_argument('--slow-supply', type=float, default=1.08, help='supply of the slow corner, V')
    parser.add_argument('--shift-supply', type=float, required=True, help='lowest supply at the block pins, V')
    parser.add_argument('--delay-curve', action='append', required=True, metavar='V=DELAY',
                        help='cell delay against supply at the slow corner, any scale')
    parser.add_argument('--bin-um', type=float, default=100.0)
    parser.add_argument('--report', required=True)
    parser.add_argument('--peak', required=True, help='peak case written for grid_em.py (JSON)')
    parser.add_argument('--regions', required=True, help='charge and capacitance per bin (CSV)')
    args = parser.parse_args()

    clock_pins = ('CLK', 'GATE_N', 'GATE')
    try:
        if args.shift_vcd and not args.liberty:
            raise Failure('a shift dump needs --liberty')
        tox = {}
        for item in args.tox:
            model, value = item.split('=')
            tox[model] = float(value)
        curve = {}
        for item in args.delay_curve:
            volts, value = item.split('=')
            curve[float(volts)] = float(value)
        try:
            report = json.load(open(args.figures))
            figures = report['figures']
            period = figures['period_clk_base_ns'] * 1e-9
            wire_pf = figures[f'wire_capacitance_{args.corner}_pf']
            slack = figures[f'setup_slack_func_{args.corner}_ns'] * 1e-9
            arrival = figures[f'clock_arrival_clk_base_func_{args.corner}_ns'] * 1e-9
            skew = figures['clock_skew_ns'] * 1e-9
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f'{args.figures}: figure not read ({error})')
        frequency = 1 / period
        cycle_charge = 1 / (args.vdd * frequency)

        power = read_power(args.power)
        rates = read_activity(args.activity)
        masters, places, clock_nets = read_def(args.def_file)
        directions, sizes = read_lefs(args.lef)
        missing = [name for name in power if name not in masters]
        if missing:
            raise Failure(f'{len(missing)} instances of the power table are not in the DEF, first {missing[0]}')
        gate_cells = set(args.gate_cell)
        factors, tree, input_net, gate_of = gate_factors(clock_nets, masters, directions, rates, gate_cells)
        gates = sorted(i for i in tree if masters[i] in gate_cells)
        if not gates:
            raise Failure('no clock gate in the clock tree')
        gate_index = {name: index for index, name in enumerate(gates)}
        gate_names = {name.rsplit('.', 1)[0]: index for index, name in enumerate(gates)}
        macro_masters = {item.split('=', 1)[0] for item in args.macro_netlist}
        macros_placed = sorted(name for name in power if masters[name] in macro_masters)
        macro_names = {name: index for index, name in enumerate(macros_placed)}

        # pin rates per instance, as toggles per cycle
        pin_rate = defaultdict(float)
        out_rate = defaultdict(float)
        out_sum = defaultdict(float)
        for key, value in rates.items():
            instance, _, pin = key.rpartition('.')
            if instance in masters:
                pin_rate[instance] = max(pin_rate[instance], value / frequency)
                if directions.get(masters[instance], {}).get(pin) == 'OUTPUT':
                    out_rate[instance] = max(out_rate[instance], value / frequency)
                    out_sum[instance] += value / frequency

        # charge per cycle of each instance: a part that follows its clock gate and a part that follows the data
        free = defaultdict(list)
        for name, (cell, internal, switching, leak) in power.items():
            net = input_net.get(name)
            if name not in tree and net is not None and factors[net] is not None and factors[net] < 1.05:
                free[cell].append(internal + switching)
        quartile = {cell: sorted(values)[len(values) // 4] for cell, values in free.items()}
        parts = {}
        leakage = 0.0
        groups = defaultdict(int)
        for name, (cell, internal, switching, leak) in power.items():
            leakage += leak
            charge = (internal + switching) * cycle_charge
            net = input_net.get(name)
            if cell in macro_masters:
                # a macro draws on the clock edges that find a port enabled, and nothing on the others
                parts[name] = ('macro', None, 0.0, charge, switching / (internal + switching or 1))
            elif name in tree:
                if factors[net] is None:
                    raise Failure(f'{name}: its clock never toggled in the workload')
                gate = gate_index[gate_of[net]] if gate_of[net] else None
                parts[name] = ('tree', gate, charge * factors[net], 0.0, switching / (internal + switching or 1))
            elif net is not None:
                duty = 1 / factors[net] if factors[net] else 0.0
                clock = quartile[cell] * cycle_charge if cell in quartile else (charge / duty if duty else 0.0)
                data = max(0.0, charge - duty * clock)
                gate = gate_index[gate_of[net]] if gate_of[net] else None
                parts[name] = ('register', gate, clock, data, switching / (internal + switching or 1))
            else:
                parts[name] = ('logic', None, 0.0, charge, switching / (internal + switching or 1))
            groups[parts[name][0]] += 1

        # register toggles of the workload, which the data part of the power table belongs to
        scope, workload_cycles = read_cycles(args.vcd, gate_names, macro_names)
        mean_toggles = sum(c[0] for c in workload_cycles) / len(workload_cycles)
        if mean_toggles <= 0:
            raise Failure(f'{args.vcd}: no toggles')
        duty_dump = [0] * len(gates)
        for _, opened, _ in workload_cycles:
            for gate in opened:
                duty_dump[gate] += 1

        # charge of one port access, from the macro's share of the power table and its accesses in the workload
        access_charge = {}
        for name, index in macro_names.items():
            mean_ports = sum(c[2][index] for c in workload_cycles) / len(workload_cycles)
            if mean_ports <= 0:
                raise Failure(f'{args.vcd}: macro {name} is never accessed, so its charge per access is unknown')
            access_charge[name] = parts[name][3] / mean_ports

        def per_gate_clock():
            totals = defaultdict(float)
            for name, (kind, gate, clock_part, _, _) in parts.items():
                totals[gate] += clock_part
            return totals

        gate_clock = per_gate_clock()
        data_total = sum(p[3] for p in parts.values() if p[0] != 'macro')
        macro_charges = [access_charge[name] for name in macros_placed]

        def fast_charge(toggles, opened, accesses):
            return (gate_clock[None] + sum(gate_clock[g] for g in opened) + data_total * toggles / mean_toggles
                    + sum(q * n for q, n in zip(macro_charges, accesses)))

        # the worst cycle of each functional dump, over the whole dump
        cases = []
        dumps = [('workload', args.vcd, workload_cycles)]
        for item in args.bench:
            label, path = item.split('=', 1)
            dumps.append((label, path, read_cycles(path, gate_names, macro_names)[1]))
        for label, path, cycles in dumps:
            worst = max(range(len(cycles)), key=lambda c: fast_charge(*cycles[c]))
            toggles, opened, accesses = cycles[worst]
            mean_charge = sum(fast_charge(*c) for c in cycles) / len(cycles)
            cases.append({'name': label, 'source': path, 'cycle': worst, 'cycles': len(cycles), 'toggles': toggles,
                          'opened': opened, 'accesses': accesses, 'scale': toggles / mean_toggles, 'all_open': False,
                          'period': period, 'mean_charge': mean_charge})

        registers = [n for n, p in parts.items() if p[0] == 'register' and n in out_rate]
        register_toggle = sum(min(1.0, out_rate[n]) for n in registers) / len(registers)
        scan_registers = sorted(n for n, p in parts.items() if p[0] == 'register' and 'SCE' in directions[masters[n]])
        shift_period = args.shift_period_ns * 1e-9

        # shift at the shift period, chains loaded with an alternating pattern: the worst whole cycle of the
        # netlist's dump, each toggle charged at its internal energy from the library and its net's switching
        # charge from the power table
        if args.shift_vcd:
            moving = {n for n, p in parts.items() if p[0] in ('register', 'logic')}
            library = read_liberty(args.liberty, {masters[n] for n in moving})
            absent = sorted({masters[n] for n in moving} - set(library))
            if absent:
                raise Failure(f'{args.liberty}: no cell {absent[0]}')
            energies = {cell: pin_energies(library[cell], clock_pins, {'SCE': True}) for cell in library}

            # switching charge of one output toggle, the cell's median where the workload never moves the instance
            switched_toggle = {n: power[n][2] * cycle_charge / out_sum[n] for n in moving if out_sum.get(n, 0.0) > 0}
            by_cell = defaultdict(list)
            for name, value in switched_toggle.items():
                by_cell[masters[name]].append(value)
            cell_switched = {cell: sorted(values)[len(values) // 2] for cell, values in by_cell.items()}
            every = sorted(switched_toggle.values())
            toggle_charge = {}
            for name in moving:
                cell = masters[name]
                switched = switched_toggle.get(name, cell_switched.get(cell, every[len(every) // 2]))
                load_pf = 2 * switched / args.vdd * 1e12
                tables = [t for pin, found in energies[cell].items() if directions[cell].get(pin) == 'OUTPUT'
                          for t in found]
                internal = sum(table_energy(t, args.slew_ns, load_pf) for t in tables) / len(tables) if tables else 0.0
                toggle_charge[name] = switched + internal * 1e-12 / args.vdd
            input_charge = {(cell, pin): sum(table_energy(t, args.slew_ns, 0.0) for t in found) / len(found)
                            * 1e-12 / args.vdd
                            for cell in energies for pin, found in energies[cell].items()
                            if directions[cell].get(pin) == 'INPUT'}
            shift_cycles = read_shift(args.shift_vcd, masters, directions, gate_index, macro_names, scan_registers,
                                      input_charge)

            def shift_charge(toggled, taken, opened, accesses):
                return (gate_clock[None] + sum(gate_clock[g] for g in opened)
                        + sum(toggle_charge[n] * t for n, t in toggled.items() if n in toggle_charge)
                        + sum(taken.values()) + sum(q * n for q, n in zip(macro_charges, accesses)))

            charges = [shift_charge(*c) for c in shift_cycles]
            worst = max(range(len(shift_cycles)), key=lambda c: charges[c])
            toggled, taken, opened, accesses = shift_cycles[worst]
            cases.append({'name': 'shift', 'source': args.shift_vcd, 'cycle': worst, 'cycles': len(shift_cycles),
                          'toggles': sum(toggled.values()), 'toggled': toggled, 'taken': taken,
                          'toggle_charge': toggle_charge, 'opened': opened, 'accesses': accesses, 'scale': None,
                          'all_open': False, 'period': shift_period, 'mean_charge': sum(charges) / len(charges)})
        else:
            # with no dump every register toggles, at its data charge over its output rate in the workload (the
            # cell's median where the workload hardly moves it), and the rest scales with the register toggles
            per_toggle = {n: parts[n][3] / out_rate[n] for n in registers if out_rate[n] >= 1e-3}
            by_cell = defaultdict(list)
            for name, value in per_toggle.items():
                by_cell[masters[name]].append(value)
            cell_toggle = {cell: sorted(values)[len(values) // 2] for cell, values in by_cell.items()}
            for name, part in parts.items():
                if part[0] == 'register' and name not in per_toggle:
                    per_toggle[name] = cell_toggle.get(masters[name], part[3])
            cases.append({'name': 'shift', 'source': 'every register toggling, the rest scaled from the workload',
                          'cycle': None, 'cycles': 0, 'toggles': None, 'toggled': None, 'opened': frozenset(),
                          'accesses': (2,) * len(macros_placed), 'scale': 1 / register_toggle, 'all_open': True,
                          'period': shift_period, 'mean_charge': None})

        # on-die capacitance: decap and the macros' fill capacitors in full, and half the gate oxide of every cell
        # that holds in the cycle, because one device of each complementary pair is on and holds its gate across
        # the rails. Half the wire capacitance of the still nets counts for the same reason.
        used = set(masters.values())
        per_cell = cell_oxide(args.netlist, tox, used | set(args.decap), clock_pins)
        for cell in args.decap:
            if cell not in per_cell:
                raise Failure(f'{args.netlist}: no subcircuit {cell}')
        macro_cap = {}
        for item in args.macro_netlist:
            macro, path = item.split('=', 1)
            macro_cap[macro] = macro_oxide(path, tox, macro, ('BITKIT_CELL',), ('FILLCAP',)) * args.inversion
        uncounted = sorted({m for m in used if m not in per_cell and m not in macro_cap and m in directions
                            and any(masters[n] == m for n in power)})
        counts = defaultdict(int)
        for master in masters.values():
            counts[master] += 1
        decap = sum(counts[c] * per_cell[c][0] for c in args.decap) * args.inversion
        macros = sum(counts[m] * macro_cap[m] for m in macro_cap)

        ir = {}
        for item in args.ir:
            net, path = item.split('=', 1)
            ir[net] = read_ir(path)
        static = sum(fields['drop'] for fields in ir.values())
        resistance = {net: fields['drop'] / (fields['power'] / args.vdd) for net, fields in ir.items()}
        workload_dynamic = sum((p[1] + p[2]) for p in power.values())
        workload_total = workload_dynamic + leakage
        budget = args.budget_pct / 100 * args.vdd

        shift_slack, shift_inside, shift_start = read_shift_path(args.shift_report)
        floor, allowed = shift_floor(curve, args.slow_supply, shift_slack, shift_inside)
        shift_budget = args.shift_supply - floor

        bin_size = args.bin_um
        regions = defaultdict(lambda: defaultdict(float))

        def where(name):
            x, y, orient = places.get(name, (None, None, None))
            if x is None:
                return None
            width, height = sizes.get(masters[name], (0.0, 0.0))
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            return int((x + width / 2) // bin_size), int((y + height / 2) // bin_size)

        bins = {name: where(name) for name in masters}
        for name, master in masters.items():
            if bins[name] is None:
                continue
            if master in args.decap:
                regions[bins[name]]['decap'] += per_cell[master][0] * args.inversion
            elif master in macro_cap:
                regions[bins[name]]['decap'] += macro_cap[master]

        for case in cases:
            scale, opened, all_open, toggled = case['scale'], case['opened'], case['all_open'], case.get('toggled')
            tree_clock = register_clock = data = still = switched = 0.0
            for name, (kind, gate, clock_part, data_part, switching_share) in parts.items():
                is_open = all_open or gate is None or gate in opened
                # no cell toggles more than once a cycle, which binds in the scaled shift only
                rate = out_rate.get(name, 0.0) if kind == 'register' else pin_rate.get(name, 0.0)
                if toggled is not None and kind in ('register', 'logic'):
                    rate, scale = toggled.get(name, 0), 1.0
                    data_part = case['toggle_charge'][name] * rate + case['taken'].get(name, 0.0)
                elif kind == 'macro':
                    data_part = access_charge[name] * case['accesses'][macro_names[name]]
                elif kind == 'register' and all_open:
                    data_part = per_toggle[name]
                else:
                    data_part *= min(scale, 1 / rate) if rate > 0 else scale
                charge = (clock_part if is_open else 0.0) + data_part
                if kind == 'tree':
                    tree_clock += clock_part if is_open else 0.0
                else:
                    register_clock += clock_part if is_open else 0.0
                data += data_part
                switched += charge * switching_share
                cell = masters[name]
                total, clocked = per_cell.get(cell, (0.0, 0.0))
                if cell in args.decap or cell in macro_cap:
                    held = 0.0
                elif kind == 'tree':
                    held = 0.0 if is_open else total / 2
                elif kind == 'register':
                    moving = 1.0 if all_open else min(1.0, rate * scale)
                    held = (total - clocked) / 2 * (1 - moving) + (0.0 if is_open else clocked / 2)
                else:
                    moving = min(1.0, rate * scale)
                    held = total / 2 * (1 - moving)
                held *= args.inversion
                still += held
                if bins.get(name) is not None:
                    regions[bins[name]][case['name']] += charge
                    regions[bins[name]]['still_' + case['name']] += held
            for name, master in masters.items():
                if name not in power and master not in args.decap and master not in macro_cap and master in per_cell:
                    held = per_cell[master][0] / 2 * args.inversion
                    still += held
                    if bins.get(name) is not None:
                        regions[bins[name]]['still_' + case['name']] += held
            # switched charge over the supply is the switched capacitance, wire and pins together
            switched_cap = switched / args.vdd
            still_wire = max(0.0, wire_pf * 1e-12 - switched_cap) / 2
            capacitance = decap + macros + still + still_wire
            clock = tree_clock + register_clock
            case_period = case['period']
            if case['name'] == 'shift':
                power_w = (clock + data) * args.vdd / case_period
            else:
                power_w = (clock + data) * args.vdd * frequency
            dynamic = droop(tree_clock, register_clock, data, case_period, arrival + skew, arrival, period - slack) / capacitance
            old_style = (clock + data) * (1 - (period - slack) / (2 * case_period)) ** 2 / capacitance
            static_case = static * (power_w + leakage) / workload_total
            limit = shift_budget if case['name'] == 'shift' else budget
            needed = dynamic * capacitance / max(limit - static_case, 1e-6)
            case.update(clock=clock, data=data, still=still, still_wire=still_wire, capacitance=capacitance,
                        power=power_w, dynamic=dynamic, old_style=old_style, static=static_case,
                        total=dynamic + static_case, limit=limit, needed=needed)
    except Failure as error:
        print(f'dynamic_drop: {error}', file=sys.stderr)
        return 1

    pc = lambda coulombs: f'{coulombs * 1e12:.1f}'
    mv = lambda volts: f'{volts * 1e3:.2f}'
    shift = cases[-1]
    if shift['toggled'] is not None:
        moved = [n for n, t in shift['toggled'].items() if t]
        shift_line = (f'Shift dump: {shift["cycles"]} whole cycles of the netlist with the chains full, worst cycle '
                      f'{shift["cycle"]}; {sum(1 for n in scan_registers if n in shift["toggled"])} of '
                      f'{len(scan_registers)} scan registers and {len(moved)} instances toggle, '
                      f'{len(shift["opened"])} of {len(gates)} clock gates open, {sum(shift["accesses"])} macro ports '
                      f'enabled. A toggle draws the internal energy of its arc in the library (input transition '
                      f'{args.slew_ns:.2f} ns, arcs that hold with SCE high) and its net\'s switching charge from the '
                      f'power table; input pins with their own energy count their toggles as well')
    else:
        shift_line = (f'No shift dump: registers toggle {register_toggle:.3f} a cycle in the workload, so every '
                      f'register toggling scales the other cells\' data charge by {shift["scale"]:.2f}, none above one '
                      f'toggle a cycle, and both ports of every macro are taken as enabled')
    lines = [
        'Worst-cycle supply drop, estimate (typical corner power, static analysis of the signed-off grid)',
        '',
        f'Power table: {workload_dynamic * 1e3:.2f} mW dynamic, {workload_dynamic * cycle_charge * 1e12:.1f} pC a cycle',
        f'Workload dump: {len(workload_cycles)} cycles from the first clk_base edge, {mean_toggles:.1f} bit toggles a '
        f'cycle on average; {len(gates)} clock gates, open in {sum(duty_dump) / len(workload_cycles):.1f} a cycle on average',
        f'Instances: {groups["tree"]} clock tree, {groups["register"]} clocked, {groups["logic"]} other; '
        f'leakage {leakage * 1e3:.2f} mW',
        shift_line,
        f'Macros: {len(macros_placed)}, {sum(macro_charges) / max(1, len(macro_charges)) * 1e12:.2f} pC a port access, '
        f'{sum(sum(c[2]) for c in workload_cycles) / len(workload_cycles):.2f} port accesses a cycle in the workload',
        '',
        'On-die capacitance, gate oxide from the cell netlists at '
        f'{args.inversion:.2f} of the oxide capacitance (inversion):',
        '  decap cells: ' + ', '.join(f'{counts[c]} x {c} ({per_cell[c][0] * args.inversion * 1e15:.1f} fF)'
                                      for c in args.decap) + f', {decap * 1e9:.3f} nF',
        '  macros: ' + (', '.join(f'{counts[m]} x {m} ({macro_cap[m] * 1e12:.1f} pF, the latches of the bit '
                                  f'cells at half and fill capacitors in full)' for m in macro_cap) or 'none') + f', {macros * 1e9:.3f} nF',
    ]
    if uncounted:
        lines.append('  not counted (no transistor netlist): ' + ', '.join(uncounted))
    lines += [
        '',
        f'{"case":10}  {"cycle":>6}  {"gates":>5}  {"ports":>5}  {"charge_pC":>9}  {"clock_pC":>8}  {"data_pC":>8}  '
        f'{"x mean":>6}  {"mean_pC":>7}  {"still_nF":>8}  {"wire_nF":>7}  {"total_nF":>8}  {"period_ns":>9}',
    ]
    for case in cases:
        charge = case['clock'] + case['data']
        ratio = charge / (workload_dynamic * cycle_charge)
        gates_open = len(gates) if case['all_open'] else len(case['opened'])
        lines.append(f'{case["name"]:10}  {"" if case["cycle"] is None else case["cycle"]:>6}  {gates_open:5}  '
                     f'{sum(case["accesses"]):5}  {pc(charge):>9}  '
                     f'{pc(case["clock"]):>8}  {pc(case["data"]):>8}  {ratio:6.2f}  '
                     f'{"" if case["mean_charge"] is None else pc(case["mean_charge"]):>7}  {case["still"] * 1e9:8.3f}  '
                     f'{case["still_wire"] * 1e9:7.3f}  {case["capacitance"] * 1e9:8.3f}  {case["period"] * 1e9:9.2f}')
    lines += [
        '',
        f'Charge drawn as triangles: the tree\'s at the rising edge and the registers\' clock charge half at each edge, '
        f'over {(arrival + skew) * 1e9:.2f} ns (mean arrival plus skew), the data and macro charge from {arrival * 1e9:.2f} to {(period - slack) * 1e9:.2f} ns (period less setup '
        f'slack at {args.corner}), in shift as in function; the supply delivers the cycle\'s mean current',
        'Grid resistance from the static analysis: ' + ', '.join(f'{net} {r * 1e3:.1f} mOhm' for net, r in resistance.items()),
        f'Shift budget: the worst shift path ({shift_start}) has {shift_slack:.2f} ns slack and {shift_inside:.2f} ns '
        f'inside the block at the slow corner, so it meets the period up to x {allowed:.2f} of that delay, which the '
        f'kit\'s delay curve reaches at {floor:.3f} V; from {args.shift_supply:.2f} V at the pins that leaves '
        f'{shift_budget * 1e3:.0f} mV',
        '',
        f'{"case":10}  {"static_mV":>9}  {"dynamic_mV":>10}  {"total_mV":>8}  {"% VDD":>6}  {"budget_mV":>9}  '
        f'{"one-window_mV":>13}  {"needed_nF":>9}  {"more_nF":>7}',
    ]
    for case in cases:
        lines.append(f'{case["name"]:10}  {mv(case["static"]):>9}  {mv(case["dynamic"]):>10}  {mv(case["total"]):>8}  '
                     f'{case["total"] / args.vdd * 100:6.2f}  {mv(case["limit"]):>9}  '
                     f'{mv(case["old_style"] + case["static"]):>13}  {case["needed"] * 1e9:9.3f}  '
                     f'{max(0.0, case["needed"] - case["capacitance"]) * 1e9:7.3f}')
    lines += [
        '',
        'one-window: the whole charge drawn as one triangle over the period less the setup slack, as before. '
        'needed: the on-die capacitance at which the case meets its budget.',
        'Left out: the package and the chip grid (the block pins are ideal here), local hot spots (one lumped '
        'capacitance and one resistance), a drop that differs between regions, which moves hold, junction and '
        'overlap capacitance, and signal-wire EM.',
        '',
    ]
    verdicts = []
    for case in cases:
        ok = case['total'] <= case['limit']
        verdicts.append(ok)
        lines.append(f'{"PASS" if ok else "FAIL"} {case["name"]}: {case["total"] * 1e3:.1f} mV against '
                     f'{case["limit"] * 1e3:.1f} mV')
    # the scaled shift figure is no measurement, so it fails even where it would meet the budget
    if shift['toggled'] is None:
        verdicts.append(False)
        lines.append('FAIL shift: no netlist dump in shift, the figure above is the scaled estimate')
    verdict = all(verdicts)
    lines.append(f'{"PASS" if verdict else "FAIL"} worst-cycle drop estimate, functional '
                 f'{max(c["total"] for c in cases if c["name"] != "shift") * 1e3:.1f} mV against {budget * 1e3:.1f} mV, '
                 f'shift {cases[-1]["total"] * 1e3:.1f} mV against {shift_budget * 1e3:.1f} mV')
    text = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as handle:
        handle.write(text)

    heaviest = max(cases, key=lambda c: c['power'])
    with open(args.peak, 'w') as handle:
        json.dump({'current_scale': max(1.0, (heaviest['power'] + leakage) / workload_total),
                   'basis': f'{heaviest["name"]} case power {(heaviest["power"] + leakage) * 1e3:.2f} mW over the '
                   f'workload\'s {workload_total * 1e3:.2f} mW', 'workload_w': workload_total,
                   'peak_w': heaviest['power'] + leakage,
                   'cases': {c['name']: {'drop_v': c['total'], 'budget_v': c['limit'], 'charge_c': c['clock'] + c['data'],
                                         'capacitance_f': c['capacitance'], 'needed_f': c['needed']} for c in cases}},
                  handle, indent=1)

    names = [c['name'] for c in cases]
    with open(args.regions, 'w') as handle:
        handle.write('x_um,y_um,' + ','.join(f'{n}_pc' for n in names) + ',decap_pf,'
                     + ','.join(f'still_{n}_pf' for n in names) + '\n')
        for (x, y), values in sorted(regions.items()):
            handle.write(f'{x * bin_size:.0f},{y * bin_size:.0f},' + ','.join(f'{values[n] * 1e12:.3f}' for n in names)
                         + f',{values["decap"] * 1e12:.3f},' + ','.join(f'{values["still_" + n] * 1e12:.3f}' for n in names)
                         + '\n')
    print(text, end='')
    return 0 if verdict else 1


if __name__ == '__main__':
    sys.exit(main())
