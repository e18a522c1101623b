#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

ENABLED = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe',
           '$dffe': '$dffe', '$adffe': '$adffe', '$aldffe': '$aldffe'}
BITWISE = {'$and', '$or', '$xor', '$xnor', '$not', '$buf', '$pos', '$mux', '$bwmux'}


def binary(value, width=32):
    return format(value, '0%db' % width)


def load(path):
    modules = json.load(open(path))['modules']
    tops = [name for name, module in modules.items() if module.get('attributes', {}).get('top')]
    if len(tops) != 1:
        sys.exit('miter: expected one top in %s, found %s' % (path, tops or 'none'))
    return modules[tops[0]]


def gate_cells(module):
    return {name: cell for name, cell in module['cells'].items() if cell['type'].startswith('cetu_clock_gate')}


def groups_of(module, gates):
    by_clock = {cell['connections']['gated_clk'][0]: name for name, cell in gates.items()}
    groups = {name: [] for name in gates}
    for name, cell in module['cells'].items():
        clock = cell['connections'].get('CLK')
        if clock and clock[0] in by_clock:
            if cell['type'] not in ENABLED:
                sys.exit('miter: %s behind %s is a %s' % (name, by_clock[clock[0]], cell['type']))
            groups[by_clock[clock[0]]].append(name)
    return groups


def register_name(module, name, cell):
    if name.startswith('$driver$'):
        return name[len('$driver$'):]
    names = [name for name, net in module['netnames'].items()
             if not net.get('hide_name') and net['bits'] == cell['connections']['Q']]
    return min(names, key=len) if names else '?'


def fanin(module):
    # bits that each driven bit depends on through one cell
    sources = {}
    for cell in module['cells'].values():
        kind = cell['type']
        if kind in ENABLED or kind.startswith('cetu_clock_gate'):
            continue
        inputs = [port for port, direction in cell['port_directions'].items() if direction == 'input']
        outputs = [port for port, direction in cell['port_directions'].items() if direction == 'output']
        everything = [bit for port in inputs for bit in cell['connections'][port]]
        for port in outputs:
            for index, bit in enumerate(cell['connections'][port]):
                if kind in BITWISE:
                    used = [cell['connections'][p][index] for p in inputs
                            if p != 'S' and index < len(cell['connections'][p])]
                    if 'S' in cell['connections']:
                        select = cell['connections']['S']
                        used += [select[index]] if kind == '$bwmux' else select
                else:
                    used = everything
                sources.setdefault(bit, []).extend(b for b in used if isinstance(b, int))
    return sources


def holds(sources, cell):
    # a register holds on its own where each bit reaches its own output again through its next-state logic
    if cell['type'].endswith('e'):
        return True
    for d_bit, q_bit in zip(cell['connections']['D'], cell['connections']['Q']):
        seen, stack, found = set(), [d_bit], False
        while stack and not found:
            bit = stack.pop()
            if bit == q_bit:
                found = True
            elif isinstance(bit, int) and bit not in seen:
                seen.add(bit)
                stack.extend(sources.get(bit, []))
        if not found:
            return False
    return True


class Miter:
    def __init__(self, unit, ports):
        self.unit = unit
        self.next_bit = 2
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.count = 0
        self.shared = {}
        self.sites = {}
        for name, port in ports.items():
            if port['direction'] == 'input':
                bits = [self.shared.setdefault(b, self.new(1)[0]) if isinstance(b, int) else b for b in port['bits']]
                self.ports[name] = {'direction': 'input', 'bits': bits}
                self.netnames[name] = {'hide_name': 0, 'bits': bits, 'attributes': {}}

    def site(self, key):
        # an undefined bit takes the same free value in both copies
        if key not in self.sites:
            self.sites[key] = self.new(1)[0]
        return self.sites[key]

    def new(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def cell(self, kind, parameters, inputs, output='Y', width=1, name=None):
        self.count += 1
        connections = dict(inputs)
        directions = {port: 'input' for port in inputs}
        result = None
        if output:
            result = self.new(width)
            connections[output] = result
            directions[output] = 'output'
        self.cells[name or '$miter$%d' % self.count] = {
            'hide_name': 0 if name else 1, 'type': kind, 'parameters': parameters,
            'attributes': {'src': name} if name else {}, 'port_directions': directions, 'connections': connections}
        return result

    def op(self, kind, a, b=None, width=1):
        parameters = {'A_SIGNED': binary(0), 'A_WIDTH': binary(len(a)), 'Y_WIDTH': binary(width)}
        inputs = {'A': a}
        if b is not None:
            parameters.update({'B_SIGNED': binary(0), 'B_WIDTH': binary(len(b))})
            inputs['B'] = b
        return self.cell(kind, parameters, inputs, width=width)

    def check(self, kind, condition, label):
        self.cell(kind, {}, {'A': condition, 'EN': ['1']}, output=None, name=label)

    def copy(self, prefix, gated, free):
        # gates named in gated enable their registers, the others pass the clock
        unit = self.unit
        gates = gate_cells(unit)
        clocks = {cell['connections']['gated_clk'][0]: cell['connections']['clk'][0] for cell in gates.values()}
        local = {}

        def bit(b):
            if not isinstance(b, int):
                return b
            if b in clocks:
                return bit(clocks[b])
            if b in local:
                return local[b]
            if b in self.shared:
                return self.shared[b]
            if b in free:
                return free[b]
            local[b] = self.new(1)[0]
            return local[b]

        # a leaf cell of the kit drives the same free value in both copies
        boxes = [name for name, cell in unit['cells'].items()
                 if name not in gates and not cell['type'].startswith('$')]
        for name in boxes:
            cell = unit['cells'][name]
            for port, direction in cell.get('port_directions', {}).items():
                if direction == 'output':
                    for index, b in enumerate(cell['connections'][port]):
                        if isinstance(b, int):
                            local[b] = self.site((name, port, index))

        enables = {}
        for name in gated:
            connections = gates[name]['connections']
            enables[name] = [bit(connections['enable'][0]), bit(connections['test_enable'][0])]

        groups = groups_of(unit, gates)
        behind = {register: gate for gate, registers in groups.items() for register in registers}
        for name, cell in unit['cells'].items():
            if name in gates or name in boxes:
                continue
            cell = json.loads(json.dumps(cell))
            for port, bits in cell['connections'].items():
                cell['connections'][port] = [self.site((name, port, index)) if b in ('x', 'z') else bit(b)
                                             for index, b in enumerate(bits)]
            gate = behind.get(name)
            if gate in enables:
                enable = self.op('$or', enables[gate][:1], enables[gate][1:])
                if cell['type'] != ENABLED[cell['type']]:
                    cell['type'] = ENABLED[cell['type']]
                    cell['parameters']['EN_POLARITY'] = '1'
                    cell['port_directions']['EN'] = 'input'
                    cell['connections']['EN'] = enable
                else:
                    own = cell['connections']['EN']
                    if cell['parameters'].get('EN_POLARITY', '1').strip('0') == '':
                        own = self.op('$not', own)
                    cell['parameters']['EN_POLARITY'] = '1'
                    cell['connections']['EN'] = self.op('$and', own, enable)
            cell['hide_name'] = 1
            self.cells[prefix + '.' + name.lstrip('\\$')] = cell
        for name, net in unit['netnames'].items():
            if net.get('hide_name'):
                continue
            self.netnames[prefix + '.' + name] = {'hide_name': 0, 'bits': [bit(b) for b in net['bits']],
                                                  'attributes': {}}
        return bit


def undriven(module):
    driven = set()
    for port in module['ports'].values():
        if port['direction'] == 'input':
            driven.update(port['bits'])
    for cell in module['cells'].values():
        for port, direction in cell['port_directions'].items():
            if direction == 'output':
                driven.update(cell['connections'][port])
    used = set()
    for cell in module['cells'].values():
        for port, direction in cell['port_directions'].items():
            if direction == 'input':
                used.update(b for b in cell['connections'][port] if isinstance(b, int))
    for port in module['ports'].values():
        if port['direction'] == 'output':
            used.update(b for b in port['bits'] if isinstance(b, int))
    return sorted(used - driven)


def classify(unit):
    gates = gate_cells(unit)
    groups = groups_of(unit, gates)
    sources = fanin(unit)
    result = {}
    for gate, registers in sorted(groups.items()):
        own = [register_name(unit, r, unit['cells'][r]) for r in registers
               if not holds(sources, unit['cells'][r])]
        result[gate] = {'registers': [register_name(unit, r, unit['cells'][r]) for r in registers], 'no_hold': own}
    return result


def build(unit, mode, reset):
    gates = classify(unit)
    miter = Miter(unit, unit['ports'])
    free_bits = undriven(unit)
    free = {b: bit for b, bit in zip(free_bits, miter.new(len(free_bits)))}
    if free_bits:
        bits = [free[b] for b in free_bits]
        miter.ports['free'] = {'direction': 'input', 'bits': bits}
        miter.netnames['free'] = {'hide_name': 0, 'bits': bits, 'attributes': {}}

    # in hold mode only the gates whose registers hold on their own are under test
    tested = [g for g, info in gates.items() if mode == 'all' or not info['no_hold']]
    everywhere = [g for g in gates if g not in tested]
    reference = miter.copy('reference', everywhere, free)
    gated = miter.copy('gated', list(gates), free)

    if miter.sites:
        bits = [miter.sites[key] for key in sorted(miter.sites)]
        miter.ports['undefined'] = {'direction': 'input', 'bits': bits}
        miter.netnames['undefined'] = {'hide_name': 0, 'bits': bits, 'attributes': {}}

    initial = miter.cell('$initstate', {}, {})

    # same start state in both copies, in reset
    firsts, seconds = [], []
    for cell in unit['cells'].values():
        if cell['type'] in ENABLED:
            firsts += [reference(b) for b in cell['connections']['Q']]
            seconds += [gated(b) for b in cell['connections']['Q']]
    if firsts:
        same = miter.op('$eq', firsts, seconds)
        miter.check('$assume', miter.op('$logic_or', miter.op('$logic_not', initial), same), 'same_start')
    if reset not in unit['ports']:
        sys.exit('miter: the unit has no port %s' % reset)
    reset_bits = miter.ports[reset]['bits']
    miter.check('$assume', miter.op('$logic_or', miter.op('$logic_not', initial),
                                     miter.op('$logic_not', reset_bits)), 'reset_first')

    for name, net in sorted(unit['netnames'].items()):
        if net.get('hide_name'):
            continue
        leaf = name.split('.')[-1]
        if leaf.startswith('assume_'):
            miter.check('$assume', [reference(b) for b in net['bits']], 'assume.' + name)

    # outputs and macro pins
    compared = 0
    for name, port in sorted(unit['ports'].items()):
        if port['direction'] == 'output':
            miter.check('$assert', miter.op('$eq', [reference(b) for b in port['bits']],
                                            [gated(b) for b in port['bits']]), 'output.' + name)
            compared += 1
    for name, net in sorted(unit['netnames'].items()):
        if not net.get('hide_name') and name.split('.')[-1].startswith('observe_'):
            miter.check('$assert', miter.op('$eq', [reference(b) for b in net['bits']],
                                            [gated(b) for b in net['bits']]), 'pin.' + name)
            compared += 1

    # with only the gates of holding registers under test, every register pair stays equal
    if mode == 'hold':
        for name, cell in sorted(unit['cells'].items()):
            if cell['type'] in ENABLED:
                miter.check('$assert', miter.op('$eq', [reference(b) for b in cell['connections']['Q']],
                                                [gated(b) for b in cell['connections']['Q']]),
                            'register.' + register_name(unit, name, cell))
                compared += 1

    module = {'attributes': {'top': '00000000000000000000000000000001'}, 'ports': miter.ports,
              'cells': miter.cells, 'netnames': miter.netnames}
    return {'modules': {'miter': module}}, gates, tested, compared


def units(args):
    modules = json.load(open(args.design))['modules']
    seen = {}
    for module in sorted(modules):
        if '$' not in module or module.startswith('cetu_clock_gate'):
            continue
        gates = len(gate_cells(modules[module]))
        if not gates:
            continue
        instance = module.split('$', 1)[1].split('.', 1)[1]
        label = module.split('$')[0][len('cetu_'):] + '@' + instance
        if args.only and not re.search(args.only, label):
            continue
        shape = re.sub(r'\$\d+', '$', json.dumps(modules[module], sort_keys=True).replace(instance, '@'))
        first = seen.setdefault(shape, label)
        name = re.sub(r'[^A-Za-z0-9]+', '_', label).strip('_')
        print('%s\t%s\t%d\t%s' % (label, name, gates, '-' if first == label else first))
        if first == label:
            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, 'extract.ys'), 'w') as script:
                script.write('read_json %s\nhierarchy -top %s\nflatten\nmemory_map\nopt_clean\nwrite_json %s\n' % (
                    os.path.abspath(args.design), module, os.path.abspath(os.path.join(folder, 'unit.json'))))


SBY = """[options]
mode prove
timeout %d
depth %d

[engines]
%s

[script]
read_json miter.json
prep -top miter

[files]
miter.json
"""


def miter(args):
    unit = load(args.design)
    design, gates, tested, compared = build(unit, args.mode, args.reset)
    folder = os.path.join(os.path.dirname(args.design), args.mode)
    os.makedirs(folder, exist_ok=True)
    json.dump(design, open(os.path.join(folder, 'miter.json'), 'w'))
    engine = 'abc pdr' if args.mode == 'all' else 'smtbmc yices'
    open(os.path.join(folder, 'miter.sby'), 'w').write(SBY % (args.timeout, args.depth, engine))
    with open(os.path.join(os.path.dirname(args.design), 'gates.tsv'), 'w') as table:
        for gate, info in gates.items():
            kind = 'no_hold' if info['no_hold'] else 'hold'
            table.write('%s\t%s\t%s\n' % (gate, kind, ' '.join(info['no_hold'] or info['registers'])))
    print('%s: %d gates, %d under test, %d compare points' % (args.mode, len(gates), len(tested), compared))


def outcome(folder):
    log = os.path.join(folder, 'miter', 'logfile.txt')
    if not os.path.exists(log):
        return None
    text = open(log).read()
    status = open(os.path.join(folder, 'miter', 'status')).read().split()[0] \
        if os.path.exists(os.path.join(folder, 'miter', 'status')) else 'ERROR'
    seconds = re.findall(r'Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)', text)
    failed = re.findall(r'failed assertion miter\.\\?(\S+) at \S+ step (\d+)', text)
    trace = os.path.join(folder, 'miter', 'engine_0', 'trace.vcd')
    return {'status': status, 'seconds': int(seconds[-1]) if seconds else 0,
            'failed': ['%s at step %s' % item for item in failed],
            'trace': trace if os.path.exists(trace) else None}


def summary(args):
    lines, results = [], {}
    failed = errors = 0
    rows = [line.rstrip('\n').split('\t') for line in open(os.path.join(args.run, 'units.tsv'))]
    for label, name, gates, same in rows:
        if same != '-':
            continue
        folder = os.path.join(args.run, 'units', name)
        table = [line.rstrip('\n').split('\t') for line in open(os.path.join(folder, 'gates.tsv'))]
        loose = [gate for gate, kind, registers in table if kind == 'no_hold']
        first, second = outcome(os.path.join(folder, 'all')), outcome(os.path.join(folder, 'hold'))
        seconds = sum(run['seconds'] for run in (first, second) if run)
        held = len(table) - len(loose)
        if first is None or first['status'] == 'ERROR' or (second and second['status'] == 'ERROR'):
            result = 'error: sby did not finish, see %s' % folder
            errors += 1
        elif first['status'] == 'PASS':
            result = 'proved, %d of %d gates, against free-running clocks' % (len(table), len(table))
        elif not loose or (second and second['status'] == 'FAIL'):
            run = second if loose else first
            if run['status'] == 'FAIL':
                result = 'failed: %s, trace %s' % ('; '.join(run['failed'][:2]), run['trace'])
                failed += 1
            else:
                result = 'undecided: no answer within %d s (%s)' % (run['seconds'], run['status'])
        else:
            if first['status'] == 'FAIL':
                why = 'the free-running copy differs at %s' % first['failed'][0]
            else:
                why = 'the free-running copy gave no answer within %d s' % first['seconds']
            reason = '%d gates load registers that have no hold of their own (%s), so the free-running copy is not ' \
                     'the unit before the gates, and %s' % (len(loose), ', '.join(loose[:3]) +
                                                            (', ...' if len(loose) > 3 else ''), why)
            if held and second and second['status'] == 'PASS':
                result = 'undecided: %d of %d gates proved; %s' % (held, len(table), reason)
            elif held and second:
                result = 'undecided: %d gates with a hold gave no answer within %d s (%s); %s' % (
                    held, second['seconds'], second['status'], reason)
            else:
                result = 'undecided: %s' % reason
        results[label] = (result, seconds)
    for label, name, gates, same in rows:
        if same == '-':
            result, seconds = results[label]
            lines.append('%s: %s gates, %s, %d s' % (label, gates, result, seconds))
        else:
            lines.append('%s: %s gates, the same unit as %s: %s' % (label, gates, same, results[same][0]))
    total = sum(int(row[2]) for row in rows)
    lines.append('gates: %d in %d instances, %d distinct units, %d s at %d threads' % (
        total, len(rows), len(results), args.seconds, args.threads))
    # an undecided unit passes only while the pending row of the proof names it
    undecided = sorted({label.split('@')[0] for label, name, gates, same in rows
                        if results[same if same != '-' else label][0].startswith('undecided')})
    listed = ''
    if args.pending and os.path.exists(args.pending):
        for line in open(args.pending):
            if line.startswith('equiv-gating '):
                listed = line
    missing = [name for name in undecided if not re.search(r'\b%s\b' % re.escape(name), listed)]
    if undecided and not missing:
        lines.append('equiv-gating: OPEN, undecided units %s stand in %s' % (', '.join(undecided), args.pending))
    elif missing:
        lines.append('equiv-gating: undecided units not in the pending row: %s' % ', '.join(missing))
    open(os.path.join(args.run, 'summary.txt'), 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed or errors or missing else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('units')
    command.add_argument('--design', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('--only', default='')
    command = commands.add_parser('build')
    command.add_argument('--design', required=True)
    command.add_argument('--mode', choices=['all', 'hold'], default='all')
    command.add_argument('--reset', default='rst_n')
    command.add_argument('--timeout', type=int, default=900)
    command.add_argument('--depth', type=int, default=8)
    command = commands.add_parser('summary')
    command.add_argument('--run', required=True)
    command.add_argument('--seconds', type=int, default=0)
    command.add_argument('--threads', type=int, default=0)
    command.add_argument('--pending', default='')
    args = parser.parse_args()
    if args.command == 'units':
        units(args)
    elif args.command == 'build':
        miter(args)
    else:
        sys.exit(summary(args))


if __name__ == '__main__':
    main()
