#!/usr/bin/env python3
"""Counts the markers of an antenna run by rule and by the cell they lie in, and fails on any marker.

A report without the deck's antenna rules, or one that can't be read, fails too: the run did not finish."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="the marker database the deck wrote")
parser.add_argument("--top", required=True, help="the layout's top cell")
parser.add_argument("--show", type=int, default=10, help="markers to list with their place")
parser.add_argument("--table", help="also write the summary here")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"error: {args.report} can't be read: {error}")

if root.findtext("top-cell") != args.top:
    sys.exit(f"error: {args.report} is a run on {root.findtext('top-cell')!r}, not {args.top!r}")
rules = [category.findtext("name") for category in root.iter("category")]
if not any(rule and rule.startswith("Ant.") for rule in rules):
    sys.exit(f"error: {args.report} holds none of the antenna rules, so the deck did not finish")

counts = Counter()
cells = Counter()
places = defaultdict(list)
number = re.compile(r"-?\d+(?:\.\d+)?")
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    cell = (item.findtext("cell") or "").strip("'")
    if not rule or not cell:
        sys.exit(f"error: {args.report} has a marker without a rule or a cell")
    counts[rule] += 1
    cells[cell] += 1
    # the gate's shape, then the net's ratios by layer as named values
    xs, ys = [], []
    ratios = {}
    for value in item.iter("value"):
        text = value.text or ""
        named = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if named:
            ratios[named.group(1)] = float(named.group(2))
        elif text.startswith("polygon:") or text.startswith("box:"):
            values = [float(found) for found in number.findall(text.split(":", 1)[1])]
            xs.extend(values[0::2])
            ys.extend(values[1::2])
    if not xs:
        sys.exit(f"error: {args.report} has a marker of {rule} without a shape")
    worst = max(ratios.items(), key=lambda pair: pair[1]) if ratios else None
    ratio = f", largest ratio {worst[1]:.1f} on {worst[0]}" if worst else ""
    places[rule].append(f"{cell} gate at ({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f}){ratio}")

lines = [f"antenna markers in {args.top}: {sum(counts.values())}"]
for rule, count in sorted(counts.items()):
    lines.append(f"  {rule}: {count}")
    lines.extend(f"    {place}" for place in places[rule][:args.show])
for cell, count in sorted(cells.items()):
    lines.append(f"  in cell {cell}: {count}")
lines.append("ANTENNA FAIL" if counts else "ANTENNA PASS")
text = "\n".join(lines)
print(text)
if args.table:
    with open(args.table, "w") as stream:
        stream.write(text + "\n")
sys.exit(1 if counts else 0)
