import collections
import sys

totals = {}
ports = collections.defaultdict(dict)
for path in sys.argv[1:]:
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[0][0] != "all" or len(lines[0]) != 6:
        sys.exit(f"{path}: no line of whole-design slack")
    _, mode, corner, way, setup, hold = lines[0]
    totals[mode, corner, way] = (float(setup), float(hold))
    for fields in lines[1:]:
        if fields[0] != "port" or len(fields) != 4:
            sys.exit(f"{path}: unreadable line {' '.join(fields)}")
        ports[mode, corner, way][fields[1]] = [None if value == "none" else float(value) for value in fields[2:]]
if not totals:
    sys.exit("no flat or model results")


def worst(values, side):
    found = [slacks[side] for slacks in values.values() if slacks[side] is not None]
    return min(found) if found else None


def spread(model, flat, side):
    """The two ports where the model's slack lies furthest above flat timing's, and the one furthest below."""
    gaps = sorted((model[name][side] - flat[name][side], name) for name in model
                  if name in flat and model[name][side] is not None and flat[name][side] is not None)
    return gaps[:-3:-1], gaps[0]


print("slack in ns over the paths through the top's ports, by the block's model and flat, and flat over the whole design")
print(f"{'mode':6} {'corner':6} {'side':6} {'model':>8} {'flat':>8} {'diff':>7} {'all flat':>9}  "
      f"{'most optimistic ports':52} {'most pessimistic port':28}")
failed = []
for mode, corner in sorted({key[:2] for key in totals}, key=lambda key: (key[0] != "func", key[0], key[1] != "slow")):
    if (mode, corner, "model") not in totals or (mode, corner, "flat") not in totals:
        sys.exit(f"{mode} {corner}: a model or flat result is missing")
    model, flat = ports[mode, corner, "model"], ports[mode, corner, "flat"]
    for side, name in enumerate(("setup", "hold")):
        model_worst, flat_worst, whole = worst(model, side), worst(flat, side), totals[mode, corner, "flat"][side]
        highest, (low, low_port) = spread(model, flat, side)
        optimistic = ", ".join(f"{gap:+.3f} {port}" for gap, port in highest)
        print(f"{mode:6} {corner:6} {name:6} {model_worst:8.3f} {flat_worst:8.3f} {model_worst - flat_worst:+7.3f} {whole:9.3f}  "
              f"{optimistic:52} {low:+.3f} {low_port}")
        if min(flat_worst, whole) < 0:
            failed.append(f"{mode} {corner} {name}")
    only = sorted(set(model) ^ set(flat))
    if only:
        sys.exit(f"{mode} {corner}: ports timed one way only: {' '.join(only[:5])}")
if failed:
    sys.exit("FLAT FAIL: negative slack in " + ", ".join(failed))
print("FLAT PASS")
