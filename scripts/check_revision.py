#!/usr/bin/env python3
"""Holds each metal revision pair of the routed layout to the plan's rules."""
import argparse
import math
import re
import sys

TIE_PINS = {"u_tie_low": "L_LO", "u_tie_high": "L_HI"}
ALLOWED_LAYERS = {"Metal1", "Metal2"}
ALLOWED_VIA = re.compile(r"Via1(_|$)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"error: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        head, _, routing = body.partition("+ ROUTED")
        pins = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if owner != "PIN"]
        layers = set()
        vias = set()
        for segment in re.split(r"\bNEW\b", routing) if routing else []:
            words = segment.split()
            if not words:
                continue
            layers.add(words[0])
            for word in words[1:]:
                if word in ("+", "USE"):
                    break
                if re.match(r"[A-Za-z]", word) and word not in ("RECT", "MASK", "VIRTUAL"):
                    vias.add(word)
        nets[match.group(1)] = {"pins": pins, "layers": layers, "vias": vias, "routed": bool(routing)}
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    prefixes = settings.get("revision_cells", "").split()
    if not prefixes:
        sys.exit("error: the flow's settings name no revision_cells")
    limit = float(settings["revision_distance"])
    components, nets = read_def(args.def_file)

    owner_nets = {}
    for name, net in nets.items():
        for owner, pin in net["pins"]:
            owner_nets[(owner, pin)] = name

    for prefix in prefixes:
        cells = {role: f"{prefix}.{role}" for role in TIE_PINS}
        missing = [name for name in cells.values() if name not in components]
        if missing:
            fail(f"{prefix}: no cell {', '.join(missing)}")
            continue
        for name in cells.values():
            if components[name]["status"] != "FIXED":
                fail(f"{name} is {components[name]['status'] or 'unplaced'}, not fixed")
        driven = [(role, owner_nets.get((cells[role], pin))) for role, pin in TIE_PINS.items()]
        driven = [(role, net) for role, net in driven if net is not None and len(nets[net]["pins"]) > 1]
        if len(driven) != 1:
            fail(f"{prefix}: {len(driven)} of its two tie outputs drive a net, one expected")
            continue
        role, net_name = driven[0]
        net = nets[net_name]
        loads = [(owner, pin) for owner, pin in net["pins"] if owner not in cells.values()]
        if not loads:
            fail(f"{prefix}: net {net_name} has no load, so the bit was folded away")
            continue
        strangers = [owner for owner, _ in loads if not owner.startswith("u_regs.")]
        if strangers:
            fail(f"{prefix}: net {net_name} reaches {', '.join(strangers[:3])} outside the register unit")
        if not net["routed"]:
            fail(f"{prefix}: net {net_name} is not routed")
        wrong = sorted(layer for layer in net["layers"] if layer not in ALLOWED_LAYERS)
        wrong += sorted(via for via in net["vias"] if not ALLOWED_VIA.match(via))
        if wrong:
            fail(f"{prefix}: net {net_name} uses {', '.join(wrong)}, only Metal1, Via1 and Metal2 allowed")
        pair = components[cells[role]]
        nearest = min(abs(components[owner]["x"] - pair["x"]) + abs(components[owner]["y"] - pair["y"])
                      for owner, _ in loads if components.get(owner, {}).get("x") is not None)
        if nearest > limit:
            fail(f"{prefix}: the nearest load lies {nearest:.1f} um from the pair, {limit:.0f} allowed")
        if not any(message.startswith(prefix) or message.startswith(f"{prefix}.") for message in failures):
            print(f"ok   {prefix}: {role} drives {net_name} to {len(loads)} loads in the register unit, "
                  f"{nearest:.1f} um away, on {', '.join(sorted(net['layers']))} and {', '.join(sorted(net['vias'])) or 'no via'}")

    if failures:
        print(f"{len(failures)} violation(s)")
        sys.exit(1)


if __name__ == "__main__":
    main()
