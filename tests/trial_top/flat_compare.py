import sys

rows = {}
for path in sys.argv[1:]:
    fields = open(path).read().split()
    if len(fields) != 7:
        sys.exit(f"{path}: expected one line of seven fields")
    mode, corner, way = fields[:3]
    rows[mode, corner, way] = [float(value) for value in fields[3:]]
if not rows:
    sys.exit("no flat or model results")

print("slack in ns: the model and flat on paths through the top's ports, and flat over the whole design")
print(f"{'mode':6} {'corner':6} {'setup model':>12} {'flat':>8} {'diff':>7} {'hold model':>11} {'flat':>8} {'diff':>7} "
      f"{'all setup':>10} {'all hold':>9}")
failed = []
for mode, corner in sorted({key[:2] for key in rows}, key=lambda key: (key[0] != "func", key[0], key[1] != "slow")):
    if (mode, corner, "model") not in rows or (mode, corner, "flat") not in rows:
        sys.exit(f"{mode} {corner}: a model or flat result is missing")
    model_setup, model_hold, _, _ = rows[mode, corner, "model"]
    flat_setup, flat_hold, port_setup, port_hold = rows[mode, corner, "flat"]
    print(f"{mode:6} {corner:6} {model_setup:12.3f} {port_setup:8.3f} {model_setup - port_setup:+7.3f} "
          f"{model_hold:11.3f} {port_hold:8.3f} {model_hold - port_hold:+7.3f} {flat_setup:10.3f} {flat_hold:9.3f}")
    if min(flat_setup, flat_hold) < 0:
        failed.append(f"{mode} {corner}")
if failed:
    sys.exit("FLAT FAIL: negative slack in " + ", ".join(failed))
print("FLAT PASS")
