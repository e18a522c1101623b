#!/usr/bin/env python3
"""Writes a design description whose sources and bench are taken from a patched copy of the sources: every path
that the copy holds moves into the copy, and the others stay. The bench runs can come from the copy's own
description, whose bench the patch may have changed."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("copy", help="the patched copy of the sources")
parser.add_argument("design", help="the description to move")
parser.add_argument("output", help="the description to write")
parser.add_argument("--runs-from", help="take the bench runs from this description")
args = parser.parse_args()

with open(args.design) as stream:
    design = json.load(stream)


def moved(path):
    copied = os.path.join(args.copy, path)
    if os.path.exists(copied):
        return copied
    if not os.path.exists(path):
        sys.exit(f"error: {path} is in neither the copy nor the project")
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if args.runs_from:
    with open(args.runs_from) as stream:
        design["bench"]["plusargs"] = json.load(stream)["bench"]["plusargs"]
inside = sum(path.startswith(args.copy) for path in design["files"] + design["bench"]["files"])
if not inside:
    sys.exit(f"error: no file of {args.design} is in {args.copy}")
with open(args.output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"{args.output}: {inside} of {len(design['files']) + len(design['bench']['files'])} files from {args.copy}")
