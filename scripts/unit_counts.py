#!/usr/bin/env python3
"""Cell count by unit"""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
args = parser.parse_args()

# Read modules and their instances
text = open(args.netlist).read()
modules = {}
for match in re.finditer(r"^\s*module\s+(\\?\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.M | re.S):
    name, body = match.group(1).lstrip("\\"), match.group(2)
    instances = re.findall(r"^\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\?\S+)\s*\(", body, re.M | re.S)
    modules[name] = [(kind.lstrip("\\"), inst.lstrip("\\")) for kind, inst in instances
                     if kind not in ("module", "input", "output", "inout", "wire", "assign", "reg")]
if args.top not in modules:
    sys.exit(f"unit_counts: FAIL, no module {args.top} in {args.netlist}")


def own_count(module):
    figures = Counter()
    for kind, _ in modules[module]:
        if kind in modules:
            continue
        if kind.startswith("RM_"):
            figures["macros"] += 1
            continue
        figures["cells"] += 1
        if re.match(r"sg13g2_(buf_|tiehi|tielo)", kind):
            figures["buffers_ties"] += 1
    return figures


def total_count(module):
    figures = own_count(module)
    for kind, _ in modules[module]:
        if kind in modules:
            figures += total_count(kind)
    return figures


def show(label, module, figures):
    print(f"{label:32s} {module:24s} {figures['cells']:7d} {figures['buffers_ties']:14d} {figures['macros']:7d}")


# Print each unit under the top, and each lane under the lane array
print(f"{'instance':32s} {'module':24s} {'cells':>7s} {'buffers, ties':>14s} {'macros':>7s}")
for kind, inst in modules[args.top]:
    if kind not in modules:
        continue
    show(inst, kind, total_count(kind))
    below = [(sub_kind, sub_inst) for sub_kind, sub_inst in modules[kind] if sub_kind in modules]
    if below:
        for sub_kind, sub_inst in below:
            show(f"  {sub_inst}", sub_kind.split("__")[0], total_count(sub_kind))
        show("  (own logic)", kind, own_count(kind))
show("(top level logic)", args.top, own_count(args.top))
show("total", "", total_count(args.top))
