#!/usr/bin/env python3
"""Put the wiring of nets routed in a scratch layout into the layout they were taken from.

Each net named by a "route" line of the changed list takes its wiring from the scratch layout, which
must keep to the allowed layers and their vias. Every other net, and everything outside the NETS
section, is copied unchanged.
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
    body = text.rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"entry does not end with a semicolon: {entry[0]}")
    body = body[:-1].rstrip()
    match = ROUTING.search(body)
    if match is None:
        return body, ""
    return body[:match.start()].rstrip(), body[match.start():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="DEF whose changed nets have lost their wiring")
    parser.add_argument("--scratch", required=True, help="DEF with the changed nets routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--allowed-layers", required=True, help="routing layers the new wiring may use, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    allowed = args.allowed_layers.split(",")
    allowed_vias = {f"Via{number}" for number in range(1, len(allowed))}
    routed = [line.split()[1] for line in open(args.changed) if line.split()[:1] == ["route"]]
    if not routed:
        sys.exit("FAIL the changed list names no net to route")

    head, entries, order, tail = net_entries(args.layout)
    _, scratch, _, _ = net_entries(args.scratch)

    failed = 0
    for name in routed:
        key = name if name in entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in entries or key not in scratch:
            print(f"FAIL net {name} is missing from the layout or the scratch layout")
            failed += 1
            continue
        connections, old_routing = split_routing(entries[key])
        scratch_connections, new_routing = split_routing(scratch[key])
        if connections.split() != scratch_connections.split():
            print(f"FAIL net {name} has other pins in the scratch layout")
            failed += 1
        if old_routing:
            print(f"FAIL net {name} still has wiring in the layout")
            failed += 1
        if not new_routing:
            print(f"FAIL net {name} has no wiring in the scratch layout")
            failed += 1
            continue
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", new_routing))
        vias = set(re.findall(r"\b(Via\d)\w*", new_routing))
        wrong = sorted((layers - set(allowed)) | (vias - allowed_vias))
        if wrong:
            print(f"FAIL net {name} is drawn on {', '.join(wrong)}")
            failed += 1
        entries[key] = (connections + "\n      " + new_routing + " ;").split("\n")
    if failed:
        print(f"splice: {failed} failure(s)")
        sys.exit(1)

    with open(args.out, "w") as out:
        out.write("\n".join(head) + "\n")
        for name in order:
            out.write("\n".join(entries[name]) + "\n")
        out.write("\n".join(tail))
    print(f"splice: {len(routed)} nets routed on {', '.join(allowed)}")


if __name__ == "__main__":
    main()
