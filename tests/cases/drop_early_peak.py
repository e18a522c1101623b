#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]
opened_cycle = 3

# codes of the clock and of every clock gate output under the bench's dut
stack, gate_codes, clock_code = [], set(), None
with open(source) as handle, open(target, 'w') as out:
    for line in handle:
        out.write(line)
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            stack.append(words[2])
        elif words[0] == '$upscope':
            stack.pop()
        elif words[0] == '$var' and len(stack) >= 2 and stack[1] == 'dut':
            if len(stack) == 2 and words[4] == 'clk_base':
                clock_code = words[3]
            elif words[4] == 'gated_clk':
                gate_codes.add(words[3])
        elif words[0] == '$enddefinitions':
            break
    if clock_code is None or not gate_codes:
        sys.exit(f'{source}: no clk_base or gated_clk under the dut')

    # every gate opens in the cycle that the fourth rising edge starts
    edges = 0
    for line in handle:
        out.write(line)
        if line.strip() == '1' + clock_code:
            edges += 1
            if edges == opened_cycle + 1:
                out.writelines(f'1{code}\n' for code in sorted(gate_codes))
    if edges <= opened_cycle:
        sys.exit(f'{source}: {edges} rising edges')
