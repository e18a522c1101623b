#!/usr/bin/env python3
"""Show that the IHP build and the sky130 reference build differ only in the wrappers.

The RTL file lists of the two builds must define the same modules from the
same files, byte for byte, except the wrapper modules. The synthesized
netlists, which are flat with hierarchical instance names, must hold the same
hierarchy scopes and the same registers, except the cells beneath a wrapper
instance.
"""

import argparse
import hashlib
import re
import sys
from collections import Counter

WRAPPERS = ("cetu_sram_2p", "cetu_clock_gate", "cetu_revision_bit")

MODULE = re.compile(r"^\s*(?:module|package)\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic"}


class BuildError(Exception):
    pass


def read_file_list(path):
    try:
        with open(path) as listing:
            files = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise BuildError(f"{path}: {error.strerror}")
    if not files:
        raise BuildError(f"{path}: no files")

    modules = {}
    for name in files:
        try:
            with open(name, "rb") as source:
                data = source.read()
        except OSError as error:
            raise BuildError(f"{path}: {name}: {error.strerror}")
        found = MODULE.findall(data.decode(errors="replace"))
        if not found:
            raise BuildError(f"{path}: {name} defines no module or package")
        digest = hashlib.sha256(data).hexdigest()
        for module in found:
            if module in modules:
                raise BuildError(f"{path}: {module} is defined in {modules[module][0]} and {name}")
            modules[module] = (name, digest)
    return modules


def wrapper_instances(modules):
    names = set()
    for name, _ in modules.values():
        with open(name) as source:
            text = source.read()
        for wrapper in WRAPPERS:
            names.update(re.findall(rf"^\s*{wrapper}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S))
    return names


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise BuildError(f"{path}: {error.strerror}")
    if len(MODULE.findall(text)) != 1:
        raise BuildError(f"{path}: not a flat netlist of one module")
    cells = [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]
    if not cells:
        raise BuildError(f"{path}: no instances")
    return cells


def under_wrapper(parts, wrappers):
    return any(part.split("[")[0] in wrappers for part in parts[:-1])


def hierarchy(cells, wrappers):
    scopes = set()
    registers = set()
    beneath = Counter()
    for cell, name in cells:
        parts = name.split(".")
        if under_wrapper(parts, wrappers):
            beneath[cell] += 1
            inside = next(index for index, part in enumerate(parts) if part.split("[")[0] in wrappers)
            parts = parts[:inside + 1]
            scopes.update(".".join(parts[:index]) for index in range(1, len(parts) + 1))
            continue
        scopes.update(".".join(parts[:index]) for index in range(1, len(parts)))
        # the suffix names the flip-flop type that synthesis mapped to, which follows the library
        if "$_" in name:
            registers.add(name.split("$_")[0])
    return scopes, registers, beneath


def compare_files(ihp, sky130):
    failures = []
    rows = []
    for module in sorted(set(ihp) | set(sky130)):
        if module not in ihp or module not in sky130:
            build = "IHP" if module in ihp else "sky130"
            failures.append(f"{module} is only in the {build} build")
            continue
        same = ihp[module] == sky130[module]
        if not same and module not in WRAPPERS:
            failures.append(f"{module} differs: {ihp[module][0]} against {sky130[module][0]}")
        rows.append((module, ihp[module][0], sky130[module][0], "same" if same else "differs"))
    for wrapper in WRAPPERS:
        if wrapper not in ihp or wrapper not in sky130:
            failures.append(f"wrapper {wrapper} is missing")
    return rows, failures


def compare_netlists(ihp_cells, sky130_cells, wrappers):
    failures = []
    ihp_scopes, ihp_registers, ihp_beneath = hierarchy(ihp_cells, wrappers)
    sky130_scopes, sky130_registers, sky130_beneath = hierarchy(sky130_cells, wrappers)
    for label, first, second in (("scope", ihp_scopes, sky130_scopes), ("register", ihp_registers, sky130_registers)):
        for name in sorted(first - second)[:10]:
            failures.append(f"{label} {name} is only in the IHP netlist")
        for name in sorted(second - first)[:10]:
            failures.append(f"{label} {name} is only in the sky130 netlist")
    if sum(ihp_beneath.values()) != sum(sky130_beneath.values()):
        failures.append(f"{sum(ihp_beneath.values())} cells beneath the IHP wrappers, {sum(sky130_beneath.values())} beneath sky130's")
    summary = {
        "scopes": (len(ihp_scopes), len(sky130_scopes)),
        "registers": (len(ihp_registers), len(sky130_registers)),
        "beneath": (dict(ihp_beneath), dict(sky130_beneath)),
    }
    return summary, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--files", nargs=2, metavar=("IHP", "SKY130"), required=True)
    parser.add_argument("--netlists", nargs=2, metavar=("IHP", "SKY130"), required=True)
    args = parser.parse_args()

    try:
        ihp_modules = read_file_list(args.files[0])
        sky130_modules = read_file_list(args.files[1])
        rows, failures = compare_files(ihp_modules, sky130_modules)
        wrappers = wrapper_instances(ihp_modules) | wrapper_instances(sky130_modules)
        if not wrappers:
            failures.append("no wrapper instance found in the RTL")
        summary, netlist_failures = compare_netlists(
            read_netlist(args.netlists[0]), read_netlist(args.netlists[1]), wrappers)
        failures += netlist_failures
    except BuildError as error:
        print(f"FAIL {error}")
        return 1

    width = max(len(row[0]) for row in rows)
    for module, ihp_file, sky130_file, verdict in rows:
        if verdict == "same":
            print(f"{module:<{width}}  same     {ihp_file}")
        else:
            print(f"{module:<{width}}  differs  {ihp_file} / {sky130_file}")
    print(f"scopes: {summary['scopes'][0]} IHP, {summary['scopes'][1]} sky130")
    print(f"registers outside the wrappers: {summary['registers'][0]} IHP, {summary['registers'][1]} sky130")
    for build, beneath in zip(("IHP", "sky130"), summary["beneath"]):
        cells = ", ".join(f"{count} {cell}" for cell, count in sorted(beneath.items()))
        print(f"beneath the wrappers, {build}: {cells}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS only the wrapper modules and the cells beneath them differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
