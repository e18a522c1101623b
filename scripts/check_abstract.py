#!/usr/bin/env python3
"""Holds the block's LEF abstract to the committed pin order, the pin layers and the supply straps."""
import argparse
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    edges = {}
    edge = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"#([NSEW])", line)
        if match:
            edge = match.group(1)
        elif edge is None:
            sys.exit(f"error: {line} comes before any edge in {path}")
        else:
            edges[line] = edge
    return edges


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"error: {path} holds no macro")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        sys.exit(f"error: the macro in {path} has no size")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", pin):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, [float(value) for value in rect]))
        pins[name] = (use.group(1) if use else None, shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return macro.group(1), [float(value) for value in size.groups()], pins, obstructed


def edges_of(rect, width, height):
    x1, y1, x2, y2 = rect
    found = set()
    if abs(x1) < 1e-3:
        found.add("W")
    if abs(x2 - width) < 1e-3:
        found.add("E")
    if abs(y1) < 1e-3:
        found.add("S")
    if abs(y2 - height) < 1e-3:
        found.add("N")
    return found


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
parser.add_argument("--pin-order", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--top", default="cetu")
parser.add_argument("--supply-layer", default="TopMetal1")
args = parser.parse_args()

settings = read_settings(args.settings)
layers = {"W": settings["pin_layer_side"], "E": settings["pin_layer_side"],
          "N": settings["pin_layer_top"], "S": settings["pin_layer_top"]}
order = read_pin_order(args.pin_order)
name, (width, height), pins, obstructed = read_lef(args.lef)

if name != args.top:
    fail(f"the abstract is of {name}, not {args.top}")

# signal pins on their edges and layers
for pin, edge in order.items():
    if pin not in pins:
        fail(f"{pin} is missing from the abstract")
        continue
    use, shapes = pins[pin]
    if use != "SIGNAL" or not shapes:
        fail(f"{pin} is no signal pin with a shape")
        continue
    for layer, rect in shapes:
        if layer != layers[edge] or edges_of(rect, width, height) != {edge}:
            fail(f"{pin} has a shape on {layer} at {rect}, not on {layers[edge]} at the {edge} edge")
            break
extra = sorted(set(pins) - set(order) - {"VDD", "VSS"})
if extra:
    fail(f"pins that the pin order lacks: {' '.join(extra)}")

# supply pins on the top straps
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if supply not in pins:
        fail(f"no {supply} pin")
        continue
    found_use, shapes = pins[supply]
    strap_layers = {layer for layer, _ in shapes}
    if found_use != use:
        fail(f"{supply} is USE {found_use}, not {use}")
    if strap_layers != {args.supply_layer}:
        fail(f"{supply} has shapes on {' '.join(sorted(strap_layers)) or 'no layer'}, not on {args.supply_layer} alone")
    tall = [rect for _, rect in shapes if rect[3] - rect[1] > height / 2]
    if not tall:
        fail(f"{supply} has no strap across the block")

# obstructions on every layer that the block routes or straps
needed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", args.supply_layer}
if needed - obstructed:
    fail(f"no obstruction on {' '.join(sorted(needed - obstructed))}")

if failures:
    sys.exit(f"{len(failures)} faults in the abstract {args.lef}")
print(f"abstract {args.lef}: {width} x {height} um, {len(order)} signal pins on their edges and layers, "
      f"VDD and VSS on {args.supply_layer}, obstructions on {' '.join(sorted(obstructed))}")
