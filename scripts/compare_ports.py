#!/usr/bin/env python3
"""Compares port timing by mode and corner: the package's constraints against the project's on the routed
block, and each timing model against the routed block under the package's constraints."""
import argparse
import csv
import os
import sys

CHECKS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "output late",
    ("output", "min"): "output early",
}


def load(path):
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")
    ports = {}
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][0] != "port":
        sys.exit(f"error: {path} has no header")
    for row in rows[1:]:
        if row[0] == "reference":
            continue
        if len(row) == 4 and row[3] == "none":
            ports[(row[0], row[2])] = None
            continue
        if len(row) != 11:
            sys.exit(f"error: {path}: unreadable line {row}")
        port, direction, side, slack, arrival, required, margin, latency, kind, clock, other = row
        ports[(port, side)] = dict(direction=direction, slack=float(slack), arrival=float(arrival),
                                   margin=float(margin), latency=float(latency), kind=kind, clock=clock, other=other)
    if not ports:
        sys.exit(f"error: {path} times no port")
    return ports


def compare(mode, corner, work, args, failures):
    folder = os.path.join(work, mode, corner)
    project = load(os.path.join(folder, "project.tsv"))
    block = load(os.path.join(folder, "block.tsv"))
    model = load(os.path.join(folder, "model.tsv"))
    where = f"{mode} {corner}"

    # the package's constraints give the project's port slacks
    sdc_worst = (0.0, "")
    budgets = []
    for key in sorted(set(project) | set(block)):
        if key not in project or key not in block:
            failures.append(f"{where}: {key[0]} {key[1]} is timed in only one of the project and block sessions")
            continue
        if project[key] is None or block[key] is None:
            if project[key] is not block[key]:
                failures.append(f"{where}: {key[0]} {key[1]} is constrained by only one of the two constraint sets")
            continue
        difference = (block[key]["slack"] - project[key]["slack"]) * 1000
        # where the project bounds a pin without clock latency, the package gives it a budget at the reference
        # register instead, which may be stricter than the bound but never looser
        if project[key]["kind"] == "path_delay" and block[key]["kind"] != "path_delay":
            budgets.append(f"{key[0]} {key[1]} {difference:+.1f}")
            if difference > args.sdc_ps:
                failures.append(f"{where}: the package's budget for {key[0]} {key[1]} gives {difference:+.1f} ps more "
                                f"slack than the project's bound (limit {args.sdc_ps} ps)")
            continue
        if abs(difference) > abs(sdc_worst[0]):
            sdc_worst = (difference, f"{key[0]} {key[1]}")
        if abs(difference) > args.sdc_ps:
            failures.append(f"{where}: package constraints give {key[0]} {key[1]} {difference:+.1f} ps of slack "
                            f"against the project's (limit {args.sdc_ps} ps)")

    # the model gives the routed block's port slacks
    worst = {name: (0.0, "", 0.0) for name in CHECKS.values()}
    compared = 0
    for key in sorted(set(block) | set(model)):
        if key not in block or key not in model:
            failures.append(f"{where}: {key[0]} {key[1]} is timed in only one of the block and model sessions")
            continue
        if block[key] is None or model[key] is None:
            if block[key] is not model[key]:
                side = "the block" if model[key] is None else "the model"
                failures.append(f"{where}: {key[0]} {key[1]} is constrained only in {side}")
            continue
        found, expected = model[key], block[key]
        check = CHECKS[(expected["direction"], key[1])]
        block_slack = expected["slack"]
        # positive: the model promises more slack than the block has
        difference = (found["slack"] - block_slack) * 1000
        arc = found["margin"] if expected["direction"] == "input" else found["arrival"]
        floor = args.optimistic_ps if difference > 0 else args.pessimistic_ps
        limit = max(floor, args.share * abs(arc) * 1000)
        compared += 1
        if abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, key[0], limit)
        if abs(difference) > limit:
            failures.append(f"{where}: {check} of {key[0]}: the model is {'optimistic' if difference > 0 else 'pessimistic'} "
                            f"by {abs(difference):.1f} ps (arc {arc:.3f} ns, limit {limit:.1f} ps, block path to {expected['other']})")
    return sdc_worst, worst, compared, budgets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--work", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--sdc-ps", type=float, default=2.0, help="largest slack difference between the constraint sets")
parser.add_argument("--optimistic-ps", type=float, default=10.0, help="least tolerance where the model promises more slack")
parser.add_argument("--pessimistic-ps", type=float, default=20.0, help="least tolerance where the model promises less slack")
parser.add_argument("--share", type=float, default=0.02, help="model tolerance as a share of the arc")
parser.add_argument("--table", help="also write the table here")
args = parser.parse_args()

failures = []
budget_lines = []
lines = []
widths = (6, 16, 6, 7, 26, 26, 26, 26)
header = ("mode", "corner", "checks", "sdc ps") + tuple(f"{name} ps" for name in CHECKS.values())
lines.append("  ".join(f"{name:<{width}}" for name, width in zip(header, widths)).rstrip())
for mode in args.modes:
    for corner in args.corners:
        sdc_worst, worst, compared, budgets = compare(mode, corner, args.work, args, failures)
        budget_lines.extend(f"{mode} {corner}: {budget}" for budget in budgets)
        cells = [mode, corner, str(compared), f"{sdc_worst[0]:+.1f}"]
        for check in CHECKS.values():
            difference, port, _ = worst[check]
            cells.append(f"{difference:+.1f} {port}" if port else "-")
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())

lines.append("")
if budget_lines:
    lines.append("budgets in place of the project's latency-free bounds, package less project slack in ps:")
    lines.extend(f"  {line}" for line in budget_lines)
    lines.append("")
lines.append(f"tolerance: package constraints {args.sdc_ps} ps; models the larger of {args.share:.0%} of the arc and "
             f"{args.optimistic_ps} ps optimistic or {args.pessimistic_ps} ps pessimistic (positive: the model is optimistic)")
lines.extend(f"FAIL {failure}" for failure in failures)
lines.append(f"{len(failures)} port checks out of tolerance" if failures else "every port check within tolerance")
text = "\n".join(lines)
print(text)
if args.table:
    with open(args.table, "w") as stream:
        stream.write(text + "\n")
sys.exit(1 if failures else 0)
