#!/usr/bin/env python3
# Scan netlist for the ECO

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from verilog_netlist import CONNECTION, INSTANCE, KEYWORDS, Netlist, NetlistError, clean  # noqa: E402
import scan_chains  # noqa: E402

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SIMPLE = re.compile(r"^[A-Za-z_]\w*$")


def say(message):
    print(f"scan_netlist: {message}")


def fail(message):
    print(f"scan_netlist: FAIL {message}")
    sys.exit(1)


def register_name(instance):
    # Give a register's source name, without the suffix that synthesis appends
    return instance.split("$")[0]


def verilog_name(name, buses):
    # Write a net or instance name as Verilog, escaped where it needs to be
    if SIMPLE.match(name):
        return name
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    if match and match.group(1) in buses:
        return name
    return "\\" + name + " "


def read_def_places(path):
    # Read the placed location of every component, in DEF units
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"no placed component in {path}")
    return places


def drivers_of(netlist):
    driver = {}
    for name, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = (name, pin)
    return driver


def clock_root(netlist, driver, net):
    # Follow a clock net back through buffers and clock gates to its port
    for _ in range(20):
        if net in netlist.ports:
            return net
        if net not in driver:
            return None
        instance, _ = driver[net]
        pins = netlist.pins[instance]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Give a synthesized netlist the scan chains of the routed design")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL, from synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed design, for locations")
    parser.add_argument("--out", required=True, help="scan netlist to write")
    parser.add_argument("--report", required=True, help="list of new and changed registers and chain links")
    parser.add_argument("--carry", default=None,
                        help="name prefix of routed cells that no register reads, such as spares, to carry over as they are")
    parser.add_argument("--same-unit", action="store_true",
                        help="link each new register between two registers of its own unit where a chain has such a link")
    args = parser.parse_args()

    try:
        synth = Netlist(args.synth)
        layout = Netlist(args.layout)
    except NetlistError as error:
        fail(str(error))
    say(f"{len(synth.cells)} cells in {args.synth}, {len(layout.cells)} in {args.layout}")
    places = read_def_places(args.def_file)

    # Set aside the cells to carry over, with their tie nets
    carried = sorted(name for name in layout.cells if args.carry and name.startswith(args.carry))
    if args.carry and not carried:
        fail(f"no cell of {args.layout} starts with {args.carry}")
    for name in carried:
        if name in synth.cells:
            fail(f"{name} is in the new netlist already")
        for pin, net in layout.pins[name].items():
            if not net.startswith(args.carry) and pin.split("[")[0] not in OUTPUT_PINS:
                fail(f"carried cell {name} reads {net} on {pin}, which it does not carry")
    carried_set = set(carried)
    if carried:
        say(f"{len(carried)} cells starting with {args.carry} carried over")

    # Trace the chains of the routed design
    _, high, low = layout.buses["scan_in"]
    chains = [scan_chains.trace(layout, chain)[0] for chain in range(high - low + 1)]
    say("chains of the routed design: " + ", ".join(str(len(chain)) for chain in chains))

    # Sort the synthesized registers into kept and new
    layout_registers = {register_name(name): name for name, cell in layout.cells.items()
                        if "SCD" in layout.pins[name] and name not in carried_set}
    synth_registers = {name for name, cell in synth.cells.items() if cell in SCAN_TWIN}
    gone = sorted(set(layout_registers) - {register_name(name) for name in synth_registers})
    if gone:
        fail(f"{len(gone)} registers of the routed design are not in the new netlist, first {gone[0]}")
    new = sorted(name for name in synth_registers if register_name(name) not in layout_registers)
    say(f"{len(synth_registers)} registers, {len(new)} new")

    # Find the kept registers whose input logic reads a new register
    driver = drivers_of(synth)
    changed = []
    new_outputs = {synth.pins[name].get("Q") for name in new}
    for name in sorted(synth_registers - set(new)):
        stack = [synth.pins[name].get("D")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in new_outputs:
                changed.append(name)
                break
            if net in driver:
                source, _ = driver[net]
                if synth.cells[source] not in SCAN_TWIN and not synth.cells[source].startswith(("RM_",) + CLOCK_GATES):
                    stack.extend(net for pin, net in synth.pins[source].items() if pin.split("[")[0] not in OUTPUT_PINS)
    say(f"{len(changed)} kept registers read a new one: {', '.join(register_name(name) for name in changed)}")

    # Place each new register where the registers around it lie
    def neighbours(name, depth):
        found = []
        frontier = [name]
        seen = {name}
        for level in range(depth):
            following = []
            for instance in frontier:
                for pin, net in synth.pins[instance].items():
                    if pin in ("CLK", "RESET_B"):
                        continue
                    for other, _ in synth.loads.get(net, []) + ([driver[net]] if net in driver else []):
                        if other in seen:
                            continue
                        seen.add(other)
                        if register_name(other) in layout_registers:
                            found.append((layout_registers[register_name(other)], level + 1))
                        elif synth.cells[other] not in SCAN_TWIN:
                            following.append(other)
            frontier = following
        return found

    location = {}
    for name in new:
        found = neighbours(name, 8)
        weights = [(places[other], 1.0 / level) for other, level in found if other in places]
        if not weights:
            fail(f"new register {name} has no placed register within eight cells")
        total = sum(weight for _, weight in weights)
        location[name] = (sum(x * weight for (x, _), weight in weights) / total,
                          sum(y * weight for (_, y), weight in weights) / total)

    # Keep each new synchronizer's stages together
    def is_first_stage(name):
        return bool(re.search(r"u_sync_\w+\.stage1", name)) or bool(re.search(r"u_(ring_)?rst_sync", name))

    units = []
    taken = set()
    for name in new:
        if name in taken:
            continue
        members = [name]
        if is_first_stage(register_name(name)):
            partners = [other for other, pin in synth.loads.get(synth.pins[name]["Q"], [])
                        if pin == "D" and other in synth_registers]
            if len(partners) != 1 or partners[0] not in new:
                fail(f"first stage {name} does not feed one new second stage")
            members.append(partners[0])
        taken.update(members)
        units.append(members)

    # Insert each unit into the nearest link of a chain of its own clock
    port_of_chain = ["clk"] * (len(chains) - 1) + ["ring_clk"]
    insertions = defaultdict(list)
    for members in units:
        port = clock_root(synth, driver, synth.pins[members[0]]["CLK"])
        x, y = location[members[0]]
        unit = members[0].split(".")[0]

        def inside(previous, following):
            return previous is not None and previous.split(".")[0] == unit and following.split(".")[0] == unit

        own_links = args.same_unit and any(
            inside(flops[position - 1] if position else None, flops[position])
            for chain, flops in enumerate(chains) if port_of_chain[chain] == port for position in range(len(flops)))
        best = None
        for chain, flops in enumerate(chains):
            if port_of_chain[chain] != port:
                continue
            for position in range(len(flops)):
                previous = flops[position - 1] if position else None
                following = flops[position]
                if previous and is_first_stage(register_name(previous)):
                    continue
                if own_links and not inside(previous, following):
                    continue
                ax, ay = places[previous] if previous else places[following]
                bx, by = places[following]
                cost = math.dist((ax, ay), (x, y)) + math.dist((x, y), (bx, by)) - math.dist((ax, ay), (bx, by))
                if best is None or cost < best[0]:
                    best = (cost, chain, position)
        if best is None:
            fail(f"no chain on {port} for {members[0]}")
        insertions[(best[1], best[2])].append(members)
    for (chain, position), groups in sorted(insertions.items(), reverse=True):
        flops = chains[chain]
        anchor = places[flops[position - 1]] if position else places[flops[position]]
        groups.sort(key=lambda members: math.dist(anchor, location[members[0]]))
        for members in reversed(groups):
            flops[position:position] = members

    # Rewrite the netlist with scan flip-flops and the chains
    text = Path(args.synth).read_text()
    previous_net = {}
    for chain, flops in enumerate(chains):
        net = f"scan_in_buffer_net_{chain}"
        for flop in flops:
            synth_flop = flop if flop in synth.cells else None
            if synth_flop is None:
                matches = [name for name in synth_registers if register_name(name) == register_name(flop)]
                if len(matches) != 1:
                    fail(f"register {flop} of chain {chain} is not in the new netlist once")
                synth_flop = matches[0]
            previous_net[synth_flop] = net
            net = synth.pins[synth_flop]["Q"]
        chains[chain] = (flops, net)

    buses = set(synth.buses)
    out = []
    position = 0
    scan_out_ties = {f"scan_out[{chain}]" for chain in range(len(chains))}
    for match in INSTANCE.finditer(text):
        cell, raw_name, body = match.group(1), match.group(2), match.group(3)
        if cell in KEYWORDS:
            continue
        name = clean(raw_name)
        out.append(text[position:match.start()])
        position = match.end()
        pins = synth.pins.get(name, {})
        if cell.startswith("sg13g2_tie") and set(pins.values()) & scan_out_ties:
            continue
        if name in synth_registers:
            master = SCAN_TWIN[cell]
            kept = layout_registers.get(register_name(name))
            if kept:
                master = layout.cells[kept]
            scan = (f",\n    .SCD({verilog_name(previous_net[name], buses)}),\n"
                    f"    .SCE(scan_en)\n  );")
            block = match.group(0)
            block = block[block.index(cell) + len(cell):]
            block = re.sub(r"\s*\)\s*;\s*$", "", block)
            out.append(f"  {master}{block}{scan}")
            continue
        out.append(match.group(0))
    tail = text[position:]

    # Add the scan pin buffers that the routed design has
    extra = []
    for chain, (flops, last_net) in enumerate(chains):
        extra.append(f"  wire scan_in_buffer_net_{chain};\n"
                     f"  sg13g2_buf_2 scan_in_buffer_{chain} (\n    .A(scan_in[{chain}]),\n"
                     f"    .X(scan_in_buffer_net_{chain})\n  );\n"
                     f"  sg13g2_buf_2 scan_out_buffer_{chain} (\n    .A({verilog_name(last_net, buses)}),\n"
                     f"    .X(scan_out[{chain}])\n  );\n")
    carried_nets = sorted({net for name in carried for net in layout.pins[name].values()})
    if carried:
        extra.append("".join(f"  wire {verilog_name(net, buses)};\n" for net in carried_nets))
    for name in carried:
        connections = ",\n    ".join(f".{pin}({verilog_name(net, buses)})" for pin, net in layout.pins[name].items())
        extra.append(f"  {layout.cells[name]} {verilog_name(name, buses)} (\n    {connections}\n  );\n")
    end = tail.rindex("endmodule")
    result = "".join(out) + tail[:end] + "".join(extra) + tail[end:]
    Path(args.out).write_text("// generated by eco/scan_netlist.py from the synthesized netlist; do not edit\n" + result)

    # Check the result by tracing its chains
    try:
        written = Netlist(args.out)
    except NetlistError as error:
        fail(str(error))
    lengths = []
    for chain in range(len(chains)):
        flops, _ = scan_chains.trace(written, chain)
        lengths.append(len(flops))
    say("chains of the scan netlist: " + ", ".join(str(length) for length in lengths))
    if sum(lengths) != len(synth_registers):
        fail(f"{sum(lengths)} flip-flops on the chains, {len(synth_registers)} registers")

    with open(args.report, "w") as report:
        report.write("# new registers\n")
        for name in new:
            report.write(f"new {register_name(name)} {SCAN_TWIN[synth.cells[name]]}\n")
        report.write("# kept registers whose input logic changed\n")
        for name in changed:
            report.write(f"changed {register_name(name)}\n")
        report.write("# chain links\n")
        for (chain, position), groups in sorted(insertions.items()):
            flops = chains[chain][0]
            for members in groups:
                index = flops.index(members[0])
                before = flops[index - 1] if index else f"scan_in[{chain}]"
                after = flops[index + len(members)] if index + len(members) < len(flops) else f"scan_out[{chain}]"
                report.write(f"chain {chain} {before} -> {' -> '.join(register_name(m) for m in members)} -> {after}\n")
    say(f"wrote {args.out} and {args.report}")


if __name__ == "__main__":
    main()
