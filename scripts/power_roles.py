#!/usr/bin/env python3
"""Standard-cell power of a routed layout by role and by unit, from a per-instance power table

Reads the sign-off's instances table (instance, cell, internal, switching, leakage and total power
in watts) and the routed netlist. Each cell gets a role from the step that named it, and a unit from
its hierarchical name or, for cells that synthesis or the flow named flat, from the registers,
SRAMs and ports that its output reaches first. Buffers that timing repair, hold repair and the
fanout and slew repair added are also traced back through the buffer chain to the net that they
repair, so that the table names the nets that called for them.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, __import__("os").path.dirname(__file__))
from verilog_netlist import Netlist, NetlistError  # noqa: E402

ROLES = [
    ("spares and ties", lambda name, cell: name.startswith("spare_") or re.match(r"sg13g2_tie(hi|lo)", cell)),
    ("root-level clock gates", lambda name, cell: re.match(r"u_cg_\w+\.u_cell$", name)),
    ("clock tree", lambda name, cell: re.match(r"(clkbuf_|clock_|clkload)", name)),
    ("flip-flops", lambda name, cell: re.match(r"sg13g2_(s?df|dl[lh])", cell)),
    ("reset and scan-enable trees", lambda name, cell: re.match(r"(reset|scan_en)_buffer_", name)),
    ("port buffers", lambda name, cell: re.match(r"(input|output|scan_in_buffer_|scan_out_buffer_)\d", name)),
    ("timing repair", lambda name, cell: re.match(r"(rebuffer|remap|split|gate|clone)\d", name)),
    ("hold and delay cells", lambda name, cell: re.match(r"hold\d", name) or cell.startswith("sg13g2_dlygate")),
    ("fanout and slew buffers", lambda name, cell: re.match(r"(fanout|load_slew|wire|max_cap|max_length)\d", name)),
    ("logic", lambda name, cell: True),
]
REPAIR_ROLES = {"timing repair", "hold and delay cells", "fanout and slew buffers"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}


def role_of(name, cell):
    return next(label for label, test in ROLES if test(name, cell))


def unit_of_name(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else None


def generic(name):
    # Fold bit and lane indices, so that one row of a bus or one register of every lane reads as one
    return re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="per-instance power table (TSV, watts)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--top", type=int, default=12, help="rows of the repair and register tables")
    parser.add_argument("--saif", help="activity of the same workload, to rank register banks by toggles")
    parser.add_argument("--period", type=float, default=8.333, help="clock period in ns, for --saif")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        sys.exit(f"power_roles: FAIL, {error}")

    power = {}
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            except (KeyError, ValueError):
                sys.exit(f"power_roles: FAIL, cannot read {row}")
    if not power:
        sys.exit(f"power_roles: FAIL, no rows in {args.instances}")

    # Drivers and loads of each net
    driver = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = (name, pin)

    # Give flat-named cells the unit that their output reaches first
    unit_cache = {}

    def unit_forward(name):
        if name in unit_cache:
            return unit_cache[name]
        seen = {name}
        queue = deque([name])
        found = Counter()
        while queue and not found:
            for _ in range(len(queue)):
                current = queue.popleft()
                for pin, net in netlist.pins.get(current, {}).items():
                    if pin not in OUTPUT_PINS:
                        continue
                    if net in netlist.ports:
                        found["ports"] += 1
                    for load, _ in netlist.loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of_name(load)
                        if unit and not load.startswith("u_cg_"):
                            found[unit] += 1
                        else:
                            queue.append(load)
            if len(seen) > 4000:
                break
        unit = found.most_common(1)[0][0] if found else "unplaced"
        unit_cache[name] = unit
        return unit

    # Trace a repair buffer back to the net that it repairs
    def origin(name):
        seen = set()
        current = name
        while True:
            seen.add(current)
            cell = netlist.cells[current]
            pins = netlist.pins[current]
            net = pins.get("A")
            if net is None or not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                return f"{current}/{'Y' if 'Y' in pins else 'X'}"
            if net in netlist.ports:
                return f"port {net}"
            source = driver.get(net)
            if source is None or source[0] in seen:
                return f"net {net}"
            if role_of(source[0], netlist.cells[source[0]]) not in REPAIR_ROLES:
                return f"{source[0]}/{source[1]}"
            current = source[0]

    by_role = defaultdict(lambda: [0, 0.0])
    by_unit_role = defaultdict(lambda: defaultdict(float))
    by_unit = defaultdict(float)
    repair_origins = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    macro_mw = 0.0
    missing = 0
    for name, (cell, mw) in power.items():
        if cell.startswith("RM_"):
            macro_mw += mw
            continue
        if re.match(r"sg13g2_(fill|decap|antenna)", cell):
            continue
        if name not in netlist.cells:
            missing += 1
            continue
        role = role_of(name, cell)
        unit = unit_of_name(name) or unit_forward(name)
        if role in ("root-level clock gates", "clock tree"):
            unit = "clock"
        by_role[role][0] += 1
        by_role[role][1] += mw
        by_unit_role[unit][role] += mw
        by_unit[unit] += mw
        if role in REPAIR_ROLES:
            source = origin(name)
            if source.startswith(("port ", "net ")):
                key = generic(source)
            else:
                inst, pin = source.split("/")
                if unit_of_name(inst):
                    key = f"{generic(inst)}/{pin}"
                elif role_of(inst, netlist.cells[inst]) in REPAIR_ROLES:
                    key = f"{role_of(inst, netlist.cells[inst])} cell in {unit_forward(inst)}"
                else:
                    key = f"{role_of(inst, netlist.cells[inst])} of {unit_forward(inst)}"
            repair_origins[role][key][0] += 1
            repair_origins[role][key][1] += mw
    if missing:
        sys.exit(f"power_roles: FAIL, {missing} instances of the power table are not in {args.netlist}")

    total = sum(value[1] for value in by_role.values())
    print(f"power_roles: standard cells {total:.3f} mW, macros {macro_mw:.3f} mW")
    print()
    print(f"{'role':30s} {'cells':>7s} {'mW':>8s} {'share':>6s}")
    for label, _ in ROLES:
        count, mw = by_role[label]
        print(f"{label:30s} {count:7d} {mw:8.3f} {100 * mw / total:5.1f}%")
    print()
    units = sorted(by_unit, key=lambda unit: -by_unit[unit])
    short = {label: label.split()[0][:8] for label, _ in ROLES}
    print(f"{'unit':16s} {'mW':>8s} " + " ".join(f"{short[label]:>8s}" for label, _ in ROLES))
    for unit in units:
        print(f"{unit:16s} {by_unit[unit]:8.3f} " + " ".join(f"{by_unit_role[unit][label]:8.3f}" for label, _ in ROLES))
    for role in ("timing repair", "hold and delay cells", "fanout and slew buffers"):
        print()
        print(f"{role}: the nets that called for them, by the driver of the repaired net")
        rows = sorted(repair_origins[role].items(), key=lambda item: -item[1][1])
        for key, (count, mw) in rows[: args.top]:
            print(f"  {key:60s} {count:6d} {mw:8.3f}")
        rest = rows[args.top:]
        if rest:
            print(f"  {'(' + str(len(rest)) + ' more drivers)':60s} {sum(r[1][0] for r in rest):6d} {sum(r[1][1] for r in rest):8.3f}")
    if args.saif:
        register_banks(args, power)


def register_banks(args, power):
    # Rank register banks by power, with their output toggles per clock from the workload's activity
    text = open(args.saif).read()
    duration = re.search(r"\(DURATION (\d+)", text)
    scale = re.search(r"\(TIMESCALE (\d+) ?(\w+)", text)
    if not duration or not scale or scale.group(2) not in ("ps", "ns"):
        sys.exit(f"power_roles: FAIL, no duration or time scale in {args.saif}")
    unit_ns = int(scale.group(1)) * (1e-3 if scale.group(2) == "ps" else 1.0)
    clocks = int(duration.group(1)) * unit_ns / args.period
    toggles = {}
    for match in re.finditer(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)", text, re.M):
        toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    banks = defaultdict(lambda: [0, 0.0, 0, set()])
    missing = []
    for name, (cell, mw) in power.items():
        if not re.match(r"sg13g2_s?df", cell) or name.startswith("spare_"):
            continue
        match = re.match(r"(.*?)\$_(\w+?)_", name)
        register, kind = (match.group(1), match.group(2)) if match else (name, "?")
        if register not in toggles:
            missing.append(register)
            continue
        key = re.sub(r"\[\d+\]", "[]", re.sub(r"g_lane\[\d+\]", "g_lane[*]", register))
        bank = banks[key]
        bank[0] += 1
        bank[1] += mw
        bank[2] += toggles[register]
        bank[3].add("enable" if kind.startswith("DFFE") else "plain")
    print()
    print(f"register banks by power, over {clocks:.0f} clocks of the workload")
    print(f"  {'bank':52s} {'bits':>5s} {'mW':>7s} {'toggles':>8s}  kind")
    for key, (bits, mw, count, kinds) in sorted(banks.items(), key=lambda item: -item[1][1])[: args.top]:
        print(f"  {key:52s} {bits:5d} {mw:7.3f} {count / bits / clocks:8.3f}  {','.join(sorted(kinds))}")
    if missing:
        print(f"  {len(missing)} registers have no activity under their own name and are left out: {' '.join(missing[:6])}")


if __name__ == "__main__":
    main()
