#!/usr/bin/env python3
"""Compares the block's timing without and with metal fill, and judges the filled copy by the kit's density deck."""
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("run", type=Path, help="the folder of a fill-timing run")
parser.add_argument("--layers", nargs="+", required=True, help="the filled layers")
parser.add_argument("--top", required=True, help="the layout's top cell")
parser.add_argument("--nets", type=int, default=10, help="nets to list for each corner")
parser.add_argument("--def", dest="layout", type=Path, required=True, help="the routed block's DEF")
parser.add_argument("--lefs", nargs="+", type=Path, required=True, help="the LEFs, macro abstracts among them")
parser.add_argument("--kit-rules", type=Path, required=True, help="the kit's rule values (JSON), for MFil.c")
args = parser.parse_args()

COPIES = ("unfilled", "filled")
CORNERS = {"slow": "slow 1.08 V 125 C", "fast": "fast 1.32 V -40 C"}
CHECKS = (("slow", "max", "setup"), ("slow", "min", "hold"), ("fast", "min", "hold"), ("fast", "max", "setup"))
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"

problems = []


def problem(text):
    problems.append(text)


def read_text(path):
    try:
        return path.read_text(encoding="utf-8", errors="replace")
    except OSError:
        problem(f"missing {path}")
        return None


def read_slack(path):
    text = read_text(path)
    if text is None:
        return None
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = re.fullmatch(rf"(worst slack|tns) (max|min) {NUMBER}", line.strip())
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
        elif line.strip():
            problem(f"{path}:{number}: cannot read '{line.strip()}'")
    for kind in ("worst slack", "tns"):
        for side in ("max", "min"):
            if (kind, side) not in found:
                problem(f"{path}: no {kind} {side}")
    return found


def read_stages(path):
    text = read_text(path)
    if text is None:
        return None
    stages = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            stages[fields[1]] = (fields[0], *map(float, fields[2:]))
        except ValueError:
            problem(f"{path}:{number}: cannot read '{line.strip()}'")
            return None
    if not stages:
        problem(f"{path}: no nets")
    return stages


def read_spef(path):
    text = read_text(path)
    if text is None:
        return None
    if not re.search(r"^\*C_UNIT 1 PF$", text, re.MULTILINE):
        problem(f"{path}: not the nominal extraction (its capacitance unit is not 1 PF)")
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.MULTILINE))
    caps = {}
    for key, value in re.findall(rf"^\*D_NET (\S+) {NUMBER}", text, re.MULTILINE):
        caps[names.get(key, key).replace("\\", "")] = float(value) * 1000.0
    if not caps:
        problem(f"{path}: no nets")
    return caps


def read_table(path, layer):
    text = read_text(path)
    if text is None:
        return None
    rows = [line.split("\t") for line in text.splitlines()]
    if len(rows) != 2 or rows[0] != ["layer", "outline_um2", "before_um2", "after_um2", "squares"] or \
            len(rows[1]) != 5 or rows[1][0] != layer:
        problem(f"{path}: cannot read the fill table of {layer}")
        return None
    try:
        outline, before, after = map(float, rows[1][1:4])
        return {"before": 100.0 * before / outline, "after": 100.0 * after / outline, "squares": int(rows[1][4])}
    except (ValueError, ZeroDivisionError):
        problem(f"{path}: cannot read the fill table of {layer}")
        return None


def read_deck_log(path):
    text = read_text(path)
    if text is None:
        return None
    found = {}
    for name, density, low, high in re.findall(
            rf"(\w+)\s+Density % =\s*{NUMBER}%\s+\[Min = {NUMBER}%,\s+Max = {NUMBER}%\]", text):
        found[name] = tuple(map(float, (density, low, high)))
    for layer in args.layers:
        if layer not in found:
            problem(f"{path}: no density of {layer}, so the deck did not finish")
    return found


def read_markers(path, expected=()):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        problem(f"{path} can't be read: {error}")
        return None
    if root.findtext("top-cell") != args.top:
        problem(f"{path} is a run on {root.findtext('top-cell')!r}, not {args.top!r}")
    rules = {category.findtext("name") for category in root.iter("category")}
    for rule in expected:
        if rule not in rules:
            problem(f"{path} holds no rule {rule}, so the deck did not run it")
    markers = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
    return markers


def read_abstracts(paths):
    abstracts = {}
    for path in paths:
        text = read_text(path)
        if text is None:
            continue
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
            if not re.search(r"^\s*CLASS BLOCK\b", body, re.MULTILINE):
                continue
            size = re.search(rf"^\s*SIZE {NUMBER} BY {NUMBER} ;", body, re.MULTILINE)
            if not size:
                problem(f"{path}: {name} has no SIZE")
                continue
            layers = set(re.findall(r"^\s*LAYER (\S+)", body, re.MULTILINE))
            abstracts[name] = (float(size.group(1)), float(size.group(2)), layers)
    if not abstracts:
        problem(f"no block macro in {' '.join(map(str, paths))}")
    return abstracts


def read_placements(path, abstracts):
    text = read_text(path)
    if text is None:
        return None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not components:
        problem(f"{path}: no units or no components")
        return None
    scale = 1000.0 / int(units.group(1))
    outlines = []
    for statement in components.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[2] not in abstracts:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            problem(f"{path}: {fields[1]} is not placed")
            continue
        width, height, _ = abstracts[fields[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = (round(int(value) * scale) for value in place.group(1, 2))
        outlines.append((fields[2], left, bottom, left + round(width * 1000.0), bottom + round(height * 1000.0)))
    if not outlines:
        problem(f"{path}: no macro of {', '.join(sorted(abstracts))} is placed")
    return outlines


def read_kit_space(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return float(json.load(handle)["drc_rules"]["MFil_c"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        problem(f"{path}: no MFil_c ({error})")
        return None


# squares of a layer in all, and those over a macro's outline or within the space of it, in nanometres
def count_over_macros(path, layer, outlines, space):
    text = read_text(path)
    if text is None or outlines is None or space is None:
        return None
    reach = round(space * 1000.0)
    grown = [(name, left - reach, bottom - reach, right + reach, top + reach)
             for name, left, bottom, right, top in outlines]
    total = 0
    over = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5 or fields[0] != layer:
                raise ValueError
            left, bottom, right, top = map(int, fields[1:])
        except ValueError:
            problem(f"{path}:{number}: cannot read '{line.strip()}'")
            return None
        total += 1
        for name, low_x, low_y, high_x, high_y in grown:
            if left < high_x and right > low_x and bottom < high_y and top > low_y:
                over[name] = over.get(name, 0) + 1
                break
    return total, over


def level(layer):
    found = re.fullmatch(r"Metal([2-5])", layer)
    if not found:
        sys.exit(f"error: {layer} is not one of Metal2 to Metal5")
    return found.group(1)


def density_rules(layer):
    return [f"M{level(layer)}.j", f"M{level(layer)}.k", f"M{level(layer)}Fil.h", f"M{level(layer)}Fil.k"]


def spacing_rules(layer):
    return [f"M{level(layer)}Fil.c", f"M{level(layer)}Fil.a2"]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, rows), rule, ""])


def ps(value):
    return f"{1000.0 * value:.1f}"


# inputs
run = args.run
slacks = {(copy, corner): read_slack(run / copy / corner / "slack.txt") for copy in COPIES for corner in CORNERS}
stages = {(copy, corner): read_stages(run / copy / corner / "stages.tsv") for copy in COPIES for corner in CORNERS}
caps = {copy: read_spef(run / copy / "nominal.spef") for copy in COPIES}
fills = {layer: read_table(run / "fill" / f"{layer}.tsv", layer) for layer in args.layers}
deck = read_deck_log(run / "density" / f"filled_{args.top}_density.log")
markers = read_markers(run / "density" / f"filled_{args.top}_density.lyrdb")
spacing = read_markers(run / "spacing" / f"filled_{args.top}_metalnfiller.lyrdb",
                       [rule for layer in args.layers for rule in spacing_rules(layer)])
abstracts = read_abstracts(args.lefs)
outlines = read_placements(args.layout, abstracts)
space = read_kit_space(args.kit_rules)
covered = {layer: count_over_macros(run / "fill" / f"{layer}.rects", layer, outlines, space) for layer in args.layers}
for corner in CORNERS:
    unfilled, filled = stages[("unfilled", corner)], stages[("filled", corner)]
    if unfilled is not None and filled is not None and unfilled.keys() != filled.keys():
        problem(f"the two copies drive different nets at the {corner} corner, so they are not one layout")
if problems:
    print("\n".join(f"error: {text}" for text in problems))
    sys.exit(1)

print("Block timing with metal fill")
print("============================\n")

# density
print("Density")
print("-------\n")
rows = []
for layer in args.layers:
    density, low, high = deck[layer]
    found = sum(markers.get(rule, 0) for rule in density_rules(layer))
    near = sum(spacing.get(rule, 0) for rule in spacing_rules(layer))
    rows.append([layer, f"{fills[layer]['before']:.2f}", f"{fills[layer]['squares']:,}", f"{fills[layer]['after']:.2f}",
                 f"{density:.2f}", f"{low:.0f} to {high:.0f}", found, near])
    if not low <= density <= high:
        problem(f"{layer} density {density:.2f}% is {'below' if density < low else 'above'} the kit's "
                f"{low if density < low else high:.0f}%")
    if found:
        problem(f"{layer} has {found} markers of {', '.join(density_rules(layer))}")
    if near:
        problem(f"{layer} has {near} markers of {', '.join(spacing_rules(layer))}")
    if abs(density - fills[layer]["after"]) > 0.05:
        problem(f"{layer}: the fill's own count ({fills[layer]['after']:.2f}%) and the deck ({density:.2f}%) disagree")
print(table(["layer", "before %", "squares", "after %", "deck %", "kit %", "density markers", "spacing markers"], rows))
others = sorted(rule for rule in markers if not any(rule in density_rules(layer) for layer in args.layers))
if others:
    named = [f"{rule} ({markers[rule]})" for rule in others]
    listed = named[0] if len(named) == 1 else ", ".join(named[:-1]) + " and " + named[-1]
    print(f"The deck also marks {listed} on layers that this run does not fill.\n")

# fill over the macros
# a layer that a macro's abstract obstructs or pins must hold no fill over the macro nor within MFil.c of its outline
print("Fill over the macros")
print("--------------------\n")
rows = []
for layer in args.layers:
    total, over = covered[layer]
    if total != fills[layer]["squares"]:
        problem(f"{layer}: {total:,} squares in the extraction's list but {fills[layer]['squares']:,} in the fill table")
    for macro, (_, _, layers) in sorted(abstracts.items()):
        placed = sum(1 for outline in outlines if outline[0] == macro)
        banned = layer in layers
        rows.append([layer, macro, placed, "yes" if banned else "no", f"{total:,}", f"{over.get(macro, 0):,}"])
        if banned and over.get(macro, 0):
            problem(f"{layer} has {over[macro]:,} fill squares over the {macro} macros or within {space} um of them, "
                    f"on a layer that their abstract obstructs")
print(table(["layer", "macro", "placed", "obstructed", "squares", f"over or within {space} um"], rows))

# timing
print("Timing")
print("------\n")
rows = []
for corner, side, check in CHECKS:
    before, after = slacks[("unfilled", corner)], slacks[("filled", corner)]
    worst = before[("worst slack", side)], after[("worst slack", side)]
    total = before[("tns", side)], after[("tns", side)]
    rows.append([CORNERS[corner], check, f"{worst[0]:.4f}", f"{worst[1]:.4f}", f"{worst[1] - worst[0]:+.4f}",
                 f"{total[0]:.4f}", f"{total[1]:.4f}"])
print(table(["corner", "check", "unfilled ns", "filled ns", "change ns", "unfilled TNS", "filled TNS"], rows))

total = sum(caps["unfilled"].values()), sum(caps["filled"].values())
print(f"The signal nets have {total[0] / 1000.0:.1f} pF without fill and {total[1] / 1000.0:.1f} pF with it "
      f"({100.0 * (total[1] / total[0] - 1.0):+.1f}%) in the nominal extraction.\n")

# nets whose stage delay changed most
for corner, column, word in (("slow", (1, 2), "late"), ("fast", (3, 4), "early")):
    before, after = stages[("unfilled", corner)], stages[("filled", corner)]
    changes = []
    for driver, values in before.items():
        old = values[column[0]] + values[column[1]]
        new = after[driver][column[0]] + after[driver][column[1]]
        changes.append((new - old, values[0], driver, old, new))
    changes.sort(reverse=True)
    slower = sum(1 for change in changes if change[0] > 0.001)
    title = f"Nets at the {CORNERS[corner]} corner"
    print(title)
    print("-" * len(title) + "\n")
    print(f"The {word} stage delay (driver arc and wire) rose by more than 1 ps on {slower:,} of {len(changes):,} "
          f"nets, and by more than 10 ps on {sum(1 for change in changes if change[0] > 0.010):,}.\n")
    rows = []
    for change, net, driver, old, new in changes[:args.nets]:
        name = net.replace("\\", "")
        rows.append([net, driver, ps(old), ps(new), f"{1000.0 * change:+.1f}",
                     f"{caps['unfilled'].get(name, float('nan')):.1f}", f"{caps['filled'].get(name, float('nan')):.1f}"])
    print(table(["net", "driver", "unfilled ps", "filled ps", "change ps", "unfilled fF", "filled fF"], rows))

print("Model")
print("-----\n")
print("The extractor reads no fill shapes, so each square is extracted as metal of a grounded net. A net has at least "
      "as much capacitance with the fill grounded as with the same fill floating, so the filled stage delays are "
      "estimates from above. Slack can move either way, since the clock paths slow down as well. "
      "Not modelled are coupling from net to net through floating fill, fill on Metal1, TopMetal1 and TopMetal2, the "
      "effect of the Metal5 fill over the SRAM macros on their own timing, and the chip top's own fill pattern. Only "
      "the functional mode is timed.\n")

if problems:
    print("\n".join(f"error: {text}" for text in problems))
    sys.exit(1)
