#!/usr/bin/env python3
"""Standard-cell instances of a flat netlist, counted by the unit that holds them."""
import re
import sys
from collections import Counter

UNITS = [
    ("capture", r"u_capture\."),
    ("order", r"u_order\."),
    ("transport", r"u_transport_(east|west)\."),
    ("framers", r"g_link\[\d\]\.u_framer\."),
    ("deframers", r"g_link\[\d\]\.u_deframer\."),
    ("link queues", r"g_link\[\d\]\.u_queue\."),
    ("horizon", r"u_horizon\."),
    ("merge", r"u_merge\."),
    ("replay", r"u_replay\."),
    ("apb bridge", r"u_bridge\."),
    ("registers", r"u_regs\."),
    ("reset synchronizers", r"u_reset_(base|apb)\."),
]

text = open(sys.argv[1]).read()
module = text[text.index("module cetu"):]
instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", module, re.M)
cells = Counter()
macros = 0
for master, name in instances:
    if master == "module":
        continue
    if master.startswith("RM_") or master.startswith("sky130_sram"):
        macros += 1
        continue
    name = name.lstrip("\\")
    unit = next((label for label, pattern in UNITS if re.match(pattern, name)), "top level")
    cells[unit] += 1

if not cells:
    sys.exit(f"no cell found in {sys.argv[1]}")
width = max(len(label) for label, _ in UNITS + [("top level", "")])
for label, _ in UNITS + [("top level", "")]:
    print(f"{label:<{width}}  {cells[label]:>7}")
print(f"{'total':<{width}}  {sum(cells.values()):>7}")
print(f"{'macros':<{width}}  {macros:>7}")
