#!/usr/bin/env python3
"""Compare two port traces of the same bench run cycle by cycle.

A trace starts with a line '# cycle name:width ...' and has one line per
sampled cycle: the cycle number, then each port as binary digits (0, 1, x, z).
The traces must name the same ports and hold the same cycles, and every bit
must match exactly, unknown bits included.
"""

import argparse
import sys

SHOWN = 20


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as trace:
            lines = trace.read().splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("# cycle"):
        raise TraceError(f"{path}: no header line")

    ports = []
    for field in lines[0].split()[2:]:
        name, _, width = field.partition(":")
        if not width.isdigit():
            raise TraceError(f"{path}: bad port '{field}' in the header")
        ports.append((name, int(width)))

    cycles = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(ports) + 1 or not fields[0].isdigit():
            raise TraceError(f"{path}:{number}: expected a cycle and {len(ports)} values")
        for (name, width), value in zip(ports, fields[1:]):
            if len(value) != width or set(value) - set("01xzXZ"):
                raise TraceError(f"{path}:{number}: bad value '{value}' for {name}")
        cycles.append((int(fields[0]), fields[1:]))
    if not cycles:
        raise TraceError(f"{path}: no cycles")
    return ports, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    try:
        reference_ports, reference = read_trace(args.reference)
        candidate_ports, candidate = read_trace(args.candidate)
    except TraceError as error:
        print(f"FAIL {error}")
        return 1

    if reference_ports != candidate_ports:
        print("FAIL the traces name different ports")
        return 1

    mismatches = 0
    for (reference_cycle, reference_values), (candidate_cycle, candidate_values) in zip(reference, candidate):
        if reference_cycle != candidate_cycle:
            print(f"FAIL cycle {reference_cycle} of {args.reference} stands against cycle {candidate_cycle}")
            return 1
        for (name, width), expected, seen in zip(reference_ports, reference_values, candidate_values):
            if expected == seen:
                continue
            mismatches += 1
            if mismatches <= SHOWN:
                bits = [width - 1 - index for index in range(width) if expected[index] != seen[index]]
                print(f"cycle {reference_cycle}: {name} {expected} against {seen} (bits {', '.join(map(str, bits))})")

    compared = min(len(reference), len(candidate))
    bits = compared * sum(width for _, width in reference_ports)
    print(f"cycles compared: {compared}, ports: {len(reference_ports)}, bits: {bits}, mismatches: {mismatches}")
    if len(reference) != len(candidate):
        print(f"FAIL {args.reference} has {len(reference)} cycles and {args.candidate} {len(candidate)}")
        return 1
    if mismatches:
        print("FAIL the traces differ")
        return 1
    print("PASS the traces match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
