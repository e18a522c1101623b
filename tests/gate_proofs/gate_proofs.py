#!/usr/bin/env python3

import argparse
import copy
import json
import os
import re
import sys

# unit, module and the instances of the top that it elaborates
UNITS = {
    'link_queue': ('cetu_link_queue', ['g_link[%d].u_queue' % n for n in range(4)]),
    'rx_deframer': ('cetu_rx_deframer', ['g_link[%d].u_deframer' % n for n in range(4)]),
    'tx_framer_0': ('cetu_tx_framer', ['g_link[0].u_framer']),
    'tx_framer_1': ('cetu_tx_framer', ['g_link[1].u_framer']),
    'tx_framer_2': ('cetu_tx_framer', ['g_link[2].u_framer']),
    'tx_framer_3': ('cetu_tx_framer', ['g_link[3].u_framer']),
    'horizon': ('cetu_horizon', ['u_horizon']),
    'order': ('cetu_order', ['u_order']),
    'regs': ('cetu_regs', ['u_regs']),
    'capture': ('cetu_capture', ['u_capture']),
    'merge': ('cetu_merge', ['u_merge']),
}

# groups whose gate is their load condition: gate pattern, reference wire of the property module, its bit, and the
# registers of the group that the gate loads (all when None). Every other register is a hold register.
LOADS = [
    (r'u_gate_write', 'reference_write', None, None),
    (r'u_read_gate', 'reference_read', None, None),
    (r'u_gate_start', 'reference_start', None, r'start_field'),
    (r'u_gate_edge', 'reference_edge', None, None),
    (r'g_entry\[(\d+)\]\.u_gate', 'reference_entry', lambda match, depth: int(match.group(1)), None),
    (r'g_queue\[(\d+)\]\.g_entry\[(\d+)\]\.u_gate', 'reference_entry',
     lambda match, depth: int(match.group(1)) * depth + int(match.group(2)), None),
    (r'g_peer\[(\d+)\]\.u_gate', 'reference_peer', lambda match, depth: int(match.group(1)), None),
    (r'u_gate_store', 'reference_store', None, None),
    (r'u_gate_ctrl', 'reference_ctrl', None, None),
    (r'u_gate_irq_enable', 'reference_irq_enable', None, None),
    (r'u_gate_preset_low', 'reference_preset_low', None, None),
    (r'u_gate_preset_high', 'reference_preset_high', None, None),
    (r'u_gate_domain_en', 'reference_domain_en', None, None),
    (r'u_gate_links_low', 'reference_links_low', None, None),
    (r'u_gate_links_high', 'reference_links_high', None, None),
    (r'g_link_delay\[(\d+)\]\.u_gate_link_delay', 'reference_link_delay', lambda match, depth: int(match.group(1)),
     None),
]

PROPS = 'u_gate_props.'
ENABLED = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe'}


def binary(value, width=32):
    return format(value, '0%db' % width)


def task_name(unit, gate):
    return unit + '__' + re.sub(r'[^A-Za-z0-9]+', '_', gate).strip('_')


class Model:
    def __init__(self, module):
        self.module = module
        self.cells = module['cells']
        self.next_bit = 1 + max(bit for net in module['netnames'].values() for bit in net['bits']
                                if isinstance(bit, int))
        self.count = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def cell(self, kind, parameters, inputs, output_width=None, output='Y'):
        self.count += 1
        name = '$gate_proof$%d' % self.count
        connections = dict(inputs)
        directions = {port: 'input' for port in inputs}
        result = None
        if output_width:
            result = self.bits(output_width)
            connections[output] = result
            directions[output] = 'output'
        self.cells[name] = {'hide_name': 1, 'type': kind, 'parameters': parameters, 'attributes': {},
                            'port_directions': directions, 'connections': connections}
        return result

    def unary(self, kind, a, width=1):
        return self.cell(kind, {'A_SIGNED': binary(0), 'A_WIDTH': binary(len(a)), 'Y_WIDTH': binary(width)},
                         {'A': a}, width)

    def binary_op(self, kind, a, b, width=1):
        return self.cell(kind, {'A_SIGNED': binary(0), 'B_SIGNED': binary(0), 'A_WIDTH': binary(len(a)),
                                'B_WIDTH': binary(len(b)), 'Y_WIDTH': binary(width)}, {'A': a, 'B': b}, width)

    def register(self, clock, data):
        return self.cell('$dff', {'CLK_POLARITY': '1', 'WIDTH': binary(len(data))},
                         {'CLK': clock, 'D': data}, len(data), 'Q')

    def formal(self, kind, condition, label):
        if len(condition) > 1:
            condition = self.unary('$reduce_and', condition)
        self.count += 1
        self.cells['\\' + label] = {'hide_name': 0, 'type': kind, 'parameters': {},
                                    'attributes': {'src': label},
                                    'port_directions': {'A': 'input', 'EN': 'input'},
                                    'connections': {'A': condition, 'EN': ['1']}}


def register_name(module, cell_name, names):
    if cell_name.startswith('$driver$'):
        return cell_name[len('$driver$'):]
    return names.get(module['cells'][cell_name]['connections']['Q'][0], cell_name)


def names_of(module):
    names = {}
    for name, net in module['netnames'].items():
        rank = (net.get('hide_name', 0), name.count('.'))
        for bit in net['bits']:
            if isinstance(bit, int) and (bit not in names or rank < names[bit][1]):
                names[bit] = (name, rank)
    return {bit: name for bit, (name, rank) in names.items()}


def net(module, name):
    if name not in module['netnames']:
        sys.exit('gate_proofs: no net %s in the elaborated unit' % name)
    return module['netnames'][name]['bits']


def gate_groups(module):
    gates = {name: cell for name, cell in module['cells'].items() if cell['type'].startswith('cetu_clock_gate')}
    groups = {name: [] for name in gates}
    by_clock = {cell['connections']['gated_clk'][0]: name for name, cell in gates.items()}
    for name, cell in module['cells'].items():
        clock = cell['connections'].get('CLK')
        if clock and clock[0] in by_clock:
            groups[by_clock[clock[0]]].append(name)
    return gates, groups


def load_rule(gate, capture_depth):
    for pattern, wire, bit, registers in LOADS:
        match = re.fullmatch(pattern, gate)
        if match:
            return wire, (bit(match, capture_depth) if bit else 0), registers
    return None


def build(module, gate, capture_depth, reach=False):
    """Model of one gate: the gate passes its clock, the others enable their registers."""
    module = copy.deepcopy(module)
    model = Model(module)
    gates, groups = gate_groups(module)
    names = names_of(module)
    clock = net(module, 'clk')
    reset = net(module, 'rst_n')

    for other, cell in gates.items():
        if other == gate:
            continue
        for register in groups[other]:
            flop = module['cells'][register]
            if flop['type'] not in ENABLED:
                sys.exit('gate_proofs: %s behind %s is a %s' % (register, other, flop['type']))
            flop['type'] = ENABLED[flop['type']]
            flop['parameters']['EN_POLARITY'] = '1'
            flop['port_directions']['EN'] = 'input'
            flop['connections']['EN'] = cell['connections']['enable']
            flop['connections']['CLK'] = cell['connections']['clk']

    # reset in the first cycle, then free
    initial = model.cell('$initstate', {}, {}, 1)
    model.formal('$assume', model.binary_op('$logic_or', model.unary('$logic_not', initial), model.unary(
        '$logic_not', reset)), 'reset_first')

    for name in sorted(module['netnames']):
        if name.startswith(PROPS + 'assume_'):
            model.formal('$assume', net(module, name), name[len(PROPS):])
        elif name.startswith(PROPS + 'assert_'):
            model.formal('$assert', net(module, name), name[len(PROPS):])

    if gate is None:
        if reach:
            for name, cell in sorted(gates.items()):
                model.formal('$cover', model.binary_op('$logic_and', model.unary(
                    '$logic_not', cell['connections']['enable']), reset), 'low_' + task_name('', name).strip('_'))
        return module, [], []

    enable = gates[gate]['connections']['enable']
    rule = load_rule(gate, capture_depth)
    holds, loads = [], []
    for register in groups[gate]:
        name = register_name(module, register, names)
        if rule and (rule[2] is None or re.fullmatch(rule[2], name)):
            loads.append(name)
        else:
            holds.append(register)

    # hold: with the enable low in a cycle, every hold register keeps its value into the next
    if holds:
        group = [bit for register in holds for bit in module['cells'][register]['connections']['Q']]
        held = model.register(clock, group)
        low = model.register(clock, model.binary_op('$logic_and', model.unary('$logic_not', enable), reset))
        same = model.binary_op('$eq', group, held)
        checked = model.binary_op('$logic_and', low, reset)
        model.formal('$assert', model.binary_op('$logic_or', model.unary('$logic_not', checked), same), 'gate_hold')

    # load: out of reset, the enable is the load condition before the gates
    if loads:
        wire, bit, registers = rule
        reference = [net(module, PROPS + wire)[bit]]
        model.formal('$assert', model.binary_op('$logic_or', model.unary('$logic_not', reset), model.binary_op(
            '$eq', enable, reference)), 'gate_load')

    hold_names = sorted({register_name(module, register, names) for register in holds})
    return module, hold_names, sorted(set(loads))


def models(args):
    module_name, instances = UNITS[args.unit]
    design = json.load(open(args.design))
    module = design['modules'][module_name]
    gates, groups = gate_groups(module)
    os.makedirs(args.out, exist_ok=True)
    selected = [gate for gate in sorted(gates) if not args.only or re.fullmatch(args.only, gate)]
    if args.only and not selected:
        sys.exit('gate_proofs: no gate of %s matches %s' % (module_name, args.only))

    # a proof per gate, the unit's own assertions where it has no gate, and the reach of every low enable
    jobs = [(gate, 'prove') for gate in selected] or [(None, 'prove')]
    if gates and not args.only:
        jobs.append((None, 'cover'))
    rows = []
    for gate, mode in jobs:
        if gate is not None and not groups[gate]:
            sys.exit('gate_proofs: %s clocks no register' % gate)
        built, holds, loads = build(module, gate, args.capture_depth, reach=mode == 'cover')
        if gate is not None and not holds and not loads:
            sys.exit('gate_proofs: %s has no check' % gate)
        design_copy = dict(design)
        design_copy['modules'] = dict(design['modules'])
        design_copy['modules'][module_name] = built
        task = task_name(args.unit, gate or ('reach' if mode == 'cover' else 'assertions'))
        with open(os.path.join(args.out, task + '.json'), 'w') as handle:
            json.dump(design_copy, handle)
        kind = mode if gate is None else '+'.join(k for k, v in (('hold', holds), ('load', loads)) if v)
        rows.append('\t'.join([task, module_name, mode, gate or '-', kind, ','.join(instances),
                               ' '.join(holds) or '-', ' '.join(loads) or '-']))
    with open(os.path.join(args.out, 'tasks.tsv'), 'w') as handle:
        handle.write('\n'.join(rows) + '\n')


def sby(args):
    os.makedirs(args.out, exist_ok=True)
    for folder in args.folders:
        for line in open(os.path.join(folder, 'tasks.tsv')):
            task, module, mode = line.split('\t')[:3]
            path = os.path.abspath(os.path.join(folder, task + '.json'))
            text = ['[options]', 'mode ' + mode, 'depth %d' % (args.reach if mode == 'cover' else args.depth),
                    'timeout %d' % args.timeout, '', '[engines]', 'smtbmc yices', '', '[script]',
                    'read_json ' + os.path.basename(path), 'hierarchy -top ' + module,
                    'setattr -mod -unset keep_hierarchy', 'flatten', 'setundef -undriven -anyseq', '',
                    '[files]', path]
            with open(os.path.join(args.out, task + '.sby'), 'w') as handle:
                handle.write('\n'.join(text) + '\n')


def result(folder, mode):
    """Verdict, depth, seconds and detail of one task, or None where its folder holds no verdict."""
    status_file = os.path.join(folder, 'status')
    log_file = os.path.join(folder, 'logfile.txt')
    if not os.path.exists(status_file) or not os.path.exists(log_file):
        return None
    words = open(status_file).read().split()
    tag = '[%s]' % folder
    log = ''.join(line for line in open(log_file) if tag in line)
    if not words or ' DONE (' not in log:
        return None

    # solver time, from the engine's own clock
    stamps = re.findall(r'engine_\d+(?:\.\w+)?: ##\s+(\d+):(\d\d):(\d\d) ', log)
    seconds = max([int(h) * 3600 + int(m) * 60 + int(s) for h, m, s in stamps] or [0])

    if mode == 'cover':
        reached = [int(step) for step in re.findall(r'Reached cover statement in step (\d+)', log)]
        unreached = re.findall(r'Unreached cover statement at \S+ (\S+)', log)
        if words[0] == 'PASS' and reached and not unreached:
            return 'reached', 'step=%d' % max(reached), seconds, ''
        if words[0] == 'FAIL' and unreached:
            return 'failed', '-', seconds, 'unreached ' + ' '.join(sorted(set(unreached)))
        if words[0] in ('UNKNOWN', 'TIMEOUT'):
            return 'undecided', '-', seconds, ''
        return None

    verdict = {'PASS': 'proved', 'FAIL': 'failed', 'UNKNOWN': 'undecided', 'TIMEOUT': 'undecided'}.get(words[0])
    if verdict == 'proved':
        steps = [int(step) for step in re.findall(r'Trying induction in step (\d+)', log)]
        if not steps or 'Temporal induction successful' not in log:
            return None
        return verdict, 'k=%d' % (max(steps) - min(steps) + 1), seconds, ''
    if verdict == 'failed':
        failed = re.findall(r'failed assertion (\S+) .*step (\d+)', log)
        trace = re.findall(r'counterexample trace \[basecase\]: (\S+)', log)
        if not failed or not trace:
            return None
        return verdict, 'step=%s' % failed[0][1], seconds, '%s trace %s' % (failed[0][0].split('.')[-1], trace[0])
    if verdict == 'undecided':
        steps = [int(step) for step in re.findall(r'Checking assertions in step (\d+)', log)]
        return verdict, 'base=%s' % (max(steps) if steps else '-'), seconds, words[0].lower()
    return None


def summary(args):
    pending = {}
    if os.path.exists(args.pending):
        for line in open(args.pending):
            parts = line.split(None, 1)
            if parts and parts[0].startswith('gate.'):
                pending[parts[0][len('gate.'):]] = parts[1].strip() if len(parts) > 1 else ''

    gate_lines, other_lines, bad = [], [], 0
    for folder in args.folders:
        for row in open(os.path.join(folder, 'tasks.tsv')):
            task, module, mode, gate, kind, instances, holds, loads = row.rstrip('\n').split('\t')
            outcome = result(os.path.join(args.runs, 'gates_' + task), mode)
            names = [instance + '.' + gate for instance in instances.split(',')] if gate != '-' else \
                ['%s.%s' % ('reach' if mode == 'cover' else 'assertions', task.split('__')[0])]
            for name in names:
                if outcome is None:
                    text, verdict = '%-44s missing   no verdict from task %s' % (name, task), 'missing'
                else:
                    verdict, depth, seconds, detail = outcome
                    text = '%-44s %-9s %-9s %-7s %4d s' % (name, verdict, kind, depth, seconds)
                    if detail:
                        text += '  ' + detail
                if verdict == 'undecided' and gate != '-' and name in pending:
                    text += '  pending: ' + pending[name]
                elif verdict not in ('proved', 'reached'):
                    bad += 1
                (gate_lines if gate != '-' else other_lines).append(text)

    totals = {}
    for line in gate_lines:
        totals[line.split()[1]] = totals.get(line.split()[1], 0) + 1
    closing = ['gates: %d, %s' % (len(gate_lines), ', '.join('%d %s' % (n, k) for k, n in sorted(totals.items())))]
    if args.expect and len(gate_lines) != args.expect:
        closing.append('gates: %d lines where the top has %d gates' % (len(gate_lines), args.expect))
        bad += 1
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(gate_lines + other_lines + closing) + '\n')
    print('\n'.join([line for line in gate_lines if line.split()[1] != 'proved'] + other_lines + closing))
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('models')
    command.add_argument('--unit', required=True, choices=sorted(UNITS))
    command.add_argument('--design', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('--capture-depth', type=int, default=1)
    command.add_argument('--only', help='gate cell pattern')
    command = commands.add_parser('sby')
    command.add_argument('--out', required=True)
    command.add_argument('--depth', type=int, required=True)
    command.add_argument('--reach', type=int, required=True, help='depth of the reach tasks')
    command.add_argument('--timeout', type=int, required=True)
    command.add_argument('folders', nargs='+')
    command = commands.add_parser('summary')
    command.add_argument('--runs', required=True)
    command.add_argument('--pending', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('--expect', type=int)
    command.add_argument('folders', nargs='+')
    args = parser.parse_args()
    if args.command == 'models':
        models(args)
    elif args.command == 'sby':
        sby(args)
    else:
        sys.exit(summary(args))


if __name__ == '__main__':
    main()
