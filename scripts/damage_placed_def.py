#!/usr/bin/env python3
# Damaged placed DEFs for the layout targets

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECKER = Path(__file__).with_name("layout_targets.py")
MACRO = "u_raw_store.u_bank0.u_macro"
MOVED_PIN = "resp_valid"
CUT_CHAIN = 3
CUT_AFTER = 200


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END\s+{name}", text, re.M | re.S)
    return match.start(1), match.end(1)


def turn_macro(text):
    pattern = rf"(^\s*- {re.escape(MACRO)} \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )N( ;)"
    damaged, count = re.subn(pattern, r"\1S\2", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"damage_placed_def: {MACRO} is not upright in the DEF")
    return damaged, f"{MACRO} is turned R180"


def move_pin(text):
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start, end = section(text, "PINS")
    pins = text[start:end]
    statement = re.search(rf"^\s*- {re.escape(MOVED_PIN)} .*? ;$", pins, re.M | re.S)
    shape = re.search(r"LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", statement.group(0))
    top = int(shape.group(1))

    # Put the pin in the middle of the north edge
    x = (die[0] + die[2]) // 2
    y = die[3] - top
    moved = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) N", rf"+ \1 ( {x} {y} ) N", statement.group(0))
    pins = pins[:statement.start()] + moved + pins[statement.end():]
    return text[:start] + pins + text[end:], f"pin {MOVED_PIN} is on the north edge"


def cut_chain(text):
    start, end = section(text, "NETS")
    nets = text[start:end]
    net_of = {}
    members = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?) ;$", nets, re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        members[match.group(1)] = pins
        for pin in pins:
            net_of[pin] = match.group(1)

    # Follow the chain from its scan input by direct Q to SCD nets
    net = net_of[("PIN", f"scan_in[{CUT_CHAIN}]")]
    flop = None
    for _ in range(CUT_AFTER):
        following = [instance for instance, pin in members[net] if pin == "SCD"]
        # Pass through a port buffer or a hold buffer on the way to the first flip-flop
        while not following:
            buffers = [instance for instance, pin in members[net] if pin == "A" and (instance, "X") in net_of]
            if len(buffers) != 1:
                break
            net = net_of[(buffers[0], "X")]
            following = [instance for instance, pin in members[net] if pin == "SCD"]
        if len(following) != 1:
            break
        flop = following[0]
        net = net_of.get((flop, "Q"))
        if net is None:
            break
    if flop is None:
        raise SystemExit(f"damage_placed_def: chain {CUT_CHAIN} has no flip-flop on its scan input")

    # Open the scan input of the flip-flop reached
    connection = f"( {flop} SCD )"
    at = nets.index(connection)
    nets = nets[:at] + nets[at + len(connection):]
    return text[:start] + nets + text[end:], f"chain {CUT_CHAIN} breaks after"


def spare_on_chain(text):
    # Give a chained scan flip-flop a spare's name, as if a spare flip-flop had joined the chain
    start, end = section(text, "NETS")
    link = re.search(r"\( (\S+) SCD \)", text[start:end])
    if not link:
        raise SystemExit("damage_placed_def: no scan flip-flop with a linked scan input")
    flop = link.group(1)
    damaged = re.sub(rf"(?<=[ (]){re.escape(flop)}(?= )", "spare_c99_dff0", text)
    return damaged, "spare flip-flops on the chains"


DAMAGES = [
    ("macro_r180", turn_macro),
    ("resp_pin_north", move_pin),
    ("chain_cut", cut_chain),
    ("spare_on_chain", spare_on_chain),
]


def main():
    parser = argparse.ArgumentParser(description="Damage copies of a placed DEF and see the layout targets fail on each.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--out", required=True, help="folder for the damaged copies")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--core-script", default=None)
    parser.add_argument("--pending", default=None)
    parser.add_argument("--listed-miss", default=None)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.placed).read_text()
    missed = []
    for name, damage in DAMAGES:
        damaged, expected = damage(text)
        path = out / f"{name}.def"
        path.write_text(damaged)
        print(f"damage_placed_def: {name}: wrote {path}, expecting '{expected}'")

        # Run the layout targets on the damaged copy
        result = subprocess.run([sys.executable, str(CHECKER), str(path), "--floorplan", args.floorplan,
                                 "--lef", *args.lef, "--flow", args.flow]
                                + (["--core-script", args.core_script] if args.core_script else [])
                                + (["--pending", args.pending] if args.pending else [])
                                + (["--listed-miss", args.listed_miss] if args.listed_miss else []),
                                capture_output=True, text=True)
        found = [line for line in result.stdout.splitlines() if line.startswith("layout_targets: FAIL") and expected in line]
        if result.returncode == 1 and found:
            print(f"damage_placed_def: {name}: caught, {found[0].removeprefix('layout_targets: ')}")
        else:
            print(f"damage_placed_def: {name}: missed, exit {result.returncode}")
            print(result.stdout + result.stderr)
            missed.append(name)

    if missed:
        print(f"damage_placed_def: FAIL, the layout targets missed {', '.join(missed)}")
        return 1
    print(f"damage_placed_def: PASS, the layout targets caught all {len(DAMAGES)} damaged copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
