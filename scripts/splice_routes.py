#!/usr/bin/env python3
"""Splice the wiring of a patch's scratch routing into the patched layout.

A net that the patch routes whole takes its wiring from the scratch layout. A base net that
only gained pins keeps every wire it had and gains the scratch wiring of its branch. Every
other net, and everything outside the NETS section, is copied unchanged.
"""

import argparse
import re
import sys

ROUTING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


def net_entries(path):
    """The NETS section as the text before it, its entries by name, their order and the text after it."""
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            order.append(current)
            entries[current] = [line]
        else:
            entries[current].append(line)
    return lines[:start + 1], entries, order, lines[end:]


def split_routing(entry):
    """Connections and routing of one entry, the routing without its closing semicolon."""
    text = "\n".join(entry)
    match = ROUTING.search(text)
    body = text.rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"entry does not end with a semicolon: {entry[0]}")
    body = body[:-1].rstrip()
    if match is None:
        return body, ""
    return body[:match.start()].rstrip(), body[match.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allowed-layers", required=True, help="layers the patch may draw on, comma separated")
    args = parser.parse_args()

    allowed = set(args.allowed_layers.split(","))
    routed = []
    for line in open(args.changed):
        words = line.split()
        if words and words[0] == "route":
            routed.append(words[1])
    branched = [line.split()[0] for line in open(args.branches) if line.strip()]

    head, entries, order, tail = net_entries(args.patched)
    _, scratch, _, _ = net_entries(args.scratch)

    def layers_of(routing):
        return set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", routing))

    failed = 0
    shared = [0]
    for name in routed + branched:
        key = name if name in entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in entries or key not in scratch:
            print(f"FAIL net {name} is missing from the patched or the scratch layout", file=sys.stderr)
            failed += 1
            continue
        connections, old_routing = split_routing(entries[key])
        _, new_routing = split_routing(scratch[key])
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections))
        if not new_routing and pins >= 2:
            print(f"FAIL net {name} has no wiring in the scratch layout", file=sys.stderr)
            failed += 1
            continue
        drawn = layers_of(new_routing)
        vias = set(re.findall(r"\b(Via\d)\w*", new_routing))
        allowed_vias = {f"Via{number}" for number in range(1, len(allowed))}
        if not drawn <= allowed or not vias <= allowed_vias:
            print(f"FAIL net {name} is drawn on {sorted((drawn - allowed) | (vias - allowed_vias))}", file=sys.stderr)
            failed += 1
        if name in routed:
            if old_routing:
                print(f"FAIL net {name} still has base wiring in the patched layout", file=sys.stderr)
                failed += 1
            entries[key] = (connections + "\n      " + new_routing + " ;").split("\n")
        else:
            if not old_routing:
                print(f"FAIL base net {name} has no wiring to keep", file=sys.stderr)
                failed += 1
            branch = re.sub(r"^\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+", "NEW ", new_routing)
            # the branch lands on the base pin where the base wiring already has a via, which it then shares
            old_vias = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(Via\w+)", old_routing))
            old_points = {(layer, x, y) for layer, x, y, via in old_vias}
            kept = []
            for statement in re.split(r"\s*(?=\bNEW\b)", branch.strip()):
                via = re.match(r"NEW\s+(\w+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(Via\w+)\s*$", statement)
                if via and (via.group(1), via.group(2), via.group(3)) in old_points:
                    shared[0] += 1
                    continue
                kept.append(statement)
            branch = "\n      ".join(kept)
            entries[key] = (connections + "\n      " + old_routing + "\n      " + branch + " ;").split("\n")
    if failed:
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write("\n".join(head) + "\n")
        for name in order:
            out.write("\n".join(entries[name]) + "\n")
        out.write("\n".join(tail))
    print(f"splice: {len(routed)} nets routed whole, {len(branched)} base nets with a branch, "
          f"{shared[0]} branch vias shared with the base wiring")


if __name__ == "__main__":
    main()
