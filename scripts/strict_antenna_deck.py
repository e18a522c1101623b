#!/usr/bin/env python3
"""Writes a stricter copy of the kit's KLayout antenna deck.

The kit's deck gives a net a diode when the diode joins it on any layer, so a gate whose wire is charged on a
lower metal before the higher metal that joins its driver is laid passes. The copy weighs each layer's ratio with
the diode that the net reaches up to that layer alone, and never takes the net's final diode for the whole check."""
import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("kit_deck", help="the kit's antenna.drc")
parser.add_argument("deck", help="the stricter copy to write")
args = parser.parse_args()

with open(args.kit_deck) as stream:
    text = stream.read()

# each edit must match the kit's deck exactly once, or the deck has changed and the copy would not be stricter
edits = [
    # the deck's own folder, for its rule values, now that the copy lives elsewhere
    ("  script_dir = File.expand_path(File.dirname(__FILE__))\n",
     f"  script_dir = {os.path.dirname(os.path.abspath(args.kit_deck))!r}\n"),
    # each layer's ratio is taken with the diode joined at that layer, and is zero where that diode is large enough
    ("    { var => eval(layer.to_s) },\n    \"put('#{ratio_name}', area(#{var}) / area)\"\n",
     "    { 'd' => diode, var => eval(layer.to_s) },\n"
     "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"\n"),
    # so the limit without a diode applies to every layer's ratio
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]
for old, new in edits:
    found = text.count(old)
    if found != 1:
        sys.exit(f"error: {args.kit_deck} holds {found} copies of {old.strip()!r}, expected one")
    text = text.replace(old, new)

with open(args.deck, "w") as stream:
    stream.write(text)
print(f"{args.deck}: {len(edits)} edits of {args.kit_deck}")
