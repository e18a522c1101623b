#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

EPSILON_0 = 8.854e-12
K_OXIDE = 3.9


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


def read_directions(paths):
    directions = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r'^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)', text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)', macro.group(2), re.S | re.M):
                direction = re.search(r'DIRECTION\s+(\w+)', pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else 'INPUT'
            directions[macro.group(1)] = pins
    return directions


def def_section(text, name, path):
    match = re.search(rf'^{name}\s+\d+\s*;\s*\n(.*?)^END\s+{name}\b', text, re.S | re.M)
    if not match:
        raise Failure(f'{path}: no {name} section')
    return match.group(1)


def read_def(path):
    text = read_text(path)
    masters = {}
    for statement in def_section(text, 'COMPONENTS', path).split(';'):
        words = statement.split()
        if words:
            if words[0] != '-' or len(words) < 3:
                raise Failure(f'{path}: component not read: {statement.strip()[:80]}')
            masters[clean(words[1])] = words[2]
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
    return masters, clock_nets


def gate_factors(clock_nets, masters, directions, rates):
    # each clock net's rate against its root port's, so that every gate below the root is open each cycle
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

    roots = {}

    def root(net, depth=0):
        if net in roots:
            return roots[net]
        if depth > 100 or net not in driver:
            raise Failure(f'clock net {net}: no driver traced to a port')
        instance, pin = driver[net]
        if instance == 'PIN':
            roots[net] = net
        elif instance in input_net:
            roots[net] = root(input_net[instance], depth + 1)
        else:
            raise Failure(f'clock net {net}: driver {instance} has no clock input')
        return roots[net]

    factors = {}
    for net in clock_nets:
        top = rate[root(net)]
        factors[net] = top / rate[net] if rate[net] > 0 else None
    tree = {instance for instance, _ in driver.values() if instance != 'PIN'}
    return factors, tree, input_net, roots


def busiest_cycle(path, scope, clock, reset):
    # bit toggles of the design per clock cycle from reset release on; clocks are left out
    ids, widths, clock_id, reset_id, stack = {}, {}, None, None, []
    skip_clock = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                stack.append(words[2])
            elif words[0] == '$upscope':
                stack.pop()
            elif words[0] == '$var':
                where = '.'.join(stack)
                if where == scope or where.startswith(scope + '.'):
                    code, name = words[3], words[4]
                    if where == scope and name == clock:
                        clock_id = code
                    if where == scope and name == reset:
                        reset_id = code
                    if 'clk' in name or 'clock' in name:
                        skip_clock.add(code)
                    ids[code] = int(words[2])
            elif words[0] == '$enddefinitions':
                break
        if clock_id is None or reset_id is None:
            raise Failure(f'{path}: no {scope}.{clock} or {scope}.{reset}')
        counted = {code: width for code, width in ids.items() if code not in skip_clock}
        values, cycles, toggles, clock_high, released = {}, [], 0, False, False
        for line in handle:
            if not line or line[0] in '#$':
                continue
            if line[0] == 'b':
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            if code == clock_id:
                high = value == '1'
                if high and not clock_high:
                    if released:
                        cycles.append(toggles)
                    toggles = 0
                clock_high = high
                continue
            if code == reset_id:
                released = value == '1'
            if code not in counted:
                continue
            number = int(value, 2) if set(value) <= {'0', '1'} else 0
            toggles += bin(values.get(code, 0) ^ number).count('1')
            values[code] = number
    if len(cycles) < 100:
        raise Failure(f'{path}: {len(cycles)} cycles after reset release')
    # the first cycles after reset load the configuration
    steady = cycles[10:]
    mean = sum(steady) / len(steady)
    if mean <= 0:
        raise Failure(f'{path}: no toggles')
    return max(steady), mean, len(steady)


def decap_capacitance(netlist, cells, tox):
    text = read_text(netlist)
    capacitance = {}
    for cell in cells:
        match = re.search(rf'^\.SUBCKT\s+{re.escape(cell)}\b(.*?)^\.ENDS', text, re.S | re.M | re.I)
        if not match:
            raise Failure(f'{netlist}: no subcircuit {cell}')
        total = 0.0
        for device in re.finditer(r'^M\S*\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)(.*)$', match.group(1), re.M):
            model, rest = device.group(1), device.group(2)
            if model not in tox:
                raise Failure(f'{netlist}: {cell} uses {model}, which has no oxide thickness given')
            values = dict((k.lower(), v) for k, v in re.findall(r'(\w+)=(\S+)', rest))
            try:
                width, length = spice_number(values['w']), spice_number(values['l'])
            except KeyError:
                raise Failure(f'{netlist}: {cell}: device without w or l')
            total += width * length * spice_number(values.get('m', '1')) * K_OXIDE * EPSILON_0 / (tox[model] * 1e-9)
        if total <= 0:
            raise Failure(f'{netlist}: {cell} has no devices')
        capacitance[cell] = total
    return capacitance


def spice_number(text):
    scale = {'f': 1e-15, 'p': 1e-12, 'n': 1e-9, 'u': 1e-6, 'm': 1e-3, 'k': 1e3}
    match = re.match(r'([\d.eE+-]+)([a-zA-Z]?)', text)
    if not match:
        raise Failure(f'number {text} not read')
    return float(match.group(1)) * scale.get(match.group(2).lower(), 1.0)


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


def main():
    parser = argparse.ArgumentParser(description='worst-cycle supply drop estimate')
    parser.add_argument('--power', required=True, help='per-instance power at the typical corner')
    parser.add_argument('--activity', required=True, help='the workload activity that the power was computed with')
    parser.add_argument('--vcd', required=True, help='workload dump of the RTL')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--netlist', required=True, help='transistor netlist of the cell library')
    parser.add_argument('--decap', action='append', required=True, metavar='CELL')
    parser.add_argument('--tox', action='append', required=True, metavar='MODEL=NM')
    parser.add_argument('--ir', action='append', required=True, metavar='NET=LOG')
    parser.add_argument('--figures', required=True, help='sign-off report with the period, wire capacitance and slack')
    parser.add_argument('--corner', default='typ_1p20V_25C')
    parser.add_argument('--vdd', type=float, default=1.2)
    parser.add_argument('--budget-pct', type=float, required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--peak', required=True, help='peak case written for grid_em.py (JSON)')
    args = parser.parse_args()

    try:
        tox = {}
        for item in args.tox:
            model, value = item.split('=')
            tox[model] = float(value)
        try:
            report = json.load(open(args.figures))
            figures = report['figures']
            period = figures['period_clk_base_ns'] * 1e-9
            wire_pf = figures[f'wire_capacitance_{args.corner}_pf']
            slack = figures[f'setup_slack_func_{args.corner}_ns'] * 1e-9
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f'{args.figures}: figure not read ({error})')
        frequency = 1 / period

        power = read_power(args.power)
        rates = read_activity(args.activity)
        masters, clock_nets = read_def(args.def_file)
        directions = read_directions(args.lef)
        missing = [name for name in power if name not in masters]
        if missing:
            raise Failure(f'{len(missing)} instances of the power table are not in the DEF, first {missing[0]}')
        factors, tree, input_net, roots = gate_factors(clock_nets, masters, directions, rates)
        busiest, mean, cycles = busiest_cycle(args.vcd, 'cetu_tb.dut', 'clk_base', 'rst_n')
        busy = busiest / mean

        # peak case: the clock tree with every gate open, the registers and logic at the busiest cycle
        # a gated register's own figure holds its data pins too, so it is not scaled by its clock rate. an open gate with
        # unchanged data costs the clock pin alone, taken as the lower quartile of the same cell on a free-running clock
        free = defaultdict(list)
        for name, (cell, internal, switching, leak) in power.items():
            net = input_net.get(name)
            if name not in tree and net is not None and factors[net] is not None and factors[net] < 1.05:
                free[cell].append(internal + switching)
        quartile = {cell: sorted(values)[len(values) // 4] for cell, values in free.items()}
        groups = defaultdict(lambda: [0.0, 0.0, 0])
        unmatched = defaultdict(int)
        leakage = 0.0
        for name, (cell, internal, switching, leak) in power.items():
            leakage += leak
            dynamic = internal + switching
            net = input_net.get(name)
            if name in tree:
                group = 'clock tree'
                if factors[net] is None:
                    raise Failure(f'{name}: its clock never toggled in the workload')
                peak = dynamic * factors[net]
            elif net is not None:
                group = 'clocked cells'
                if factors[net] is not None and factors[net] < 1.05:
                    peak = dynamic * busy
                elif free.get(cell):
                    peak = max(dynamic * busy, quartile[cell])
                else:
                    unmatched[cell] += 1
                    peak = dynamic * (factors[net] or 0.0) * busy
            else:
                group = 'other cells'
                peak = dynamic * busy
            groups[group][0] += dynamic
            groups[group][1] += peak
            groups[group][2] += 1
        workload_dynamic = sum(g[0] for g in groups.values())
        peak_dynamic = sum(g[1] for g in groups.values())
        workload_total = workload_dynamic + leakage
        peak_total = peak_dynamic + leakage
        charge = peak_dynamic / (args.vdd * frequency)
        workload_charge = workload_dynamic / (args.vdd * frequency)

        # on-die capacitance: decap gate oxide, and the wire capacitance of the nets that hold still
        counts = defaultdict(int)
        for master in masters.values():
            if master in args.decap:
                counts[master] += 1
        per_cell = decap_capacitance(args.netlist, args.decap, tox)
        decap = sum(counts[cell] * per_cell[cell] for cell in args.decap)
        switched = 2 * sum(switching for _, _, switching, _ in power.values()) * busy / (args.vdd ** 2 * frequency)
        still = max(0.0, wire_pf * 1e-12 - switched)
        capacitance = decap + still

        # the supply is taken to deliver the cycle's mean current and the on-die capacitance the rest. the cycle's charge
        # is drawn as a triangle from the clock edge to the settling of the longest path at this corner
        window = period - slack
        excess = charge * (1 - window / (2 * period)) ** 2
        droop = excess / capacitance if capacitance > 0 else float('inf')

        ir = {}
        for item in args.ir:
            net, path = item.split('=', 1)
            ir[net] = read_ir(path)
        static = {net: fields['drop'] for net, fields in ir.items()}
        resistance = {net: fields['drop'] / (fields['power'] / args.vdd) for net, fields in ir.items()}
        scale = peak_total / workload_total
        static_peak = sum(static.values()) * scale
        total = droop + static_peak
        budget = args.budget_pct / 100 * args.vdd

        # the workload's own busiest cycle, with the gates as they opened, for comparison
        busy_scale = (workload_dynamic * busy + leakage) / workload_total
        busy_excess = workload_charge * busy * (1 - window / (2 * period)) ** 2
        busy_droop = busy_excess / capacitance if capacitance > 0 else float('inf')
        busy_static = sum(static.values()) * busy_scale
        busy_total = busy_droop + busy_static
    except Failure as error:
        print(f'dynamic_drop: {error}', file=sys.stderr)
        return 1

    mw = lambda watts: f'{watts * 1e3:.2f} mW'
    lines = [
        'Worst-cycle supply drop, estimate (typical corner power, static analysis of the signed-off grid)',
        '',
        f'Busiest clk_base cycle of the RTL workload: {busiest} bit toggles against a mean of {mean:.1f} over {cycles} cycles '
        f'(x {busy:.2f})',
        '',
        f'{"group":14}  {"instances":>9}  {"workload":>10}  {"peak case":>10}',
    ]
    for group, (before, after, count) in sorted(groups.items()):
        lines.append(f'{group:14}  {count:9d}  {mw(before):>10}  {mw(after):>10}')
    lines += [
        f'{"leakage":14}  {"":9}  {mw(leakage):>10}  {mw(leakage):>10}',
        f'{"total":14}  {len(power):9d}  {mw(workload_total):>10}  {mw(peak_total):>10}',
        '',
    ]
    for cell, count in sorted(unmatched.items()):
        lines.append(f'{count} gated {cell} have no free-running instance to compare with and are scaled by their clock rate')
    lines += [
        f'Charge per cycle: {workload_charge * 1e12:.1f} pC at the workload, {charge * 1e12:.1f} pC at the peak case',
        f'Charge window: {window * 1e9:.2f} ns (period {period * 1e9:.2f} ns less {slack * 1e9:.3f} ns setup slack at {args.corner}), '
        f'charge above the mean current {excess * 1e12:.1f} pC',
        'Decap cells: ' + ', '.join(f'{counts[c]} x {c} ({per_cell[c] * 1e15:.1f} fF)' for c in args.decap)
        + f', {decap * 1e9:.3f} nF',
        f'Wire capacitance of still nets: {wire_pf:.1f} pF less {switched * 1e12:.1f} pF switched, {still * 1e12:.1f} pF',
        f'On-die capacitance: {capacitance * 1e9:.3f} nF',
        'Grid resistance from the static analysis: ' + ', '.join(f'{net} {r * 1e3:.1f} mOhm' for net, r in resistance.items()),
        '',
        f'{"part":38}  {"busiest cycle":>14}  {"peak case":>14}',
        f'{"":38}  {"mV":>6}  {"% VDD":>6}  {"mV":>6}  {"% VDD":>6}',
    ]
    row = lambda label, first, second: (f'{label:38}  {first * 1e3:6.2f}  {first / args.vdd * 100:6.2f}  '
                                        f'{second * 1e3:6.2f}  {second / args.vdd * 100:6.2f}')
    lines += [
        row('static, VDD drop plus VSS rise', busy_static, static_peak),
        row('dynamic, on-die capacitance', busy_droop, droop),
        row('total, estimate', busy_total, total),
        f'{"budget":38}  {budget * 1e3:6.2f}  {args.budget_pct:6.2f}',
        '',
        f'The busiest cycle is the workload\'s, with its gates as they opened (x {busy_scale:.2f} of its mean power). The peak '
        'case opens every clock gate in that cycle, which only shift does, so it bounds the functional worst cycle from above.',
        '',
        'Left out: the package and the chip grid (the block pins are ideal here), local hot spots (one lumped capacitance '
        'and one resistance), the series resistance of the cells that hold the still nets, and signal-wire EM.',
        '',
    ]
    verdict = total <= budget
    lines.append(f'{"PASS" if verdict else "FAIL"} worst-cycle drop estimate {total * 1e3:.1f} mV against {budget * 1e3:.1f} mV')
    text = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as handle:
        handle.write(text)
    with open(args.peak, 'w') as handle:
        json.dump({'current_scale': scale, 'basis': f'peak case power {peak_total * 1e3:.2f} mW over the workload\'s '
                   f'{workload_total * 1e3:.2f} mW', 'workload_w': workload_total, 'peak_w': peak_total,
                   'busiest_factor': busy, 'drop_v': total, 'busiest_drop_v': busy_total, 'budget_v': budget}, handle, indent=1)
    print(text, end='')
    return 0 if verdict else 1


if __name__ == '__main__':
    sys.exit(main())
