#!/usr/bin/env python3
"""Write a layout without its spare clusters, as the base that the spare report compares against

Release 2.0 places its spares inside the flow, so no earlier layout without them exists. This
copy of the routed DEF drops every component and net named spare_* and every spare pin on other
nets; the spare report then checks the spares against the rest of the same layout.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_spares.py LAYOUT.def BASE.def")
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")
    out = []
    section = None
    kept = {"COMPONENTS": 0, "NETS": 0}
    dropped = {"COMPONENTS": 0, "NETS": 0, "pins": 0}
    skipping = False
    header = {}
    for line in lines:
        match = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
        if match:
            section = match.group(1)
            header[section] = len(out)
            out.append(line)
            continue
        if section and line.startswith(f"END {section}"):
            section = None
            out.append(line)
            continue
        if section:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                skipping = start.group(1).startswith("spare_")
                if skipping:
                    dropped[section] += 1
                else:
                    kept[section] += 1
            if skipping:
                continue
            if section == "NETS":
                line, count = re.subn(r"\( spare_\S+ \S+ \)\s*", "", line)
                dropped["pins"] += count
            out.append(line)
            continue
        out.append(line)
    for section, index in header.items():
        out[index] = f"{section} {kept[section]} ;"
    if not dropped["COMPONENTS"]:
        sys.exit(f"strip_spares: FAIL, no spare_* component in {source}")
    open(target, "w").write("\n".join(out))
    print(f"strip_spares: {dropped['COMPONENTS']} spare cells, {dropped['NETS']} spare nets and "
          f"{dropped['pins']} spare pins on other nets left out of {target}")


if __name__ == "__main__":
    main()
