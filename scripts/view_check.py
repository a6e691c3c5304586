#!/usr/bin/env python3
# Hand-off view check

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import trace  # noqa: E402
from verilog_netlist import Netlist, NetlistError  # noqa: E402

# Integration notes, section Hand-off views: the agreement asked of the views
TOLERANCE_NS = 0.005
CHECK_LOADS_PF = (0.020, 0.035)
SPACING_UM = 60.0
CLOCKS = {"clk": 8.333, "ring_clk": 40.0}
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
MODE_PORTS = {"func": ["resp_*", "sol_*"], "shift": ["ring_*", "scan_*"]}
OPENROAD = ["openroad", "-exit", "-no_splash", "-threads", "1"]
SESSION_TIMEOUT_S = 900

started = time.time()


def say(text):
    print(f"view_check: {text}", flush=True)


def sha256(*paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def run(command, log, env):
    # Run one session into its log; a crash or a time-out fails the check
    with open(log, "w") as stream:
        try:
            code = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            code = f"a time-out after {SESSION_TIMEOUT_S} s"
    return code


def read_results(path):
    rows = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            rows[(row["kind"], row["port"], row["clock"], row["edge"])] = row["value"]
    return rows


# Pins

def read_pin_order(path):
    order = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("west", "east", "south", "north"):
                raise ValueError(f"cannot read pin order line '{line}'")
            order.append(tuple(fields))
    return order


def read_def_pins(path):
    # Pins of the routed DEF as absolute boxes in database units
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise ValueError(f"no DIEAREA or PINS section in {path}")
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise ValueError(f"pin {name} is not placed in the DEF")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        boxes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if orient == "N":
                box = (x + x1, y + y1, x + x2, y + y2)
            elif orient == "S":
                box = (x - x2, y - y2, x - x1, y - y1)
            elif orient == "E":
                box = (x - y2, y + x1, x - y1, y + x2)
            elif orient == "W":
                box = (x + y1, y - x2, x + y2, y - x1)
            else:
                raise ValueError(f"pin {name} has orientation {orient}")
            boxes.append((layer, box))
        pins[name] = boxes
    return tuple(int(value) for value in die.groups()), pins


def read_shapes(path):
    size = None
    pins = {}
    uses = {}
    obstructions = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            box = tuple(int(row[key]) for key in ("x1", "y1", "x2", "y2"))
            if row["kind"] == "size":
                size = box
            elif row["kind"] == "pin":
                pins.setdefault(row["name"], []).append((row["layer"], box))
                uses[row["name"]] = row["use"]
            elif row["kind"] == "obs":
                obstructions.append((row["layer"], box))
    return size, pins, uses, obstructions


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    touches = {"west": x1 == 0, "east": x2 == width, "south": y1 == 0, "north": y2 == height}
    found = [edge for edge, touching in touches.items() if touching]
    return found[0] if len(found) == 1 else None


def check_pins(shapes_path, def_path, order_path):
    failures = []
    size, lef_pins, uses, obstructions = read_shapes(shapes_path)
    die, def_pins = read_def_pins(def_path)
    order = read_pin_order(order_path)
    width, height = size[2], size[3]
    if (die[2] - die[0], die[3] - die[1]) != (width, height) or die[:2] != (0, 0):
        failures.append(f"abstract is {width} x {height}, the DEF die {die}")

    # Compare the signal pins with the pin order and the DEF
    signals = [name for name in lef_pins if uses[name] not in ("POWER", "GROUND")]
    listed = [name for _, _, name in order]
    for name in sorted(set(signals) ^ set(listed)):
        failures.append(f"{name} is in {'the abstract' if name in signals else 'the pin order'} only")
    along = {}
    for edge, layer, name in order:
        if name not in lef_pins:
            continue
        shapes = lef_pins[name]
        if len(shapes) != 1:
            failures.append(f"{name} has {len(shapes)} shapes in the abstract")
            continue
        lef_layer, box = shapes[0]
        side = edge_of(box, width, height)
        if side != edge:
            failures.append(f"{name} lies on the {side or 'no'} edge, the pin order gives {edge}")
        if lef_layer != layer:
            failures.append(f"{name} is on {lef_layer}, the pin order gives {layer}")
        if def_pins.get(name) != [(lef_layer, box)]:
            failures.append(f"{name} at {lef_layer} {box} in the abstract, {def_pins.get(name)} in the DEF")
        centre = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
        along.setdefault(edge, []).append((centre, name))
    for edge, entries in along.items():
        expected = [name for side, _, name in order if side == edge and name in lef_pins]
        placed = [name for _, name in sorted(entries)]
        if placed != expected:
            first = next(index for index, (a, b) in enumerate(zip(placed, expected)) if a != b)
            failures.append(f"{edge} edge out of order at position {first + 1}: {placed[first]} where the pin order "
                            f"gives {expected[first]}")

    # Check the supply pins and the obstructions
    straps = []
    for name in ("VDD", "VSS"):
        shapes = lef_pins.get(name, [])
        if not shapes or {layer for layer, _ in shapes} != {"TopMetal1"}:
            failures.append(f"supply pin {name} is not on the TopMetal1 straps alone")
        if sorted(shapes) != sorted(def_pins.get(name, [])):
            failures.append(f"supply pin {name} differs from the DEF's straps")
        straps += [box for _, box in shapes]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        if (layer, (0, 0, width, height)) not in obstructions:
            failures.append(f"{layer} is not obstructed over the whole block")
    for layer, box in obstructions:
        if layer not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
            failures.append(f"{layer} is obstructed")
        if layer == "TopMetal1" and any(box[0] < strap[2] and strap[0] < box[2] and box[1] < strap[3] and strap[1] < box[3]
                                        for strap in straps):
            failures.append(f"a TopMetal1 obstruction at {box} covers a supply strap")
    if any(layer == "TopMetal2" for shapes in lef_pins.values() for layer, _ in shapes):
        failures.append("a pin uses TopMetal2")
    say(f"pins: {len(signals)} signal pins and {len(straps)} supply straps in the abstract, "
        f"{len(obstructions)} obstructions, {len(failures)} faults")
    return failures


# Scan chains

def check_scan(handoff):
    failures = []
    netlist = Netlist(os.path.join(handoff, "colobus_spg.v"))
    with open(os.path.join(handoff, "colobus_spg_scan.csv")) as stream:
        chains = list(csv.DictReader(stream))
    with open(os.path.join(handoff, "colobus_spg_scan_order.csv")) as stream:
        order = {}
        for row in csv.DictReader(stream):
            order.setdefault(int(row["chain"]), []).append(row["instance"])
    if len(chains) != netlist.buses["scan_in"][1] - netlist.buses["scan_in"][2] + 1:
        failures.append(f"{len(chains)} chains described, the netlist has {netlist.buses['scan_in']}")
    for row in chains:
        chain = int(row["chain"])
        flops, inversions = trace(netlist, chain)
        flops = [name.lstrip("\\").strip() for name in flops]
        if flops != order.get(chain) or int(row["length"]) != len(flops):
            failures.append(f"chain {chain}: the netlist gives {len(flops)} flip-flops, the description "
                            f"{row['length']} and a different order")
        if inversions % 2:
            failures.append(f"chain {chain} inverts in the netlist")
        if row["shift_clock"] != ("ring_clk" if chain == 8 else "clk"):
            failures.append(f"chain {chain} shifts on {row['shift_clock']}")
    say(f"scan: {len(chains)} chains of {sum(len(flops) for flops in order.values())} flip-flops traced in the "
        f"netlist, {len(failures)} faults")
    return failures


# GDS

def check_gds(handoff, size_dbu, def_file):
    # Every master that the DEF places must have its layout in the GDS. The kit's SRAM layouts hold
    # a few empty cells of their own, so emptiness counts only for the placed masters.
    import klayout.db as db
    layout = db.Layout()
    layout.read(os.path.join(handoff, "colobus_spg.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != ["colobus_spg"]:
        failures.append(f"GDS top cells {tops}")
        return failures
    top = layout.top_cell()
    with open(def_file) as stream:
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", stream.read(), re.M | re.S)
    if not section:
        return [f"no COMPONENTS section in {def_file}"]
    masters = set(re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M))
    empty = sorted(master for master in masters if not layout.has_cell(master) or layout.cell(master).is_empty())
    if empty:
        failures.append(f"{len(empty)} of {len(masters)} placed masters have no layout in the GDS, first {empty[0]}")
    box = top.dbbox()
    width, height = size_dbu[2] / 1000, size_dbu[3] / 1000
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        failures.append(f"GDS reaches {box}, beyond the {width} x {height} um outline")
    say(f"gds: one top cell, {len(masters) - len(empty)} of {len(masters)} placed masters with their layout, "
        f"{box.width():.2f} x {box.height():.2f} um")
    return failures


# Timing

def liberty_ports(path):
    # Direction and related clocks of each pin of the view
    ports = {}
    current = None
    with open(path) as stream:
        for line in stream:
            pin = re.match(r'\s*pin \("?([^")]+)"?\)', line)
            if pin:
                current = ports.setdefault(pin.group(1), {"direction": None, "clocks": []})
                continue
            direction = re.match(r"\s*direction : (\w+);", line)
            if direction and current is not None:
                current["direction"] = direction.group(1)
            related = re.match(r'\s*related_pin : "(\w+)";', line)
            if related and current is not None and related.group(1) not in current["clocks"]:
                current["clocks"].append(related.group(1))
    return ports


def write_harness(path, ports):
    # Three copies with their own ports, named cN_PORT, on one clk and one ring_clk
    buses = {}
    for name, port in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": port["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = ["module harness (clk, ring_clk"]
    declarations = ["  input clk;", "  input ring_clk;"]
    for copy in range(3):
        for base, entry in buses.items():
            if base in CLOCKS:
                continue
            lines.append(f"  , c{copy}_{base}")
            width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
            declarations.append(f"  {entry['direction']} {width}c{copy}_{base};")
    lines.append(");")
    lines += declarations
    for copy in range(3):
        connections = [f"    .{base}({base if base in CLOCKS else f'c{copy}_{base}'})" for base in buses]
        lines.append(f"  colobus_spg u_carrier{copy} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def flat_session(args, work, corner, mode):
    # Flat routed timing of one mode at one corner, kept while its inputs stay the same
    libs = [os.path.join(args.platform, "lib", f"sg13g2_stdcell_{corner}.lib")]
    libs += [os.path.join(args.sram_dir, "lib", f"{sram}_{CORNERS[corner]}.lib") for sram in args.srams]
    spef = os.path.join(args.handoff, f"colobus_spg_{corner}.spef")
    sdc = os.path.join(args.handoff, f"colobus_spg_{mode}_{corner}.sdc")
    for path in libs + [spef, sdc, args.def_file]:
        if not os.path.isfile(path):
            return f"missing {path}"
    out = os.path.join(work, f"flat_{mode}_{corner}.tsv")
    key = sha256(args.def_file, spef, sdc, os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_check.tcl"))
    stamp = out + ".sha256"
    if os.path.isfile(out) and os.path.isfile(stamp) and open(stamp).read() == key:
        return None
    for stale in (out, stamp):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, VIEW_MODE="flat", VIEW_RESULT=out, VIEW_LEFS=" ".join(args.lefs), VIEW_LIBS=" ".join(libs),
               VIEW_DEF=args.def_file, VIEW_SPEF=spef, VIEW_SDC=sdc, VIEW_PORTS=" ".join(MODE_PORTS[mode]),
               VIEW_LOADS=" ".join(str(load) for load in CHECK_LOADS_PF))
    log = out[:-4] + ".log"
    code = run(OPENROAD + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_check.tcl")], log, env)
    if code != 0 or not os.path.isfile(out):
        return f"flat {mode} {corner} session ended with {code}, see {log}"
    with open(stamp, "w") as stream:
        stream.write(key)
    return None


def harness_session(args, work, corner, late, early, tag):
    for path in (late, early, args.lef):
        if not os.path.isfile(path):
            return None, f"missing {path}"
    ports = liberty_ports(late)
    if not ports:
        return None, f"no pin in {late}"
    harness = os.path.join(work, f"harness_{tag}.v")
    write_harness(harness, ports)
    port_clocks = []
    output_clocks = []
    for copy in range(3):
        for name, port in ports.items():
            if name in CLOCKS:
                continue
            if port["direction"] == "input":
                if port["clocks"]:
                    port_clocks += [f"c{copy}_{name}", "{" + " ".join(port["clocks"]) + "}"]
            elif port["clocks"]:
                output_clocks += [f"c{copy}_{name}", port["clocks"][0]]
    out = os.path.join(work, f"harness_{tag}.tsv")
    shapes = os.path.join(work, f"abstract_{tag}.tsv")
    for stale in (out, shapes):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, VIEW_MODE="harness", VIEW_RESULT=out, VIEW_SHAPES=shapes,
               VIEW_LEFS=" ".join([args.lefs[0], args.lef]), VIEW_LATE=late, VIEW_EARLY=early, VIEW_HARNESS=harness,
               VIEW_SPACING=str(SPACING_UM), VIEW_CLOCKS=" ".join(f"{name} {period}" for name, period in CLOCKS.items()),
               VIEW_PORT_CLOCKS=" ".join(port_clocks), VIEW_OUTPUT_CLOCKS=" ".join(output_clocks),
               VIEW_PORTS=" ".join(pattern for patterns in MODE_PORTS.values() for pattern in patterns),
               VIEW_LOADS=" ".join(str(load) for load in CHECK_LOADS_PF))
    log = out[:-4] + ".log"
    code = run(OPENROAD + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_check.tcl")], log, env)
    if code != 0 or not os.path.isfile(out) or not os.path.isfile(shapes):
        return None, f"harness {tag} session ended with {code}, see {log}"
    return (out, shapes), None


def case_analysis(sdc):
    with open(sdc) as stream:
        return set(re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]]+?)\}?\]", stream.read(), re.M))


def compare(work, corner, harness_path, table, handoff):
    # Hold each copy's port timing to the flat timing of its mode
    failures = []
    harness = read_results(harness_path)
    for name, expected in (("unresolved", 0), ("setup_complaints", 0), ("instances", 3)):
        value = harness.get((name, "-", "-", "-"))
        if value is None or int(value) != expected:
            failures.append(f"{corner}: harness {name} is {value}, not {expected}")
    missing = [key for key in harness if key[0] == "missing"]
    if missing:
        failures.append(f"{corner}: harness has no arrival at {len(missing)} outputs, first {missing[0][1]}")
    worst = {}
    compared = 0
    for mode in MODE_PORTS:
        flat = read_results(os.path.join(work, f"flat_{mode}_{corner}.tsv"))
        flat_missing = [key for key in flat if key[0] == "missing"]
        if flat_missing:
            failures.append(f"{corner} {mode}: flat timing has no arrival at {flat_missing[0][1]}")
        if not flat:
            failures.append(f"{corner} {mode}: no flat port timing")
        for (kind, port, clock, edge), value in flat.items():
            if kind == "missing":
                continue
            for copy in range(3):
                key = (kind, f"c{copy}_{port}", clock, edge)
                if key not in harness:
                    failures.append(f"{corner} {mode}: copy {copy} has no {kind} for {port} {clock} {edge}")
                    continue
                difference = float(harness[key]) - float(value)
                compared += 1
                group = (mode, kind, re.sub(r"\[\d+\]$", "", port))
                if group not in worst or abs(difference) > abs(worst[group][0]):
                    worst[group] = (difference, port, edge, float(value))
                if abs(difference) > TOLERANCE_NS:
                    failures.append(f"{corner} {mode}: {kind} of {port} {clock} {edge} is {float(harness[key]):.4f} ns "
                                    f"in copy {copy}, {float(value):.4f} ns flat")
        # A port that the mode holds by case analysis has no flat timing to compare
        held = case_analysis(os.path.join(handoff, f"colobus_spg_{mode}_{corner}.sdc"))
        extra = {(kind, re.sub(r"^c\d_", "", port), clock, edge) for kind, port, clock, edge in harness
                 if port.startswith("c0_") and any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"^c\d_", "", port))
                                                   for pattern in MODE_PORTS[mode])} - set(flat)
        for kind, port, clock, edge in sorted(extra):
            if port in held:
                continue
            failures.append(f"{corner} {mode}: the view has {kind} for {port} {clock} {edge}, flat timing has none")
        skipped = sorted({port for _, port, _, _ in extra if port in held})
        if skipped:
            say(f"timing {corner} {mode}: {', '.join(skipped)} held by case analysis, not compared")
    for (mode, kind, group), (difference, port, edge, value) in sorted(worst.items()):
        table.append((corner, mode, group, kind, port, edge, value, difference))
    say(f"timing {corner}: {compared} values of three copies compared, worst difference "
        f"{max((abs(entry[0]) for entry in worst.values()), default=0) * 1000:.2f} ps, {len(failures)} faults")
    return failures


def check(args, work, lef, views, label):
    # Run every part and return the faults
    os.makedirs(work, exist_ok=True)
    failures = []
    table = []
    args.lef = lef
    for path in [lef, args.def_file, args.pins]:
        if not os.path.isfile(path):
            return [f"missing {path}"], table
    sessions = [(corner, mode) for corner in CORNERS for mode in MODE_PORTS]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        flat = list(pool.map(lambda job: flat_session(args, work, *job), sessions))
        harness = list(pool.map(lambda corner: harness_session(args, work, corner, *views[corner], f"{label}_{corner}"),
                                CORNERS))
    failures += [fault for fault in flat if fault]
    failures += [fault for _, fault in harness if fault]
    if failures:
        return failures, table
    failures += check_pins(harness[0][0][1], args.def_file, args.pins)
    for corner, (paths, _) in zip(CORNERS, harness):
        failures += compare(work, corner, paths[0], table, args.handoff)
    return failures, table


def print_table(table):
    say("worst difference by port group, view less flat (ns)")
    say(f"{'corner':<16} {'mode':<6} {'ports':<10} {'kind':<11} {'worst port':<16} {'edge':<5} {'flat':>8} {'diff':>9}")
    for corner, mode, group, kind, port, edge, value, difference in table:
        say(f"{corner:<16} {mode:<6} {group:<10} {kind:<11} {port:<16} {edge:<5} {value:8.4f} {difference:+9.5f}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as the chip team reads them")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cells and SRAMs")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not shutil.which(OPENROAD[0]):
        say(f"FAIL, {OPENROAD[0]} is not on PATH")
        sys.exit(1)

    lef = os.path.join(args.handoff, "colobus_spg.lef")
    views = {corner: (os.path.join(args.handoff, f"colobus_spg_{corner}_late.lib"),
                      os.path.join(args.handoff, f"colobus_spg_{corner}_early.lib")) for corner in CORNERS}

    if args.selftest:
        selftest(args, lef, views)
        return

    try:
        failures, table = check(args, args.work, lef, views, "views")
        if not failures:
            failures += check_scan(args.handoff)
            size, _, _, _ = read_shapes(os.path.join(args.work, f"abstract_views_{next(iter(CORNERS))}.tsv"))
            failures += check_gds(args.handoff, size, args.def_file)
    except (OSError, ValueError, KeyError, NetlistError, SystemExit) as error:
        failures = [f"stopped: {error!r}"]
        table = []
    print_table(table)
    for failure in failures[:40]:
        say(f"FAIL {failure}")
    if len(failures) > 40:
        say(f"FAIL and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    say(f"{verdict} in {time.time() - started:.0f} s, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    sys.exit(1 if failures else 0)


def selftest(args, lef, views):
    # Damage one view at a time and require the check to fail on it
    work = os.path.join(args.work, "selftest")
    os.makedirs(work, exist_ok=True)
    seen = 0

    # Swap the shapes of two neighbouring west pins in the abstract
    text = open(lef).read()
    ports = {name: re.search(rf"  PIN {re.escape(name)}\n.*?    PORT\n(.*?)    END\n", text, re.S)
             for name in ("resp_data[3]", "resp_data[4]")}
    if not all(ports.values()):
        say("FAIL, the abstract has no resp_data[3] or resp_data[4] port")
        sys.exit(1)
    first, second = ports["resp_data[3]"], ports["resp_data[4]"]
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
               + text[second.end(1):])
    bad_lef = os.path.join(work, "swapped.lef")
    with open(bad_lef, "w") as stream:
        stream.write(swapped)
    failures, _ = check(args, args.work, bad_lef, views, "swapped")
    say(f"selftest: abstract with resp_data[3] and resp_data[4] swapped gives {len(failures)} faults")
    for failure in failures[:3]:
        say(f"selftest:   {failure}")
    seen += any("resp_data[" in failure for failure in failures)

    # Hand in the slow corner's views as the fast ones
    wrong = dict(views)
    wrong["fast_1p32V_m40C"] = views["slow_1p08V_125C"]
    failures, _ = check(args, args.work, lef, wrong, "wrong_corner")
    say(f"selftest: slow views handed in as the fast ones give {len(failures)} faults")
    for failure in failures[:3]:
        say(f"selftest:   {failure}")
    seen += any(failure.startswith("fast_1p32V_m40C") for failure in failures)

    if seen == 2:
        say(f"selftest: PASS, both damaged inputs failed, in {time.time() - started:.0f} s")
        sys.exit(0)
    say("selftest: FAIL, a damaged input passed")
    sys.exit(1)


if __name__ == "__main__":
    main()
