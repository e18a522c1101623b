#!/usr/bin/env python3
"""Find the nets of the base netlist that carry the signals a metal-only patch taps.

Each signal is a Boolean function of named registers. Every net of the base netlist is
simulated on patterns that cover all values of the bus registers and random values of the
rest, and a net is taken only where it equals the function on every pattern. The patch
itself is proved afterwards by the equivalence check against the resynthesized RTL.
"""

import argparse
import random
import re
import sys

OUTPUT_PINS = ("Q", "Q_N", "Y", "X", "L_HI", "L_LO")

# the bus registers, every combination of which is simulated
EXHAUSTIVE = [f"u_bridge.bus_addr[{bit}]$_DFFE_PP_" for bit in range(10)] + [
    "u_bridge.bus_write$_DFFE_PP_",
    "u_bridge.bus_wdata[6]$_DFFE_PP_",
    "u_regs.u_sync_bridge_up.sync_q$_DFF_PN0_",
    "u_regs.u_sync_request.sync_q$_DFF_PN0_",
    "u_regs.base_ready$_DFFE_PN0P_",
    "u_regs.bus_ack$_DFFE_PN0P_",
]
WIDTH = 1 << len(EXHAUSTIVE)
ONES = (1 << WIDTH) - 1


def parse_liberty(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[match.end():index]
        pins = {}
        parts = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)
        for position in range(1, len(parts), 2):
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", parts[position + 1])
            if function:
                pins[parts[position]] = function.group(1)
        functions[match.group(1)] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", "~ ").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)


def parse_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    drivers = {}
    loads = {}
    for match in instance.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {port: net.strip().lstrip("\\") for port, net in pin.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for port, net in pins.items():
            if port in OUTPUT_PINS:
                drivers[net] = (name, port)
            else:
                loads.setdefault(net, []).append((name, port))
    return cells, drivers, loads


class Simulator:
    def __init__(self, cells, drivers, functions, seed):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.random = random.Random(seed)
        self.values = {"1'b0": 0, "1'b1": ONES}
        self.compiled = {}

    def register(self, name):
        cell, pins = self.cells[name]
        return self.value(pins["Q"])

    def fix(self, name, value):
        cell, pins = self.cells[name]
        self.values[pins["Q"]] = value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            name, port = driver
            cell, pins = self.cells[name]
            sequential = "df" in cell or "dll" in cell or "lgcp" in cell or cell.startswith("RM_")
            if sequential:
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, port)
            if key not in self.compiled:
                if port not in self.functions.get(cell, {}):
                    raise SystemExit(f"no function for {cell} pin {port}")
                self.compiled[key] = compile(python_expression(self.functions[cell][port]), key[0], "eval")
            environment = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[key], {}, environment) & ONES
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = parse_liberty(args.liberty)
    cells, drivers, loads = parse_netlist(args.netlist)
    simulator = Simulator(cells, drivers, functions, args.seed)

    for bit, name in enumerate(EXHAUSTIVE):
        if name not in cells:
            raise SystemExit(f"no register {name} in the base netlist")
        pattern = 0
        run = ((1 << (1 << bit)) - 1) << (1 << bit)
        for start in range(0, WIDTH, 1 << (bit + 1)):
            pattern |= run << start
        simulator.fix(name, pattern & ONES)

    def register(name):
        if name not in cells:
            raise SystemExit(f"no register {name} in the base netlist")
        return simulator.register(name)

    def inverse(value):
        return value ^ ONES

    address = [register(f"u_bridge.bus_addr[{bit}]$_DFFE_PP_") for bit in range(10)]
    write = register("u_bridge.bus_write$_DFFE_PP_")
    write_data_6 = register("u_bridge.bus_wdata[6]$_DFFE_PP_")
    access = (register("u_regs.u_sync_bridge_up.sync_q$_DFF_PN0_") & register("u_regs.u_sync_request.sync_q$_DFF_PN0_")
              & register("u_regs.base_ready$_DFFE_PN0P_") & inverse(register("u_regs.bus_ack$_DFFE_PN0P_")))
    link_space = (inverse(address[9]) & inverse(address[8]) & inverse(address[7]) & address[6]
                  & inverse(address[5]))
    global_space = (inverse(address[9]) & inverse(address[8]) & inverse(address[7]) & inverse(address[6])
                    & inverse(address[5]) & inverse(address[4]))
    offset_zero = inverse(address[2]) & inverse(address[1]) & inverse(address[0])
    link_index = [inverse(address[4]) & inverse(address[3]), inverse(address[4]) & address[3],
                  address[4] & inverse(address[3]), address[4] & address[3]]

    # signal, function
    wanted = [
        ("access_n", inverse(access)),
        ("offset_zero_n", inverse(offset_zero)),
        ("write_data_6_n", inverse(write_data_6)),
        ("link_read", link_space & inverse(write)),
        ("global_read", global_space & inverse(write)),
        ("word_zero", inverse(address[3]) & offset_zero),
        ("address_3", address[3]),
        ("address_4", address[4]),
        ("link_write_0_n", inverse(access & write & link_space & link_index[0])),
    ]
    for link in (1, 2, 3):
        wanted.append((f"link_write_{link}", access & write & link_space & link_index[link]))
    for link in range(4):
        state_0 = register(f"g_link[{link}].u_framer.state[0]$_DFF_PN0_")
        state_1 = register(f"g_link[{link}].u_framer.state[1]$_DFF_PN0_")
        wanted.append((f"disabled_{link}", inverse(state_0) & inverse(state_1)))
        wanted.append((f"flit_valid_{link}", register(f"g_link[{link}].u_deframer.flit_valid$_DFF_PN0_")))

    by_value = {}
    for net in drivers:
        by_value.setdefault(simulator.value(net), []).append(net)

    # the copies by their loads, then by name, so the choice repeats
    chosen = {}
    lines = []
    for signal, function in wanted:
        candidates = sorted(by_value.get(function, []), key=lambda net: (len(loads.get(net, [])), net))
        candidates = [net for net in candidates if not cells[drivers[net][0]][0].startswith(("sg13g2_tie",))]
        if not candidates:
            print(f"FAIL no net carries {signal}", file=sys.stderr)
            sys.exit(1)
        # a copy at the fanout limit of 8 takes no further load
        candidates = [net for net in candidates if len(loads.get(net, [])) < 8]
        if not candidates:
            print(f"FAIL every net that carries {signal} has 8 loads", file=sys.stderr)
            sys.exit(1)
        chosen[signal] = candidates
        lines.append(f"{signal:16s} " + " ".join(f"{net} ({len(loads.get(net, []))})" for net in candidates))

    # every copy, so that the patch can join the one nearest each new pin
    with open(args.out, "w") as out:
        out.write("# generated by scripts/patch_nets.py from the base netlist\n")
        for signal, nets in chosen.items():
            out.write(f"set patch_net({signal}) {{{' '.join('{' + net + '}' for net in nets)}}}\n")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
