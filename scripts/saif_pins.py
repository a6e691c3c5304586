#!/usr/bin/env python3
# Net activity to pin activity

import argparse
import re
import sys

from verilog_netlist import Netlist, NetlistError

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
SAIF_ID = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")


def fail(message):
    print(f"saif_pins: FAIL {message}")
    sys.exit(1)


def parse(text):
    # Build nested lists from the parenthesized text
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("unbalanced ')'")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced '('")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def find_scope(node, path):
    # Follow INSTANCE entries down the given path
    for name in path:
        for child in node:
            if isinstance(child, list) and len(child) > 1 and child[0] == "INSTANCE" and unescape(child[1]) == name:
                node = child
                break
        else:
            return None
    return node


def net_states(scope):
    states = {}
    for child in scope:
        if not (isinstance(child, list) and child and child[0] == "NET"):
            continue
        for entry in child[1:]:
            name = unescape(entry[0])
            values = {item[0]: item[1] for item in entry[1:] if isinstance(item, list) and len(item) == 2}
            if not {"T0", "T1", "TC"} <= values.keys():
                raise ValueError(f"net {name} lacks T0, T1 or TC")
            states[name] = values
    return states


def main():
    parser = argparse.ArgumentParser(description="Write the activity of every cell pin from the activity of the nets")
    parser.add_argument("saif", help="SAIF of the simulation, with the design's nets")
    parser.add_argument("netlist")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, with /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        tree = parse(open(args.saif).read())
    except (OSError, NetlistError, ValueError) as error:
        fail(str(error))

    # Find the header and the design's nets
    saif = next((node for node in tree if isinstance(node, list) and node and node[0] == "SAIFILE"), None)
    if saif is None:
        fail(f"{args.saif} has no SAIFILE")
    header = {node[0]: node[1:] for node in saif if isinstance(node, list) and node and node[0] != "INSTANCE"}
    if "DURATION" not in header or "TIMESCALE" not in header:
        fail(f"{args.saif} has no DURATION or TIMESCALE")
    scope = find_scope(saif, args.scope.split("/"))
    if scope is None:
        fail(f"{args.saif} has no scope {args.scope}")
    try:
        states = net_states(scope)
    except (ValueError, IndexError) as error:
        fail(f"{args.saif}: {error}")
    print(f"saif_pins: {len(states)} nets in {args.scope}, duration {header['DURATION'][0]} "
          f"{''.join(header['TIMESCALE'])}")

    # Give each net that a repeater drives the activity of the repeater's input
    derived = 0
    for start in netlist.repeated:
        chain = []
        source = start
        while source not in states and source in netlist.repeated and source not in chain:
            chain.append(source)
            source = netlist.repeated[source][0]
        if source not in states:
            continue
        for repeated in reversed(chain):
            source, inverts = netlist.repeated[repeated]
            values = dict(states[source])
            if inverts:
                values["T0"], values["T1"] = values["T1"], values["T0"]
            states[repeated] = values
            derived += 1
    print(f"saif_pins: {derived} nets driven by buffers and inverters take their input's activity")

    # Give each connected cell pin the activity of its net
    pins = 0
    found = 0
    lost = []
    lines = []
    for instance, connections in netlist.pins.items():
        if not SAIF_ID.match(instance):
            lost.append(instance)
            continue
        entries = []
        for pin, net in connections.items():
            pins += 1
            values = states.get(net)
            if values is None:
                continue
            found += 1
            entries.append(f"   ({pin} (T0 {values['T0']}) (T1 {values['T1']}) (TC {values['TC']}))")
        if entries:
            lines.append(f"  (INSTANCE {instance}\n   (NET\n" + "\n".join(entries) + "\n   )\n  )")

    # Keep the ports, which are nets of the scope
    ports = [f"   ({name} (T0 {values['T0']}) (T1 {values['T1']}) (TC {values['TC']}))"
             for name, values in states.items() if name in netlist.ports]
    if len(ports) != len(netlist.ports):
        fail(f"{len(netlist.ports) - len(ports)} of {len(netlist.ports)} ports are not in the trace")
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {' '.join(header['TIMESCALE'])})\n(DURATION {header['DURATION'][0]})\n")
        out.write(" (INSTANCE design\n  (NET\n" + "\n".join(ports) + "\n  )\n")
        out.write("\n".join(lines) + "\n )\n)\n")
    print(f"saif_pins: {found} of {pins} cell pins have activity")
    if lost:
        print(f"saif_pins: {len(lost)} instances have names that SAIF cannot carry, first {lost[0]}")


if __name__ == "__main__":
    main()
