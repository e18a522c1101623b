#!/usr/bin/env python3
import sys

mode, source, target = sys.argv[1:4]
if mode not in ('half_hold', 'scan_en_low'):
    sys.exit(f'unknown mode {mode}')

# codes of scan_en and of every scan register's Q under the bench's dut
stack, pins, header = [], {}, []
scan_en = None
with open(source) as handle:
    for line in handle:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            stack.append(words[2])
        elif words[0] == '$upscope':
            stack.pop()
        elif words[0] == '$var' and len(stack) >= 2 and stack[1] == 'dut':
            if len(stack) == 2 and words[4] == 'scan_en':
                scan_en = words[3]
            elif len(stack) == 3:
                pins.setdefault(stack[2], {})[words[4]] = words[3]
        elif words[0] == '$enddefinitions':
            break
    registers = sorted(name for name, found in pins.items() if 'SCE' in found and 'Q' in found)
    if scan_en is None or not registers:
        sys.exit(f'{source}: no scan_en or no scan register under the dut')

    # half the scan registers keep their first value, or scan_en reads 0 throughout
    held = {pins[name]['Q'] for name in registers[::2]}
    seen = set()
    with open(target, 'w') as out:
        out.writelines(header)
        for line in handle:
            if line[0] in '01xz' and len(line) > 1:
                code = line[1:].strip()
                if mode == 'scan_en_low' and code == scan_en:
                    line = '0' + line[1:]
                elif mode == 'half_hold' and code in held:
                    if code in seen:
                        continue
                    seen.add(code)
            out.write(line)
print(f'{mode}: {len(held) if mode == "half_hold" else 1} codes changed')
