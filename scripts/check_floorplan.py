#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan, spare cell and scan targets."""
import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"error: the DEF has no {name} section")
    return match.group(1)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+(?:\(\w+\))?)\s+(\{[^{}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def number(settings, name):
    if name not in settings:
        sys.exit(f"error: the flow's settings have no {name}")
    return float(settings[name])


def cell_counts(settings, name):
    if name not in settings:
        sys.exit(f"error: the flow's settings have no {name}")
    words = settings[name].split()
    if len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        sys.exit(f"error: {name} is not a list of cells and counts: {settings[name]}")
    return [(master, int(count)) for master, count in zip(words[::2], words[1::2])]


def read_lef_pins(path):
    pins = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        pins[name] = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\S+)", body))
    return pins


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for body in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }

    pins = {}
    for body in section(text, "PINS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", body, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in rest or "+ USE POWER" in rest or "+ USE GROUND" in rest,
        }

    nets = defaultdict(list)
    for body in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", body, re.S)
        if not match:
            continue
        name, rest = match.groups()
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
            nets[name].append((owner, pin))

    blockages = []
    for spec in re.findall(r"- PLACEMENT\s+(.*?)RECT", text):
        kind = re.search(r"\+ (PARTIAL|SOFT)\s*([\d.]*)", spec)
        blockages.append(kind.groups() if kind else ("HARD", ""))
    special = section(text, "SPECIALNETS")
    return units, die, components, pins, nets, blockages, special


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.pin_order, args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"error: {path} is missing")

    settings = read_settings(args.settings)
    units, die, components, pins, nets, blockages, special = parse_def(args.def_file)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    sizes = read_lef_sizes([f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef", f"{kit}/sg13g2_sram/lef/{MACRO}.lef"])
    cell_pins = read_lef_pins(f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef")

    # outline
    margin_x = number(settings, "core_margin_x")
    margin_y = number(settings, "core_margin_y")
    core_width = die[2] - die[0] - 2 * margin_x
    core_height = die[3] - die[1] - 2 * margin_y
    fixed_width = number(settings, "core_width")
    fixed_height = number(settings, "core_height")
    if abs(core_width - fixed_width) > 0.005 or abs(core_height - fixed_height) > 0.005:
        fail(f"core {core_width:.2f} x {core_height:.2f} um, fixed outline {fixed_width:.2f} x {fixed_height:.2f} um")
    else:
        passed(f"fixed outline, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    aspect = core_width / core_height
    if abs(aspect - 2.0) > 0.1:
        fail(f"aspect ratio {aspect:.3f}, about 2:1 required")
    else:
        passed(f"aspect ratio {aspect:.3f}")

    # starting utilization from the synthesized netlist
    netlist = open(args.netlist).read()
    area = 0.0
    counted = 0
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", netlist, re.M):
        if master not in sizes:
            sys.exit(f"error: no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
        counted += 1
    if counted == 0:
        sys.exit(f"error: no cell found in {args.netlist}")
    utilization = 100.0 * area / (core_width * core_height)
    target = 100.0 * number(settings, "starting_utilization")
    if abs(utilization - target) > 1.0:
        fail(f"starting utilization {utilization:.2f}%, target {target:.0f}% within 1 point")
    else:
        passed(f"starting utilization {utilization:.2f}% of {counted} synthesized instances")

    # macros: pins face the channel of their tile
    macros = {name: comp for name, comp in components.items() if comp["master"] == MACRO}
    if len(macros) != 8:
        fail(f"{len(macros)} srams in the DEF, 8 expected")
    tiles = defaultdict(dict)
    for name, comp in macros.items():
        match = re.search(r"g_link\\?\[(\d)\\?\]\.u_queue\.u_(edge|bnd)_ram", name)
        if not match:
            fail(f"sram {name} has no link tile name")
            continue
        tiles[int(match.group(1))][match.group(2)] = comp
        if comp["halo"] is None or min(comp["halo"]) <= 0:
            fail(f"sram {name} has no halo")
    macro_height = sizes[MACRO][1]
    channel = number(settings, "macro_channel")
    for link in range(4):
        pair = list(tiles[link].values())
        if len(pair) != 2:
            fail(f"link {link} tile holds {len(pair)} srams")
            continue
        upper, lower = sorted(pair, key=lambda comp: -comp["y"])
        gap = upper["y"] - (lower["y"] + macro_height)
        # pins lie on the bottom edge in R0: the upper sram must be R0 (or MY) and the lower one mirrored
        if upper["orient"] not in ("N", "FN") or lower["orient"] not in ("FS", "S"):
            fail(f"link {link} orientations {upper['orient']} over {lower['orient']}: pins do not face the channel")
        elif abs(upper["x"] - lower["x"]) > 0.5 or abs(gap - channel) > 5.0:
            fail(f"link {link} channel {gap:.2f} um, offset {upper['x'] - lower['x']:.2f} um")
        else:
            passed(f"link {link} srams {upper['orient']} over {lower['orient']}, channel {gap:.2f} um")

    # keep-outs: partial while the cells are spread, soft once they are legalized
    keep_outs = [entry for entry in blockages if entry[0] in ("PARTIAL", "SOFT")]
    if len(keep_outs) < 8:
        fail(f"{len(keep_outs)} partial or soft placement blockages, 8 expected (channels, corridor, strip)")
    else:
        passed(f"{len(keep_outs)} placement keep-outs and halos on every sram")

    # pins by edge and in the committed order
    order = defaultdict(list)
    edge = None
    for line in open(args.pin_order):
        line = line.strip()
        if not line:
            continue
        if re.fullmatch(r"#[NSEW]", line):
            edge = line[1]
            continue
        if edge is None:
            sys.exit(f"error: {line} in the pin order has no edge")
        order[edge].append(line)
    signal_pins = {name: pin for name, pin in pins.items() if not pin["special"] and pin["net"] not in ("VDD", "VSS")}
    listed = [name for names in order.values() for name in names]
    if set(listed) != set(signal_pins):
        fail(f"pin order and DEF differ: {sorted(set(listed) ^ set(signal_pins))[:5]}")
    tops = sorted((comp["y"] + macro_height for comp in macros.values() if comp["y"] < (die[1] + die[3]) / 2))
    bottoms = sorted((comp["y"] for comp in macros.values() if comp["y"] > (die[1] + die[3]) / 2))
    band = (tops[-1] if tops else die[1], bottoms[0] if bottoms else die[3])
    field_east = max((comp["x"] + sizes[MACRO][0] for comp in macros.values()), default=die[0])
    tolerance = 1.0
    for edge, names in order.items():
        placed = [(name, signal_pins.get(name)) for name in names]
        missing = [name for name, pin in placed if pin is None or pin["x"] is None]
        if missing:
            fail(f"unplaced pins on {edge}: {missing[:5]}")
            continue
        if edge == "W":
            wrong = [name for name, pin in placed if abs(pin["x"] - die[0]) > tolerance or not band[0] <= pin["y"] <= band[1]]
            keys = [-pin["y"] for _, pin in placed]
        elif edge == "E":
            wrong = [name for name, pin in placed if abs(pin["x"] - die[2]) > tolerance]
            keys = [-pin["y"] for _, pin in placed]
        elif edge == "N":
            wrong = [name for name, pin in placed if abs(pin["y"] - die[3]) > tolerance or pin["x"] < field_east]
            keys = [pin["x"] for _, pin in placed]
        else:
            wrong = [name for name, pin in placed if abs(pin["y"] - die[1]) > tolerance or pin["x"] < field_east]
            keys = [pin["x"] for _, pin in placed]
        if wrong:
            fail(f"pins off their place on edge {edge}: {wrong[:5]}")
        elif keys != sorted(keys) or len(set(keys)) != len(keys):
            fail(f"pins on edge {edge} are out of the committed order")
        else:
            passed(f"{len(names)} pins on edge {edge} in the committed order")

    # routing layers
    if settings.get("signal_layers") != "Metal1-Metal5":
        fail(f"signal layers {settings.get('signal_layers')}, Metal1-Metal5 expected")
    high = [name for name, pin in signal_pins.items() if pin["layer"] not in SIGNAL_LAYERS]
    if high:
        fail(f"signal pins above Metal5: {high[:5]}")
    elif "TopMetal2" in special:
        fail("the power grid uses TopMetal2")
    else:
        passed("signal pins on Metal1 to Metal5, power grid below TopMetal2")

    # spare cells: each site's pool counted by cell against the settings, tied off, open at the outputs, fixed, in
    # one place and beside the logic it serves, so that a later change reaches it on short wires. legalization and
    # repair move that logic after the stage has set the pool, so the check asks for a cell of the logic within
    # the radius of the pool's middle, and each spare within the radius of that middle
    sites = settings.get("spare_sites", "").split()
    if not sites:
        sys.exit("error: the flow's settings have no spare_sites")
    reserve = cell_counts(settings, "spare_reserve")
    radius = number(settings, "spare_radius")
    reach = number(settings, "spare_reach")
    read_limit = int(number(settings, "spare_read_pools"))
    read_sites = sorted({re.match(r"spare_(read\d+)_", name).group(1) for name in components
                         if re.match(r"spare_read\d+_", name)})
    if not read_sites:
        fail("no read pool")
    elif len(read_sites) > read_limit:
        fail(f"{len(read_sites)} read pools, at most {read_limit} planned")

    logic = {}
    for site in sites:
        prefix = settings.get(f"spare_logic({site})", "").replace("\\", "")
        if not prefix:
            sys.exit(f"error: the flow's settings name no logic for the spare site {site}")
        logic[site] = [(comp["x"], comp["y"]) for name, comp in components.items()
                       if name.replace("\\", "").startswith(prefix) and comp["x"] is not None]
        if not logic[site]:
            sys.exit(f"error: no placed cell of {prefix} for the spare site {site}")

    spare_net = defaultdict(dict)
    for net, members in nets.items():
        for owner, pin in members:
            if owner.startswith("spare_"):
                spare_net[owner][pin] = net
    pools = defaultdict(lambda: defaultdict(list))
    for name, comp in components.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_([a-z]+\d?)_(\w+)_(\d+)", name)
        if not match or match.group(1) not in sites + read_sites:
            fail(f"spare {name} names no site")
            continue
        if comp["master"] != "sg13g2_" + match.group(2):
            fail(f"spare {name} is a {comp['master']}")
        pools[match.group(1)][comp["master"]].append(name)
    middles = {}
    for site in sites + read_sites:
        kind = re.match(r"[a-z]+", site).group(0)
        expected = defaultdict(int)
        for master, count in cell_counts(settings, f"spare_cells({kind})") + reserve:
            expected[master] += count
        pool = pools.get(site, {})
        wrong = [f"{len(pool.get(master, []))} of {count} {master}" for master, count in expected.items()
                 if len(pool.get(master, [])) != count]
        wrong += [f"{len(names)} {master} not in the settings" for master, names in pool.items()
                  if master not in expected and master not in TIE_PINS]
        if wrong:
            fail(f"spares at {site}: {', '.join(wrong)}")
        placed = [components[name] for names in pool.values() for name in names if components[name]["x"] is not None]
        if not placed:
            fail(f"spares at {site}: none placed")
            continue
        x = sum(comp["x"] for comp in placed) / len(placed)
        y = sum(comp["y"] for comp in placed) / len(placed)
        middles[site] = (x, y)
        nearest = min(math.hypot(cell_x - x, cell_y - y) for cell_x, cell_y in logic[site]) if site in logic else 0.0
        if nearest > radius:
            fail(f"spares at {site}: the nearest cell of the logic they serve lies {nearest:.1f} um from them, {radius:.0f} allowed")
        problems = len(failures)
        for master, names in pool.items():
            width, height = sizes[master]
            for name in names:
                comp = components[name]
                if comp["status"] != "FIXED":
                    fail(f"spare {name} is {comp['status'] or 'unplaced'}, not fixed")
                    continue
                distance = math.hypot(comp["x"] - x, comp["y"] - y)
                if distance > radius:
                    fail(f"spare {name} lies {distance:.1f} um from the middle of its pool at {site}, {radius:.0f} allowed")
                for pin, direction in cell_pins[master].items():
                    net = spare_net[name].get(pin)
                    if master in TIE_PINS:
                        if pin != TIE_PINS[master]:
                            continue
                        strangers = [owner for owner, _ in nets.get(net, []) if not owner.startswith(f"spare_{site}_")]
                        if net is None or strangers:
                            fail(f"tie cell {name} drives {strangers[:3] if net else 'nothing'}")
                    elif direction == "INPUT":
                        drivers = [owner for owner, other in nets.get(net, []) if owner.startswith(f"spare_{site}_")
                                   and TIE_PINS.get(components.get(owner, {}).get("master")) == other]
                        if not drivers:
                            fail(f"spare {name} input {pin} is not tied at its site")
                    elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                        fail(f"spare {name} output {pin} drives net {net}")
        if len(failures) == problems and not wrong:
            ties = sum(len(names) for master, names in pool.items() if master in TIE_PINS)
            cells = sum(len(names) for names in pool.values()) - ties
            passed(f"spares at {site}: {cells} cells and {ties} tie cells, fixed within {radius:.0f} um of "
                   f"{x:.1f} {y:.1f} um, inputs tied, outputs open")

    # every read-data register and status flag within reach of a read pool, Manhattan from the pool's middle
    prefixes = settings.get("spare_reach_registers", "").split()
    if not prefixes:
        sys.exit("error: the flow's settings have no spare_reach_registers")
    for prefix in prefixes:
        registers = [(name, comp) for name, comp in components.items() if name.replace("\\", "").startswith(prefix)
                     and comp["x"] is not None and "df" in comp["master"]]
        if not registers:
            fail(f"no register of {prefix} to hold in reach of a read pool")
            continue
        far = []
        worst = 0.0
        for name, comp in registers:
            distance = min((abs(comp["x"] - x) + abs(comp["y"] - y) for site, (x, y) in middles.items()
                            if site in read_sites), default=math.inf)
            worst = max(worst, distance)
            if distance > reach:
                far.append(f"{name} {distance:.0f} um")
        if far:
            fail(f"{len(far)} registers of {prefix} out of reach of every read pool ({reach:.0f} um): {', '.join(far[:3])}")
        else:
            passed(f"{len(registers)} registers of {prefix} within {worst:.0f} um of a read pool, {reach:.0f} allowed")

    # scan chains, traced from each scan output back to its input
    driver = {}
    loads = defaultdict(list)
    for net, members in nets.items():
        for owner, pin in members:
            if owner == "PIN":
                if signal_pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (owner, pin)
    pin_net = {}
    for net, members in nets.items():
        for owner, pin in members:
            pin_net[(owner, pin)] = net

    def source(net, through):
        seen = 0
        while net in driver and seen < 64:
            owner, pin = driver[net]
            if owner == "PIN":
                return owner, pin
            master = components[owner]["master"]
            if not any(master.startswith(prefix) for prefix in through):
                return owner, pin
            net = pin_net.get((owner, "A")) or pin_net.get((owner, "CLK"))
            seen += 1
        return None, None

    buffers = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
    clock_cells = buffers + ("sg13g2_slgcp", "sg13g2_lgcp")
    chains = []
    for index in range(64):
        port = f"scan_out[{index}]"
        if port not in signal_pins:
            break
        owner, pin = source(signal_pins[port]["net"], buffers)
        flops = []
        while owner is not None and owner != "PIN":
            if not components[owner]["master"].startswith("sg13g2_sdf"):
                fail(f"chain {index} passes {owner} ({components[owner]['master']})")
                break
            flops.append(owner)
            owner, pin = source(pin_net.get((owner, "SCD")), buffers)
            if len(flops) > 100000:
                break
        if owner == "PIN" and pin != f"scan_in[{index}]":
            fail(f"chain {index} starts at {pin}")
        roots = set()
        for flop in flops:
            root, _ = source(pin_net.get((flop, "CLK")), clock_cells)
            roots.add(root == "PIN" and driver.get(pin_net.get((flop, "CLK")))[1] or root)
        chains.append((index, flops, roots))
    if len(chains) != 9:
        fail(f"{len(chains)} scan chains, 9 expected")
    clocks = defaultdict(int)
    for index, flops, roots in chains:
        clock_roots = set()
        for flop in flops:
            net = pin_net.get((flop, "CLK"))
            for _ in range(64):
                owner, pin = driver.get(net, (None, None))
                if owner in (None, "PIN"):
                    break
                net = pin_net.get((owner, "A")) or pin_net.get((owner, "CLK"))
            clock_roots.add(pin if owner == "PIN" else None)
        if not flops:
            fail(f"chain {index} holds no flop")
        elif len(clock_roots) != 1 or None in clock_roots:
            fail(f"chain {index} mixes or loses clocks: {sorted(map(str, clock_roots))}")
        elif "meta_q" in flops[0]:
            fail(f"chain {index} ends on the synchronizer first stage {flops[0]}")
        else:
            clock = next(iter(clock_roots))
            clocks[clock] += 1
            passed(f"chain {index}: {len(flops)} flops on {clock}")
    expected = {"clk_base": number(settings, "scan_base_chains"), "pclk": number(settings, "scan_apb_chains")}
    for clock, count in expected.items():
        if clocks[clock] != count:
            fail(f"{clocks[clock]} chains on {clock}, {count:.0f} expected")

    print(f"{len(failures)} violation(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
