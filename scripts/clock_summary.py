import argparse
import sys

ROW_SHAPES = {
    "database": 1,
    "constraints": 1,
    "clock": 1,
    "parasitics": None,
    "power": 1,
    "arrival": None,
    "port_arrival": 11,
    "levels": 5,
    "sink_level": 2,
    "other_load": 3,
    "cell": 2,
    "stage_level": None,
    "gates": 5,
    "wire": 4,
    "wire_level": 2,
    "power_level": 5,
    "power_kind": 2,
    "power_flops": 3,
    "added_flop": 7,
}
COMMON = ["database", "constraints", "parasitics", "power"]
REQUIRED = ["database", "parasitics", "power"]
REQUIRED_BY_CLOCK = ["arrival", "port_arrival", "levels", "sink_level", "gates", "wire"]


def fail(message):
    print(f"clock summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path, clocks):
    common = {}
    sections = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind not in ROW_SHAPES:
            fail(f"{path} line {number}: unknown row '{kind}'")
        shape = ROW_SHAPES[kind]
        if shape is not None and len(values) != shape:
            fail(f"{path} line {number}: {kind} has {len(values)} fields, not {shape}")
        if kind == "clock":
            sections.append((values[0], {}))
        elif kind in COMMON:
            common.setdefault(kind, []).append(values)
        elif not sections:
            fail(f"{path} line {number}: {kind} row ahead of any clock row")
        else:
            sections[-1][1].setdefault(kind, []).append(values)
    for kind in REQUIRED:
        if kind not in common:
            fail(f"{path} has no {kind} rows")
    if not sections:
        fail(f"{path} has no clock rows")
    names = [name for name, rows in sections]
    for name in set(names):
        if names.count(name) > 1:
            fail(f"{path} has clock {name} more than once")
    for name in clocks:
        if name not in names:
            fail(f"{path} has no section for clock {name}")
    for name, rows in sections:
        for kind in REQUIRED_BY_CLOCK:
            if kind not in rows:
                fail(f"{path}: clock {name} has no {kind} rows")
        # a clock straight from its port to the sinks has no stages
        if int(rows["levels"][0][0]) > 0:
            for kind in ("cell", "stage_level"):
                if kind not in rows:
                    fail(f"{path}: clock {name} has no {kind} rows")
    return common, sections


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{float(watts) * 1e3:.3f}"


def summary(common, sections, title):
    out = [title, "=" * len(title), ""]
    names = " and ".join(f"``{name}``" for name, rows in sections)
    parasitics = {values[0]: " ".join(values[1:]) for values in common["parasitics"]}
    estimated = [corner for corner, source in parasitics.items() if not source.startswith("spef")]
    out.append(f"{'Clocks' if len(sections) > 1 else 'Clock'} {names} in ``{common['database'][0][0]}``.")
    for corner, source in parasitics.items():
        out.append(f"Parasitics at the {corner} corner: {source}.")
    if estimated:
        out.append("Arrivals at " + " and ".join(estimated) +
                   " rest on estimated parasitics, not on extraction, and are estimates.")
    out.append("")
    out.append("Arrival in ns of the rising clock edge at the sinks. Mid is the mean of early and late arrival,")
    out.append("late is the derated arrival that setup sees. Skew is the largest minus the smallest arrival.")
    out.append("Level n counts the stages from the port, so a sink at level n has n stages ahead of it.")
    for name, rows in sections:
        out.append("")
        out.extend(clock_section(name, rows, common))
    return "\n".join(out)


def clock_section(clock, rows, common):
    out = [f"``{clock}``", "-" * (len(clock) + 4), ""]
    body = []
    for kind in ("arrival", "port_arrival"):
        for values in rows[kind]:
            corner, group, count = values[:3]
            if int(count) == 0:
                body.append([corner, group, count] + ["-"] * 6)
                continue
            if len(values) != 11:
                fail(f"{kind} {corner} {group} has {len(values)} fields")
            mid, late = values[3:7], values[7:11]
            body.append([corner, group if kind == "arrival" else f"ports {group}", count,
                         mid[0], mid[1], mid[2], mid[3], late[1], late[3]])
    out.append(table(["corner", "sinks", "count", "mid min", "mid mean", "mid max", "mid skew",
                      "late mean", "late skew"], body))
    out.append("")

    levels, sinks, registers, srams, others = rows["levels"][0]
    gates, gated, gate_low, gate_mean, gate_high = rows["gates"][0]
    buffers = sum(int(count) for master, count in rows.get("cell", []) if "lgcp" not in master)
    body = [["levels, port to sink", levels],
            ["sinks", f"{sinks} ({registers} registers, {srams} sram pins)"],
            ["other loads on the tree", others],
            ["buffers and inverters", buffers],
            ["clock gates", f"{gates}, driving {gated} sinks ({gate_low} to {gate_high}, mean {gate_mean})"
             if int(gates) else "none"]]
    for master, count in rows.get("cell", []):
        body.append([f"cells {master}", count])
    nets, routed, unrouted, length = rows["wire"][0]
    body.append(["clock nets", f"{nets} ({unrouted} unrouted)"])
    body.append(["clock wire", f"{float(length) / 1000:.1f} mm"])
    if "power_kind" in rows:
        for kind, watts in rows["power_kind"]:
            body.append([f"power, {kind} cells", f"{milliwatts(watts)} mW"])
    if "power_flops" in rows:
        groups, internal, clock_share = rows["power_flops"][0]
        body.append(["power, flop internal", f"{milliwatts(internal)} mW"])
        body.append(["power, flop clock pins", f"{milliwatts(clock_share)} mW (estimate)"])
    if common["power"][0][0] == "none":
        body.append(["power", "no power table given"])
    out.append(table(["tree", "value"], body))
    out.append("")

    sinks_at = {level: count for level, count in rows["sink_level"]}
    wire_at = {level: length for level, length in rows.get("wire_level", [])}
    power_at = {values[0]: values[4] for values in rows.get("power_level", [])}
    body = []
    for values in rows.get("stage_level", []):
        level, count = values[0], values[1]
        cells = values[2] if len(values) > 2 else ""
        body.append([level, count, cells.replace("sg13g2_", "") or "-", sinks_at.get(level, "0"),
                     f"{float(wire_at[level]):.0f}" if level in wire_at else "-",
                     milliwatts(power_at[level]) if level in power_at else "-"])
    out.append(table(["level", "stages", "cells", "sinks", "wire um", "power mW"], body))
    if "added_flop" in rows:
        out.append("")
        out.append("Flops joined to the tree by the metal-only change, with the other sinks of their leaf (mid arrival, ns).")
        out.append("")
        body = [[corner, flop, leaf, mid, count, low, high]
                for corner, flop, leaf, mid, count, low, high in rows["added_flop"]]
        out.append(table(["corner", "flop", "leaf", "flop", "leaf sinks", "leaf min", "leaf max"], body))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", default="Clock tree")
    parser.add_argument("--clocks", nargs="*", default=[], help="clocks that the report must cover")
    arguments = parser.parse_args()
    common, sections = read_report(arguments.report, arguments.clocks)
    print(summary(common, sections, arguments.title))


if __name__ == "__main__":
    main()
