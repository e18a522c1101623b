import collections
import sys

# the most that the model may read a port's slack above flat timing, in ns
TOLERANCE = 0.010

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


def gaps(model, flat, side):
    """Model over flat slack of every port timed both ways, lowest first."""
    found = sorted((model[name][side] - flat[name][side], name) for name in model
                   if name in flat and model[name][side] is not None and flat[name][side] is not None)
    if not found:
        sys.exit("no port is timed both ways")
    return found


print("slack in ns over the paths through the top's ports, by the block's model and flat, and flat over the whole design")
print(f"{'mode':6} {'corner':6} {'side':6} {'model':>8} {'flat':>8} {'diff':>7} {'all flat':>9}  "
      f"{'most optimistic ports':52} {'most pessimistic port':28}")
negative = []
optimistic = []
for mode, corner in sorted({key[:2] for key in totals}, key=lambda key: (key[0] != "func", key[0], key[1] != "slow")):
    if (mode, corner, "model") not in totals or (mode, corner, "flat") not in totals:
        sys.exit(f"{mode} {corner}: a model or flat result is missing")
    model, flat = ports[mode, corner, "model"], ports[mode, corner, "flat"]
    for side, name in enumerate(("setup", "hold")):
        model_worst, flat_worst, whole = worst(model, side), worst(flat, side), totals[mode, corner, "flat"][side]
        found = gaps(model, flat, side)
        low, low_port = found[0]
        highest = ", ".join(f"{gap:+.3f} {port}" for gap, port in found[:-3:-1])
        print(f"{mode:6} {corner:6} {name:6} {model_worst:8.3f} {flat_worst:8.3f} {model_worst - flat_worst:+7.3f} {whole:9.3f}  "
              f"{highest:52} {low:+.3f} {low_port}")
        if min(flat_worst, whole) < 0:
            negative.append(f"{mode} {corner} {name}")
        optimistic += [(gap, f"{port} {mode} {corner} {name}") for gap, port in found]
    only = sorted(set(model) ^ set(flat))
    if only:
        sys.exit(f"{mode} {corner}: ports timed one way only: {' '.join(only[:5])}")
optimistic.sort(reverse=True)
worst_gap, worst_at = optimistic[0]
print(f"worst optimism of the model {worst_gap * 1000:+.1f} ps at {worst_at}, "
      f"tolerance {TOLERANCE * 1000:.0f} ps, margin {(TOLERANCE - worst_gap) * 1000:.1f} ps")
# slacks carry four decimals, so gaps are compared in tenths of a picosecond
over = [f"{where} {gap * 1000:+.1f} ps" for gap, where in optimistic if round(gap * 1e4) > round(TOLERANCE * 1e4)]
failed = []
if negative:
    failed.append("negative slack in " + ", ".join(negative))
if over:
    failed.append(f"model slack more than {TOLERANCE * 1000:.0f} ps above flat timing ({len(over)}): " + ", ".join(over[:5]))
if failed:
    sys.exit("FLAT FAIL: " + "; ".join(failed))
print("FLAT PASS")
