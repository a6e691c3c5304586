#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
from pathlib import Path
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = "Metal5"
STRAP_LAYERS = {"Metal5", "TopMetal1"}
CHIP_LAYER = "TopMetal2"
CLK_CHAINS = 8

PIN_SIDES = [
    ("resp_*", "west"),
    ("sol_*", "east"),
    ("ring_*", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]

# Rows of the floorplan, north to south
MACRO_ROWS = [
    ("u_raw_store.u_bank0.u_macro", "N", "south"),
    ("u_raw_store.u_bank1.u_macro", "N", "south"),
    ("u_raw_store.u_bank2.u_macro", "FS", "north"),
    ("u_raw_store.u_bank3.u_macro", "FS", "north"),
    ("u_bin_buffer.u_slice0.u_macro", "N", "south"),
    ("u_bin_buffer.u_slice1.u_macro", "N", "south"),
    ("u_bin_buffer.u_slice2.u_macro", "FS", "north"),
    ("u_bin_buffer.u_slice3.u_macro", "FS", "north"),
    ("u_bin_buffer.u_slice4.u_macro", "FS", "north"),
    ("u_output.u_reorder.u_macro", "FS", "north"),
]
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# Orientations as maps of (x, y)
ORIENT_MAPS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"layout_targets: FAIL {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def transform_rect(rect, orient, origin=(0, 0)):
    corners = [ORIENT_MAPS[orient](x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(paths):
    layers = []
    vias = {}
    macros = {}
    for path in paths:
        macro = None
        pin = None
        via = None
        for raw in open(path):
            line = raw.split("#")[0].strip()
            words = line.replace(";", " ;").split()
            if not words:
                continue
            key = words[0].upper()
            if macro is None and via is None and key == "LAYER" and len(words) >= 2 and words[1] != ";":
                layer_name = words[1]
                continue
            if macro is None and via is None and key == "TYPE" and words[1].upper() in ("ROUTING", "CUT"):
                layers.append(layer_name)
                continue
            if macro is None and key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
                continue
            if via is not None:
                if key == "LAYER":
                    vias[via].add(words[1])
                elif key == "END" and len(words) >= 2 and words[1] == via:
                    via = None
                continue
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1].upper()
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1].upper()
            elif pin is not None and key == "USE":
                pin["use"] = words[1].upper()
            elif pin is not None and key == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif key == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin_name:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
                    pin = None
    return layers, vias, macros


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


# Read point groups, where '*' repeats the last coordinate
def points(words, start):
    found = []
    index = start
    last = (0, 0)
    while index + 3 < len(words) and words[index] == "(":
        x = last[0] if words[index + 1] == "*" else int(words[index + 1])
        y = last[1] if words[index + 2] == "*" else int(words[index + 2])
        extension = 1 if words[index + 3] != ")" else 0
        last = (x, y)
        found.append(last)
        index += 4 + extension
    return found, index


def read_def(path):
    text = open(path).read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": [], "vias": {}}
    design["dbu"] = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        design["rows"].append(tuple(int(row.group(i)) for i in (2, 3, 5, 6, 7, 8)))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match.group(1).split() if match else []

    # Read the generated vias
    for words in statements(section("VIAS")):
        if "LAYERS" in words:
            at = words.index("LAYERS")
            design["vias"][words[1]] = set(words[at + 1:at + 4])
        else:
            design["vias"][words[1]] = {words[i + 1] for i, word in enumerate(words) if word in ("RECT", "POLYGON")}

    # Read the instances
    for words in statements(section("COMPONENTS")):
        entry = {"master": words[2], "status": "UNPLACED", "location": None, "orient": "N"}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                entry["status"] = status
                entry["location"] = (int(words[at + 2]), int(words[at + 3]))
                entry["orient"] = words[at + 5]
        design["components"][words[1]] = entry

    # Read the ports and their shapes
    for words in statements(section("PINS")):
        pin = {"net": None, "use": "SIGNAL", "direction": "INPUT", "shapes": []}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "PORT":
                pin["shapes"].extend(shapes)
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners, index = points(words, index)
                shapes.append([layer, corners[0] + corners[1], None])
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
                for shape in shapes:
                    if shape[2] is None:
                        shape[1] = transform_rect(shape[1], orient, origin)
                        shape[2] = origin
                index += 6
                continue
            index += 1
        pin["shapes"].extend(shapes)
        design["pins"][words[1]] = pin

    # Read the nets, their pins and their routed layers
    for kind in ("NETS", "SPECIALNETS"):
        for words in statements(section(kind)):
            connections = []
            index = 2
            while index + 2 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index = words.index(")", index) + 1
            wires = []
            while index < len(words):
                word = words[index]
                if word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    wires.append({"layer": words[index + 1], "shape": word, "points": 0, "vias": []})
                if word not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or index + 1 >= len(words):
                    index += 1
                    continue
                wire = {"layer": words[index + 1], "shape": "", "points": 0, "vias": []}
                index += 2
                while index < len(words) and words[index] != "NEW":
                    word = words[index]
                    if word == "+":
                        if words[index + 1] != "SHAPE":
                            break
                        wire["shape"] = words[index + 2]
                        index += 3
                    elif word == "(":
                        wire["points"] += 1
                        index = words.index(")", index) + 1
                    elif word in ("MASK", "STYLE", "TAPERRULE"):
                        index += 2
                    elif word in ("TAPER", "RECT", "VIRTUAL") or re.fullmatch(r"-?\d+", word):
                        index += 1
                    else:
                        wire["vias"].append(word)
                        index += 1
                wires.append(wire)
            net = {"name": words[1], "connections": connections, "wires": wires}
            if kind == "NETS":
                design["nets"][words[1]] = net
            else:
                design["special"].append(net)
    return design


def instance_box(design, macros, name):
    entry = design["components"][name]
    width, height = macros[entry["master"]]["size"]
    dbu = design["dbu"]
    width = round(width * dbu)
    height = round(height * dbu)
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["location"]
    return (x, y, x + width, y + height)


def read_make_setting(path, name):
    for line in open(path):
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", line)
        if match:
            return match.group(1).strip()
    return None


def check_utilization(floorplan, macros, core_script):
    core = row_box(floorplan)
    dbu = floorplan["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    for entry in floorplan["components"].values():
        width, height = macros[entry["master"]]["size"]
        if macros[entry["master"]]["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = cell_area / (core_area - macro_area)
    missed = []
    print(f"layout_targets: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    print(f"layout_targets: utilization {100 * utilization:.1f}% at the start of placement")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        missed.append(f"utilization {100 * utilization:.1f}% is not {100 * UTILIZATION:.1f}% +- "
                      f"{100 * UTILIZATION_TOLERANCE:.0f}")

    # Read the core script that the flow runs, and the base script that it sources
    setting = None
    fixed = {}
    scripts = [Path(core_script)]
    for script in scripts:
        for line in script.read_text().splitlines():
            match = re.match(r"\s*set\s+utilization\s+([\d.]+)", line)
            if match:
                setting = float(match.group(1))
            match = re.match(r"\s*set\s+core_(width|height)\s+([\d.]+)\s*$", line)
            if match:
                fixed[match.group(1)] = float(match.group(2))
            if re.match(r"\s*source\s.*core_size\.tcl\]?\s*$", line) and script == Path(core_script):
                scripts.append(script.parent.parent / "core_size.tcl")
    print(f"layout_targets: {core_script} sizes the core for {setting}"
          + (f", then keeps a fixed core of {fixed.get('width')} x {fixed.get('height')} um" if fixed else ""))
    if setting is None or abs(setting - UTILIZATION) > 1e-9:
        missed.append(f"{core_script} sizes the core for {setting}, not {UTILIZATION}")
    if fixed:
        missed.append(f"{core_script} keeps a fixed core of {fixed.get('width')} x {fixed.get('height')} um "
                      f"in place of one sized for {UTILIZATION}")
    return missed


def report_misses(missed, pending, key):
    """Fail each miss, unless signoff/pending lists it under the key; a listed key must still miss."""
    listed = None
    if key:
        rows = [line.split(None, 1) for line in Path(pending).read_text().splitlines() if line.strip()]
        listed = next((row[1] for row in rows if row[0] == key and len(row) > 1), None)
    if key and listed is None:
        print(f"layout_targets: {key} is not listed in {pending}")
    for message in missed:
        if listed is not None:
            print(f"layout_targets: MISS {message} (listed in {pending} as {key})")
        else:
            fail(message)
    if listed is not None and not missed:
        fail(f"{key} is listed in {pending}, but the utilization targets are met: remove the row")
    return len(missed) if listed is not None else 0


# Take the row height from the row pitch, since a DEF row gives only its sites
def row_height(design):
    heights = sorted({row[1] for row in design["rows"]})
    return min(b - a for a, b in zip(heights, heights[1:]))


def row_boxes(design):
    height = row_height(design)
    return [(x, y, x + count_x * step_x, y + height) for x, y, count_x, count_y, step_x, step_y in design["rows"]]


def row_box(design):
    boxes = row_boxes(design)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_keepouts(design, macros, halo):
    dbu = design["dbu"]
    halo_x, halo_y = (round(value * dbu) for value in halo)
    blocks = [name for name, entry in design["components"].items() if macros[entry["master"]]["class"] == "BLOCK"]
    zones = []
    for name in blocks:
        box = instance_box(design, macros, name)
        zones.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))

    # Look for rows that run through a halo
    for block, zone in zones:
        rows = [box for box in row_boxes(design) if overlaps(box, zone)]
        if rows:
            fail(f"{len(rows)} rows run through the halo of {block}, first at y {rows[0][1] / dbu:.2f} um")

    # Look for cells inside a halo
    intruders = defaultdict(list)
    for name, entry in design["components"].items():
        if macros[entry["master"]]["class"] == "BLOCK" or entry["location"] is None:
            continue
        box = instance_box(design, macros, name)
        for block, zone in zones:
            if overlaps(box, zone):
                intruders[block].append(name)
    for block, names in sorted(intruders.items()):
        fail(f"{len(names)} cells inside the halo of {block}, first {names[0]}")
    print(f"layout_targets: halos of {halo[0]} x {halo[1]} um around {len(blocks)} macros checked")


def pin_sides(design, shapes):
    die = design["die"]
    box = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
           max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
    sides = set()
    if box[0] <= die[0]:
        sides.add("west")
    if box[2] >= die[2]:
        sides.add("east")
    if box[1] <= die[1]:
        sides.add("south")
    if box[3] >= die[3]:
        sides.add("north")
    return sides, box


def check_pins(design):
    die = design["die"]
    counted = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
            continue
        sides, box = pin_sides(design, pin["shapes"])
        if "north" in sides:
            fail(f"pin {name} is on the north edge")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), base)), None)
        if wanted is None:
            fail(f"pin {name} has no side in the floorplan")
        elif sides != {wanted}:
            fail(f"pin {name} is on {' and '.join(sorted(sides)) or 'no edge'}, not {wanted}")
        counted[wanted] += 1
        if name == "clk":
            third = (die[2] - die[0]) / 3
            center = (box[0] + box[2]) / 2
            if not die[0] + third <= center <= die[2] - third:
                fail(f"clk at x {center / design['dbu']:.2f} um is outside the middle third of the south edge")
            print(f"layout_targets: clk at x {center / design['dbu']:.2f} of {(die[2] - die[0]) / design['dbu']:.2f} um")
    print("layout_targets: pins " + ", ".join(f"{count} {side}" for side, count in sorted(counted.items())))


# Find the edge that holds the signal pins, as a direction in the macro's own frame
def pin_edge(macro):
    width, height = macro["size"]
    votes = defaultdict(int)
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            distances = {(0, -1): rect[1], (0, 1): height - rect[3], (-1, 0): rect[0], (1, 0): width - rect[2]}
            votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get) if votes else None


def check_macros(design, macros):
    directions = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}
    core = row_box(design)
    reach = 10 * design["dbu"]
    boxes = {name: instance_box(design, macros, name) for name, entry in design["components"].items()
             if macros[entry["master"]]["class"] == "BLOCK"}
    planned = {name for name, _, _ in MACRO_ROWS}
    for name in sorted(set(boxes) - planned):
        fail(f"macro {name} is not in the floorplan")
    for name, orient, facing in MACRO_ROWS:
        if name not in boxes:
            fail(f"macro {name} is missing")
            continue
        entry = design["components"][name]
        actual = entry["orient"]
        if actual not in ("N", "FS"):
            fail(f"macro {name} is turned {ORIENT_NAMES.get(actual, actual)}, not R0 or MX")
        edge = pin_edge(macros[entry["master"]])
        if edge is None:
            fail(f"macro {name} has no signal pins in its view")
            continue
        faces = directions.get(ORIENT_MAPS[actual](*edge))
        if actual != orient or faces != facing:
            fail(f"macro {name} is {ORIENT_NAMES.get(actual, actual)} with pins facing {faces}, "
                 f"the floorplan has {ORIENT_NAMES[orient]} facing {facing}")
            continue

        # Look past the pin edge for the band
        box = boxes[name]
        if faces == "south":
            strip = (box[0], box[1] - reach, box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], box[3] + reach)
        if strip[1] < core[1] or strip[3] > core[3]:
            fail(f"macro {name} has its pins on the core edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(strip, other_box):
                fail(f"macro {name} has its pins against {other}")
    print(f"layout_targets: {len(boxes)} macros against the floorplan table")


def connections_by_net(design):
    pins_of = {}
    for net in design["nets"].values():
        for instance, pin in net["connections"]:
            pins_of[(instance, pin)] = net["name"]
    return pins_of


def driver_of(design, macros, net_name):
    for instance, pin in design["nets"][net_name]["connections"]:
        if instance == "PIN":
            if design["pins"][pin]["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        master = macros[design["components"][instance]["master"]]
        if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (instance, pin)
    return None


def clock_port(design, macros, pins_of, instance):
    net_name = pins_of.get((instance, "CLK"))
    for _ in range(30):
        if net_name is None:
            return None
        driver = driver_of(design, macros, net_name)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = design["components"][driver[0]]["master"]
        through = "CLK" if "CLK" in macros[master]["pins"] else "A"
        net_name = pins_of.get((driver[0], through))
    return None


def check_chains(design, macros, chains):
    pins_of = connections_by_net(design)
    port_nets = {pin: entry["net"] for pin, entry in design["pins"].items()}
    scan_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("sg13g2_sdf")}
    # Spare flip-flops (release 2.0 places them with the design) stay off the chains on tied nets
    spare_flops = {name for name in scan_flops if re.match(r"spare_c\d+_", name)}
    scan_flops -= spare_flops
    seen = defaultdict(list)
    lengths = []
    for chain in range(chains):
        clock = "clk" if chain < CLK_CHAINS else "ring_clk"
        net_name = port_nets.get(f"scan_in[{chain}]")
        end_pin = f"scan_out[{chain}]"
        flops = []
        while net_name in design["nets"]:
            reached = [net_name]
            next_flops = []
            ended = False

            # Follow buffers and inverters to the next scan input
            for current in reached:
                for instance, pin in design["nets"][current]["connections"]:
                    if instance == "PIN":
                        ended = ended or pin == end_pin
                        continue
                    master = design["components"][instance]["master"]
                    if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                        output = "X" if "_buf_" in master else "Y"
                        following = pins_of.get((instance, output))
                        if following and following not in reached:
                            reached.append(following)
                    elif pin == "SCD":
                        next_flops.append(instance)
            if ended and not next_flops:
                break
            if len(next_flops) != 1:
                fail(f"chain {chain} breaks after {len(flops)} flip-flops")
                break
            flop = next_flops[0]
            if flop in flops:
                fail(f"chain {chain} loops back to {flop}")
                break
            flops.append(flop)
            net_name = pins_of.get((flop, "Q"))
        else:
            fail(f"chain {chain} has no scan_in net or breaks after {len(flops)} flip-flops")
        for flop in flops:
            seen[flop].append(chain)
        off_clock = [flop for flop in flops if clock_port(design, macros, pins_of, flop) != clock]
        if off_clock:
            fail(f"chain {chain} has {len(off_clock)} flip-flops off {clock}, first {off_clock[0]}")
        if flops and re.search(r"u_sync_[^.]*\.stage1(\$|$)", flops[-1]):
            fail(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
        lengths.append(len(flops))
    print(f"layout_targets: chains of {' '.join(str(length) for length in lengths)} flip-flops")
    clk_lengths = lengths[:CLK_CHAINS]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        fail(f"clk chains differ by more than one: {clk_lengths}")
    twice = [flop for flop, on in seen.items() if len(on) > 1]
    if twice:
        fail(f"{len(twice)} flip-flops on several chains, first {twice[0]}")
    chained_spares = sorted(spare_flops & set(seen))
    if chained_spares:
        fail(f"{len(chained_spares)} spare flip-flops on the chains, first {chained_spares[0]}")
    elif spare_flops:
        print(f"layout_targets: {len(spare_flops)} spare flip-flops off the chains")
    unchained = sorted(scan_flops - set(seen))
    if unchained:
        fail(f"{len(unchained)} of {len(scan_flops)} scan flip-flops on no chain, first {unchained[0]}")
    print(f"layout_targets: {len(seen)} of {len(scan_flops)} scan flip-flops on chains")


def check_layers(design, layers, lef_vias, min_layer, max_layer):
    order = {name: index for index, name in enumerate(layers)}
    top = order[TOP_SIGNAL_LAYER]
    print(f"layout_targets: flow routes signals on {min_layer} to {max_layer}")
    if min_layer not in order or max_layer not in order:
        fail(f"routing layers {min_layer} to {max_layer} are not in the technology")
    elif not order["Metal1"] <= order[min_layer] <= order[max_layer] <= top:
        fail(f"routing layers {min_layer} to {max_layer} leave Metal1 to {TOP_SIGNAL_LAYER}")
    vias = dict(lef_vias)
    vias.update(design["vias"])

    def wire_layers(wire):
        names = {wire["layer"]}
        for via in wire["vias"]:
            names |= vias.get(via, {via})
        return names

    def highest(wire):
        return max(wire_layers(wire), key=lambda name: order.get(name, 99))

    # Check signal pins and wires
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and any(order.get(shape[0], 99) > top for shape in pin["shapes"])]
    if high_pins:
        fail(f"{len(high_pins)} signal pins above {TOP_SIGNAL_LAYER}, first {sorted(high_pins)[0]}")
    high_nets = [net["name"] for net in design["nets"].values()
                 if any(order.get(highest(wire), 99) > top for wire in net["wires"])]
    if high_nets:
        fail(f"{len(high_nets)} signal nets routed above {TOP_SIGNAL_LAYER}, first {sorted(high_nets)[0]}")
    routed = sum(1 for net in design["nets"].values() if net["wires"])
    print(f"layout_targets: {routed} signal nets routed, none above {TOP_SIGNAL_LAYER}" if not high_nets else
          f"layout_targets: {routed} signal nets routed")

    # Check the supply straps
    strap_layers = defaultdict(int)
    for net in design["special"]:
        for wire in net["wires"]:
            if not wire["vias"] and wire["shape"] == "STRIPE" and wire["points"] >= 2:
                strap_layers[wire["layer"]] += 1
            if CHIP_LAYER in wire_layers(wire):
                fail(f"supply net {net['name']} reaches {CHIP_LAYER}")
                break
    for layer, count in sorted(strap_layers.items()):
        if layer not in STRAP_LAYERS:
            fail(f"{count} supply straps on {layer}")
    for name, pin in design["pins"].items():
        if any(shape[0] == CHIP_LAYER for shape in pin["shapes"]):
            fail(f"pin {name} is on {CHIP_LAYER}")
    print("layout_targets: supply straps on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(strap_layers.items())))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to its floorplan and scan targets.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan before placement")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--flow", default="flow", help="folder of the layout settings")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--core-script", default=None, help="core size script that the flow runs")
    parser.add_argument("--pending", default="signoff/pending", help="the list of open items")
    parser.add_argument("--listed-miss", default=None,
                        help="key of an open item that lists this layout's utilization miss")
    args = parser.parse_args()

    # Read the views and the settings
    print(f"layout_targets: reading {len(args.lef)} LEFs")
    layers, lef_vias, macros = read_lef(args.lef)
    config = f"{args.flow}/config.mk"
    halo = [float(value) for value in read_make_setting(config, "MACRO_PLACE_HALO").split()]
    min_layer = read_make_setting(config, "MIN_ROUTING_LAYER")
    max_layer = read_make_setting(config, "MAX_ROUTING_LAYER")

    print(f"layout_targets: reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    print(f"layout_targets: reading {args.placed}")
    placed = read_def(args.placed)
    unknown = {entry["master"] for design in (floorplan, placed) for entry in design["components"].values()} - set(macros)
    if unknown:
        print(f"layout_targets: FAIL no LEF for {', '.join(sorted(unknown))}")
        print("layout_targets: FAIL")
        return 1

    print("layout_targets: utilization")
    missed = check_utilization(floorplan, macros, args.core_script or f"{args.flow}/core_size.tcl")
    listed_misses = report_misses(missed, args.pending, args.listed_miss)
    print("layout_targets: keep-outs")
    check_keepouts(placed, macros, halo)
    print("layout_targets: pin sides")
    check_pins(placed)
    print("layout_targets: macro orientation")
    check_macros(placed, macros)
    print("layout_targets: scan chains")
    check_chains(placed, macros, args.chains)
    print("layout_targets: routing layers")
    check_layers(placed, layers, lef_vias, min_layer, max_layer)

    if failures:
        print(f"layout_targets: FAIL {args.placed}, {len(failures)} of the targets above missed")
        return 1
    print(f"layout_targets: PASS {args.placed}" + (f", with the misses listed as {args.listed_miss}" if listed_misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
