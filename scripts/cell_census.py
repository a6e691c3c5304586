#!/usr/bin/env python3
"""Cell census of a layout"""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, action="append", help="synthesized netlist; give it again for another")
parser.add_argument("defs", nargs="+", help="DEF files, one column each")
args = parser.parse_args()

# Name the synthesized cells
synthesized = set()
for path in args.synth:
    found = 0
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\(", open(path).read(), re.M):
        cell, name = match.groups()
        if not re.match(r"sg13g2_(buf_|tiehi|tielo)", cell):
            synthesized.add(name.lstrip("\\"))
            found += 1
    if not found:
        sys.exit(f"cell_census: FAIL, no cells in {path}")

# Sort added cells by the step that names them
GROUPS = [
    ("spares and their ties", lambda name, cell: name.startswith("spare_")),
    ("ECO gates and ties", lambda name, cell: re.match(r"eco\d", name)),
    ("SRAM tie cells", lambda name, cell: re.match(r"sg13g2_tie(hi|lo)", cell)),
    ("port buffers", lambda name, cell: re.match(r"(input|output|scan_in_buffer_|scan_out_buffer_)\d", name)),
    ("reset and scan-enable trees", lambda name, cell: re.match(r"(reset|scan_en)_buffer_", name)),
    ("fanout and slew buffers", lambda name, cell: re.match(r"(fanout|load_slew|wire|max_cap|max_length)\d", name)),
    ("timing repair", lambda name, cell: re.match(r"(rebuffer|remap|split|gate)\d", name)),
    ("clock tree", lambda name, cell: re.match(r"(clkbuf_|clock_|clkload)", name)),
    ("hold buffers", lambda name, cell: re.match(r"hold\d", name)),
]

columns = []
for path in args.defs:
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"cell_census: FAIL, no COMPONENTS in {path}")
    counts = Counter()
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        name, cell = match.group(1).replace("\\", ""), match.group(2)
        if re.match(r"sg13g2_(fill|decap)", cell):
            continue
        if cell.startswith("RM_"):
            counts["SRAM macros"] += 1
        elif name in synthesized:
            counts["synthesized logic"] += 1
        else:
            group = next((label for label, test in GROUPS if test(name, cell)), None)
            if group is None:
                sys.exit(f"cell_census: FAIL, cannot place {name} ({cell}) in {path}")
            counts[group] += 1
    columns.append(counts)

# Print one row a group
labels = ["synthesized logic"] + [label for label, _ in GROUPS]
print(f"{'':30s}" + "".join(f"{path.split('/')[-1]:>16s}" for path in args.defs))
for label in labels:
    print(f"{label:30s}" + "".join(f"{counts[label]:16d}" for counts in columns))
print(f"{'standard cells':30s}" + "".join(f"{sum(counts[label] for label in labels):16d}" for counts in columns))
print(f"{'SRAM macros':30s}" + "".join(f"{counts['SRAM macros']:16d}" for counts in columns))
