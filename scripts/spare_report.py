#!/usr/bin/env python3
# Spare-cell report

import argparse
import json
import math
import re
import sys
import time
from collections import Counter
from pathlib import Path

import numpy as np

FILL = re.compile(r"^sg13g2_fill_\d+$")
CLOCK_PASS = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+|s?lgcp_\d+)$")
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_PORT = re.compile(r"^scan_(in|out)(\[\d+\])?$")
SHOWN = 8
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")


class Unreadable(Exception):
    pass


def say(message):
    print(f"spare_report: {message}", flush=True)


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        properties = False
        for line in open(path):
            words = line.split()
            if not words:
                continue

            # Skip the property definitions, whose lines also start with MACRO
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif words[0] == "SITE" and len(words) >= 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    macros[macro]["size"] = size
                elif site:
                    sites[site] = size
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macros[macro]["pins"][pin] = None
            elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                macros[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if macro and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
                elif words[1] == site:
                    site = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"no SIZE for macro {name} in the LEF files")
    return macros, sites


def section(text, keyword, path):
    start = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    end = re.search(rf"^END {keyword}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"no {keyword} section in {path}")
    return int(start.group(1)), text[start.end():end.start()]


def statements(body):
    return re.split(r"^\s*-\s+", body, flags=re.M)[1:]


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"no DEF at {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"no UNITS in {path}")
    layout = {"path": path, "units": int(units.group(1))}

    # Read the rows
    rows = []
    row_lines = re.findall(r"^ROW\b.*$", text, re.M)
    for line in row_lines:
        match = ROW.match(line)
        if not match:
            raise Unreadable(f"cannot read the row '{line.strip()}' in {path}")
        rows.append({"name": match.group(1), "site": match.group(2), "x": int(match.group(3)),
                     "y": int(match.group(4)), "orient": match.group(5), "count": int(match.group(6)),
                     "step": int(match.group(7))})
    layout["rows"] = rows

    # Read the components
    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements(body):
        match = re.match(r"(\S+)\s+(\S+)(.*?);\s*$", statement, re.S)
        if not match:
            raise Unreadable(f"cannot read the component '{statement.strip()[:80]}' in {path}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        elif re.search(r"\+\s*UNPLACED", rest):
            components[name] = (master, None, None, None)
        else:
            raise Unreadable(f"cannot read the placement of {name} in {path}")
    if len(components) != declared:
        raise Unreadable(f"{path} declares {declared} components and holds {len(components)}")
    layout["components"] = components

    # Read each net's connections and use, leaving the routing aside
    declared, body = section(text, "NETS", path)
    nets = {}
    pin_nets = {}
    for statement in statements(body):
        name, _, rest = statement.partition(" ")
        ends = [position for position in (rest.find("+"), rest.find(";")) if position >= 0]
        if not ends or not rest.rstrip().endswith(";"):
            raise Unreadable(f"cannot read the net {name} in {path}")
        head = rest[:min(ends)]
        connections = CONNECTION.findall(head)
        if CONNECTION.sub("", head).strip():
            raise Unreadable(f"cannot read the net {name} in {path}")

        # Look for USE with str.find, since a regular expression over the routing is slow
        use = "SIGNAL"
        found = rest.find("USE ", min(ends))
        while found >= 0:
            if rest[:found].rstrip().endswith("+"):
                use = rest[found + 4:found + 40].split()[0]
                break
            found = rest.find("USE ", found + 4)
        nets[name] = {"pins": connections, "use": use}
        for connection in connections:
            pin_nets.setdefault(connection, []).append(name)
    if len(nets) != declared:
        raise Unreadable(f"{path} declares {declared} nets and holds {len(nets)}")
    layout["nets"] = nets
    layout["pin_nets"] = pin_nets
    return layout


def cell_box(layout, macros, name):
    master, x, y, orient = layout["components"][name]
    width, height = (round(value * layout["units"]) for value in macros[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def read_mapping(path):
    if not Path(path).is_file():
        raise Unreadable(f"no mapping at {path}")
    rows = []
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or any(not field or re.search(r"\s", field) for field in fields) or "-" in fields[:2]:
            faults.append(f"mapping line {number} cannot be read: '{line}'")
        elif fields[2] == fields[3]:
            faults.append(f"mapping line {number} moves {fields[0]} {fields[1]} from {fields[2]} onto itself")
        else:
            rows.append((number, *fields))
    if not rows and not faults:
        raise Unreadable(f"no pin move in {path}")
    return rows, faults


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return [rule, lines[0], rule] + lines[1:] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="layout with the spares")
    parser.add_argument("--base", required=True, help="release 1.1 layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", help="reStructuredText table for the hand-off notes")
    parser.add_argument("--clusters", help="csv of the clusters for the hand-off")
    parser.add_argument("--moved", help="tab-separated list of base cells that a later release moves on purpose")
    parser.add_argument("--mapping", help="tab-separated pin moves of a metal-only fix on the spares")
    args = parser.parse_args()
    started = time.time()
    failures = []
    for path in (args.table, args.clusters):
        if path:
            Path(path).unlink(missing_ok=True)

    def fail(reason):
        failures.append(reason)
        print(f"spare_report: FAIL {reason}", flush=True)

    def fail_list(reasons, summary):
        for reason in reasons[:SHOWN]:
            fail(reason)
        if len(reasons) > SHOWN:
            fail(f"{summary}: {len(reasons) - SHOWN} more as above, {len(reasons)} in all")

    # Read the plan, the LEF and both layouts
    for path in [args.plan] + args.lef:
        if not Path(path).is_file():
            raise Unreadable(f"no file {path}")
    plan = json.loads(Path(args.plan).read_text())
    for key in ("prefix", "clusters", "reach_um", "dense_reach_um", "dense_units", "dense_percentile",
                "keep_out_um", "tie_fanout", "ties", "mix"):
        if key not in plan:
            raise Unreadable(f"the plan {args.plan} has no {key}")
    prefix = plan["prefix"]
    macros, sites = read_lef(args.lef)
    say(f"{len(macros)} LEF macros from {len(args.lef)} files")
    layout = read_def(args.def_path)
    say(f"{args.def_path}: {len(layout['rows'])} rows, {len(layout['components'])} components, "
        f"{len(layout['nets'])} nets ({time.time() - started:.1f} s)")
    base = read_def(args.base)
    say(f"{args.base}: {len(base['components'])} components, {len(base['nets'])} nets "
        f"({time.time() - started:.1f} s)")
    if not layout["rows"]:
        raise Unreadable(f"no ROW in {args.def_path}")
    units = layout["units"]
    components = layout["components"]
    pin_nets = layout["pin_nets"]
    nets = layout["nets"]
    for name, (master, x, y, orient) in list(components.items()) + list(base["components"].items()):
        if master not in macros:
            raise Unreadable(f"no LEF macro {master} for {name}")

    def direction(master, pin):
        return macros[master]["pins"].get(pin)

    def inputs(master):
        return [pin for pin, way in macros[master]["pins"].items() if way == "INPUT"]

    def outputs(master):
        return [pin for pin, way in macros[master]["pins"].items() if way == "OUTPUT"]

    def kind_of(name):
        return re.sub(r"\d+$", "", name.rsplit("_", 1)[1])

    # Expect each cluster's cells from the mix
    short = {"low": "lo", "high": "hi"}
    expected = {}
    tie_of_kind = {}
    tied_pins = {"low": 0, "high": 0}
    for entry in plan["mix"]:
        if entry["master"] not in macros or entry["tie"] not in short:
            raise Unreadable(f"the plan's {entry['kind']} entry names an unknown master or tie")
        tie_of_kind[entry["kind"]] = entry["tie"]
        tied_pins[entry["tie"]] += entry["count"] * len(inputs(entry["master"]))
        for index in range(entry["count"]):
            expected[f"{entry['kind']}{index}"] = entry["master"]
    for polarity, count in tied_pins.items():
        for index in range(math.ceil(count / plan["tie_fanout"])):
            expected[f"tie{short[polarity]}{index}"] = plan["ties"][polarity]
    cluster_names = [f"{prefix}c{number:02d}" for number in range(plan["clusters"])]
    extra = set()

    # Count the spares by kind and cluster
    say("check 1, clusters and mix")
    found = {}
    cluster_of = {}
    odd = []
    for name, (master, x, y, orient) in components.items():
        if not name.startswith(prefix):
            continue
        match = re.fullmatch(rf"{re.escape(prefix)}c(\d+)_([a-z]+\d+)", name)
        if not match or match.group(1) != f"{int(match.group(1)):02d}":
            odd.append(f"component {name} is not named as a spare of a cluster")
            continue
        cluster = f"{prefix}c{match.group(1)}"
        if cluster not in cluster_names:
            extra.add(cluster)
        member = match.group(2)
        if member not in expected:
            odd.append(f"component {name} is not in the cluster's mix")
            continue
        if master != expected[member]:
            odd.append(f"component {name} is {master}, the mix gives {expected[member]}")
        if x is None:
            odd.append(f"component {name} is not placed")
            continue
        found.setdefault(cluster, {})[member] = name
        cluster_of[name] = cluster
    if not cluster_of:
        raise Unreadable(f"no placed cells named {prefix}* in {args.def_path}")
    fail_list(odd, "components outside the plan")
    for cluster in sorted(extra):
        fail(f"cluster {cluster} is beyond the plan's {plan['clusters']} clusters")
    missing = []
    for cluster in cluster_names + sorted(extra):
        if cluster not in found:
            fail(f"cluster {cluster} missing")
            continue
        for member in expected:
            if member not in found[cluster]:
                missing.append(f"cluster {cluster} lacks {cluster}_{member} ({expected[member]})")
    fail_list(missing, "cells missing from clusters")

    spares = [name for name in cluster_of if not re.search(r"_tie(lo|hi)\d+$", name)]
    spare_set = set(spares)
    ties = [name for name in cluster_of if name not in spare_set]
    flops = [name for name in spares if "SCD" in macros[components[name][0]]["pins"]]
    centre = {}
    for name in cluster_of:
        x1, y1, x2, y2 = cell_box(layout, macros, name)
        centre[name] = ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units)

    print()
    print(f"{'kind':<6} {'master':<18} {'per cluster':>11} {'found':>6} {'planned':>8}")
    by_kind = []
    for entry in plan["mix"]:
        count = sum(1 for name in spares if re.search(rf"_{entry['kind']}\d+$", name))
        by_kind.append((entry["kind"], entry["master"], entry["count"], count))
        print(f"{entry['kind']:<6} {entry['master']:<18} {entry['count']:>11} {count:>6} "
              f"{entry['count'] * plan['clusters']:>8}")
    for polarity in ("low", "high"):
        count = sum(1 for name in ties if re.search(rf"_tie{short[polarity]}\d+$", name))
        planned = sum(1 for member in expected if member.startswith(f"tie{short[polarity]}"))
        print(f"{'tie' + short[polarity]:<6} {plan['ties'][polarity]:<18} {planned:>11} {count:>6} "
              f"{planned * plan['clusters']:>8}")
    print()
    print(f"{'cluster':<12} {'spares':>6} {'ties':>5} {'x um':>9} {'y um':>9}")
    cluster_rows = []
    for cluster in sorted(found):
        members = [name for name in cluster_of if cluster_of[name] == cluster]
        spot = np.mean([centre[name] for name in members], axis=0)
        logic = sum(1 for name in members if name in spare_set)
        print(f"{cluster:<12} {logic:>6} {len(members) - logic:>5} {spot[0]:>9.2f} {spot[1]:>9.2f}")
        cluster_rows.append((cluster, logic, len(members) - logic, spot[0], spot[1]))
    print()
    say(f"{len(found)} clusters against {plan['clusters']} planned, {len(spares)} spares, {len(ties)} tie cells")
    added = [master for name, (master, x, y, orient) in components.items()
             if name not in base["components"] and name not in cluster_of and not FILL.match(master)]
    if added:
        common = ", ".join(f"{count} {master}" for master, count in Counter(added).most_common(4))
        say(f"{len(added)} cells other than spares and fill are new against the base ({common})")

    # Sort the mapped pins into used spares and base cells
    mapped = {}
    used = []
    if args.mapping:
        say(f"spares used by {args.mapping}")
        rows, faults = read_mapping(args.mapping)
        for number, name, pin, before, after in rows:
            if name not in components:
                faults.append(f"mapping line {number} names {name}, which is not in {args.def_path}")
                continue
            master = components[name][0]
            if name.startswith(prefix) and name not in spare_set:
                faults.append(f"mapping line {number} names {name}, which is not a spare of the plan's mix")
            elif pin not in macros[master]["pins"]:
                faults.append(f"mapping line {number} names the pin {pin}, which {name} ({master}) lacks")
            elif (name, pin) in mapped:
                faults.append(f"mapping line {number} moves {name} {pin} again, after line {mapped[name, pin][0]}")
            else:
                mapped[name, pin] = (number, before, after)
                if name not in spare_set:
                    continue
                if name not in used:
                    used.append(name)

                # Hold the table to the spare as the plan left it, an output open and an input tied
                polarity = tie_of_kind[kind_of(name)]
                tie_net = rf"{re.escape(cluster_of[name])}_{short[polarity]}\d+"
                if direction(master, pin) == "OUTPUT" and before != "-":
                    faults.append(f"mapping line {number} has the output {name} {pin} on {before} before, "
                                  f"where the plan leaves it open")
                elif direction(master, pin) == "INPUT" and not re.fullmatch(tie_net, before):
                    faults.append(f"mapping line {number} has {name} {pin} on {before} before, not on a "
                                  f"tie-{polarity} net of {cluster_of[name]}")
        fail_list(faults, "mapping faults")
    used_set = set(used)
    remaining = [name for name in spares if name not in used_set]

    # Show the used spares by cluster and kind
    if args.mapping:
        kinds_used = [entry["kind"] for entry in plan["mix"] if any(kind_of(name) == entry["kind"] for name in used)]
        print()
        print(f"{'cluster':<12}" + "".join(f" {kind:>5}" for kind in kinds_used) + f" {'used':>5} {'left':>5}")
        for cluster in sorted({cluster_of[name] for name in used}) + ["all"]:
            chosen = [name for name in used if cluster in ("all", cluster_of[name])]
            left = sum(1 for name in remaining if cluster in ("all", cluster_of[name]))
            counts = Counter(kind_of(name) for name in chosen)
            print(f"{cluster:<12}" + "".join(f" {counts[kind]:>5}" for kind in kinds_used) +
                  f" {len(chosen):>5} {left:>5}")
        print()
        print(f"{'spare':<20} {'master':<18} drives")
        for name in used:
            master = components[name][0]
            driven = [net for pin in outputs(master) for net in pin_nets.get((name, pin), [])]
            print(f"{name:<20} {master:<18} {', '.join(driven) or 'nothing'}")
        print()
        base_cells = {name for name, pin in mapped if name not in spare_set}
        used_clusters = len({cluster_of[name] for name in used})
        say(f"{len(used)} spares used in {used_clusters} cluster{'' if used_clusters == 1 else 's'}, "
            f"{len(remaining)} left; {len(mapped)} pins mapped, {sum(name in base_cells for name, pin in mapped)} "
            f"of them on {len(base_cells)} base cells")

    # Measure the reach from every site of every row
    say("check 2, reach from every site of every row, measured at the site centres")
    site_x = []
    site_y = []
    site_row = []
    site_index = []
    for number, row in enumerate(layout["rows"]):
        if row["site"] not in sites:
            raise Unreadable(f"no LEF SITE {row['site']} for row {row['name']}")
        height = sites[row["site"]][1]
        site_x.append(row["x"] / units + (np.arange(row["count"]) + 0.5) * row["step"] / units)
        site_y.append(np.full(row["count"], row["y"] / units + height / 2))
        site_row.append(np.full(row["count"], number))
        site_index.append(np.arange(row["count"]))
    site_x = np.concatenate(site_x)
    site_y = np.concatenate(site_y)
    site_row = np.concatenate(site_row)
    site_index = np.concatenate(site_index)

    def nearest(cells):
        points = np.array([centre[name] for name in cells])
        distance = np.empty(len(site_x))
        for row_y in np.unique(site_y):
            chosen = np.nonzero(site_y == row_y)[0]
            across = np.abs(points[:, 1] - row_y)
            along = np.abs(site_x[chosen, None] - points[None, :, 0])
            along += across[None, :]
            distance[chosen] = along.min(axis=1)
        return distance

    def where(site, cells):
        row = layout["rows"][site_row[site]]
        points = np.array([centre[name] for name in cells])
        closest = cells[int(np.argmin(np.abs(points[:, 0] - site_x[site]) + np.abs(points[:, 1] - site_y[site])))]
        return (f"site {site_index[site]} of {row['name']} ({site_x[site]:.2f} {site_y[site]:.2f}), "
                f"nearest {closest}")

    in_zone = np.zeros(len(site_x), dtype=bool)
    percentile = plan["dense_percentile"]
    for unit in plan["dense_units"]:
        origins = np.array([(x, y) for name, (master, x, y, orient) in components.items()
                            if name.startswith(unit + ".") and x is not None], dtype=float) / units
        if not len(origins):
            raise Unreadable(f"no cells of {unit} for its dense zone")
        low = np.percentile(origins, percentile, axis=0)
        high = np.percentile(origins, 100 - percentile, axis=0)
        in_zone |= (site_x >= low[0]) & (site_x <= high[0]) & (site_y >= low[1]) & (site_y <= high[1])
        say(f"dense zone {unit}: x {low[0]:.2f} to {high[0]:.2f}, y {low[1]:.2f} to {high[1]:.2f} um "
            f"({len(origins)} cells)")
    distance = nearest(remaining)
    worst = int(np.argmax(distance))
    which_spare = "an unused spare" if args.mapping else "a spare"
    say(f"{len(site_x)} sites in {len(layout['rows'])} rows, {np.count_nonzero(in_zone)} in dense zones")
    say(f"largest distance to {which_spare} {distance[worst]:.2f} um (limit {plan['reach_um']}), "
        f"{where(worst, remaining)}")
    if distance[worst] > plan["reach_um"]:
        count = np.count_nonzero(distance > plan["reach_um"])
        fail(f"reach {distance[worst]:.2f} um over {plan['reach_um']} at {where(worst, remaining)}, "
             f"{count} sites over")
    if in_zone.any():
        zone_worst = int(np.flatnonzero(in_zone)[np.argmax(distance[in_zone])])
        say(f"largest distance in the dense zones {distance[zone_worst]:.2f} um (limit {plan['dense_reach_um']}), "
            f"{where(zone_worst, remaining)}")
        if distance[zone_worst] > plan["dense_reach_um"]:
            count = np.count_nonzero(in_zone & (distance > plan["dense_reach_um"]))
            fail(f"dense reach {distance[zone_worst]:.2f} um over {plan['dense_reach_um']} at "
                 f"{where(zone_worst, remaining)}, {count} sites over")
    else:
        fail("no site lies in a dense zone")
    flops_left = [name for name in flops if name not in used_set]
    if flops_left:
        flop_distance = nearest(flops_left)
        flop_worst = int(np.argmax(flop_distance))
        limit = plan.get("flop_reach_um")
        say(f"largest distance to {which_spare} flip-flop {flop_distance[flop_worst]:.2f} um "
            f"({'limit ' + str(limit) if limit is not None else 'no limit in the plan'}), "
            f"{where(flop_worst, flops_left)}")
        if limit is not None and flop_distance[flop_worst] > limit:
            fail(f"flip-flop reach {flop_distance[flop_worst]:.2f} um over {limit} at "
                 f"{where(flop_worst, flops_left)}")
    else:
        fail("no spare flip-flop")

    # Compare with the reach of all spares, before the fix used any
    if used and in_zone.any():
        before = nearest(spares)
        say(f"the {len(used)} used spares take the largest distance from {before.max():.2f} to "
            f"{distance[worst]:.2f} um, in the dense zones from {before[in_zone].max():.2f} to "
            f"{distance[zone_worst]:.2f} um")
        if flops_left and used_set & set(flops):
            say(f"and the largest distance to a spare flip-flop from {nearest(flops).max():.2f} to "
                f"{flop_distance[flop_worst]:.2f} um")

    # Follow every spare input to its tie cell
    say("check 3, tie nets")
    tie_nets = {}
    wrong = []
    for name in ties:
        master = components[name][0]
        polarity = "low" if name.rsplit("_", 1)[1].startswith("tielo") else "high"
        driven = [net for pin in outputs(master) for net in pin_nets.get((name, pin), [])]
        if len(driven) != 1:
            wrong.append(f"tie cell {name} drives {len(driven)} nets")
            continue
        net = driven[0]
        cluster = cluster_of[name]
        if not re.fullmatch(rf"{re.escape(cluster)}_{short[polarity]}\d+", net):
            wrong.append(f"tie cell {name} drives net {net}, not named {cluster}_{short[polarity]}<i>")
        loads = [pin for pin in nets[net]["pins"] if pin[0] != name]
        if len(loads) > plan["tie_fanout"]:
            wrong.append(f"tie net {net} has {len(loads)} loads, over {plan['tie_fanout']}")
        for inst, pin in loads:
            if inst == "PIN" or cluster_of.get(inst) != cluster or inst not in spare_set \
                    or direction(components[inst][0], pin) != "INPUT":
                wrong.append(f"tie net {net} drives {inst} {pin}, which is not a spare input of {cluster}")
        tie_nets[net] = (name, polarity, cluster)
    floating = []
    for name in spares:
        master = components[name][0]
        kind = kind_of(name)
        for pin in inputs(master):
            if (name, pin) in mapped:
                continue
            on = pin_nets.get((name, pin), [])
            if not on:
                floating.append(f"floating input {name} {pin}")
            elif len(on) > 1:
                wrong.append(f"input {name} {pin} is on {len(on)} nets")
            elif on[0] not in tie_nets or tie_nets[on[0]][2] != cluster_of[name]:
                wrong.append(f"input {name} {pin} is on net {on[0]}, not a tie net of {cluster_of[name]}")
            elif tie_nets[on[0]][1] != tie_of_kind[kind]:
                wrong.append(f"input {name} {pin} is tied {tie_nets[on[0]][1]}, the mix ties it {tie_of_kind[kind]}")
    fail_list(floating, "floating inputs")
    fail_list(wrong, "tie faults")
    mapped_inputs = sum(pin in inputs(components[name][0]) for name, pin in mapped if name in used_set)
    aside = f" ({mapped_inputs} mapped, see check 8)" if args.mapping else ""
    say(f"{sum(len(inputs(components[name][0])) for name in spares)} spare inputs{aside}, "
        f"{len(tie_nets)} tie nets, {len(floating)} floating, {len(wrong)} tie faults")

    # Keep the spare outputs open
    say("check 4, spare outputs")
    driving = [f"output {name} {pin} is on net {net}" for name in spares
               for pin in outputs(components[name][0]) if (name, pin) not in mapped
               for net in pin_nets.get((name, pin), [])]
    fail_list(driving, "connected outputs")
    mapped_outputs = sum(pin in outputs(components[name][0]) for name, pin in mapped if name in used_set)
    aside = f" besides the {mapped_outputs} mapped ones (see check 8)" if args.mapping else ""
    say(f"{len(driving)} spare outputs on nets{aside}")

    # Compare the scan description with the base layout
    say("check 5, scan chains")
    scan_faults = []
    for name in flops:
        for pin in ("SCD", "SCE"):
            if (name, pin) in mapped:
                continue
            on = pin_nets.get((name, pin), [])
            if not on or on[0] not in tie_nets:
                scan_faults.append(f"spare flip-flop {name} {pin} is not tied")

    def members(design, key):
        on = design["pin_nets"].get(key, [])
        return frozenset(pin for net in on for pin in design["nets"][net]["pins"])

    base_flops = [name for name, (master, x, y, orient) in base["components"].items()
                  if "SCD" in macros[master]["pins"]]
    ports = sorted({pin for inst, pin in base["pin_nets"] if inst == "PIN" and SCAN_PORT.match(pin)})
    if not base_flops or not ports:
        raise Unreadable(f"no scan flip-flops or no scan ports in {args.base}")
    def driver(design, key, added):
        passed = []
        while True:
            on = design["pin_nets"].get(key, [])
            sources = [(inst, pin) for net in on for inst, pin in design["nets"][net]["pins"]
                       if inst == "PIN" or direction(design["components"][inst][0], pin) == "OUTPUT"]
            if len(sources) != 1 or sources[0][0] not in added or len(passed) > 8:
                return sources, passed
            passed.append(sources[0][0])
            key = (sources[0][0], "A")

    # Trace a changed SCD net back through cells new since the base, to tell a buffered chain from a reordered one
    # An even number of new inverters passes the shift data unchanged, as a buffer does
    new_buffers = {name for name, (master, x, y, orient) in components.items()
                   if name not in base["components"] and re.match(r"^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$", master)}
    buffered = 0

    # Leave the mapped pins out of the comparison, since a fix may hang a spare on a net that a chain shares
    mapped_pins = frozenset(mapped)
    shared = 0
    for name in base_flops:
        if name not in components:
            scan_faults.append(f"scan flip-flop {name} of the base is gone")
        elif members(base, (name, "SCD")) - mapped_pins != members(layout, (name, "SCD")) - mapped_pins:
            sources, passed = driver(layout, (name, "SCD"), new_buffers)
            inverters = sum(1 for cell in passed if components[cell][0].startswith("sg13g2_inv_"))
            if passed and inverters % 2 == 0 and sources == driver(base, (name, "SCD"), set())[0]:
                buffered += 1
                say(f"scan link to {name} SCD buffered by {' and '.join(passed)}, from the same driver as in "
                    f"the base, so the chain order is unchanged")
            else:
                scan_faults.append(f"scan net on {name} SCD differs from the base")
        elif members(base, (name, "SCD")) != members(layout, (name, "SCD")):
            shared += 1
            change = members(base, (name, "SCD")) ^ members(layout, (name, "SCD"))
            say(f"scan link to {name} SCD differs from the base only in the mapped "
                f"{' and '.join(f'{inst} {pin}' for inst, pin in sorted(change))}, so the chain order is unchanged")
    for port in ports:
        if members(base, ("PIN", port)) - mapped_pins != members(layout, ("PIN", port)) - mapped_pins:
            scan_faults.append(f"scan port {port} connects other pins than in the base")
    fail_list(scan_faults, "scan differences")
    aside = f", {shared} links on nets that mapped pins join or leave" if args.mapping else ""
    say(f"{len(base_flops)} base flip-flops and {len(ports)} scan ports compared, {len(scan_faults)} differences, "
        f"{buffered} links buffered in a chain of unchanged order{aside}")

    # Keep the spares off the clock tree
    say("check 6, clock nets")
    clock_nets = {net for net, record in nets.items() if record["use"] == "CLOCK"}
    marked = len(clock_nets)
    queue = []
    for port in CLOCK_PORTS:
        on = pin_nets.get(("PIN", port), [])
        if not on:
            raise Unreadable(f"no net on the port {port} in {args.def_path}")
        queue += on
    # Trace the clocks from the ports through buffers, inverters and clock gates
    traced = set()
    while queue:
        net = queue.pop()
        if net in traced:
            continue
        traced.add(net)
        for inst, pin in nets[net]["pins"]:
            if inst == "PIN" or inst not in components:
                continue
            master = components[inst][0]
            if CLOCK_PASS.match(master) and pin in ("A", "CLK") and direction(master, pin) == "INPUT":
                for out in outputs(master):
                    queue += pin_nets.get((inst, out), [])
    clock_nets |= traced
    clocked = [f"{inst} {pin} is on clock net {net}" for net in sorted(clock_nets)
               for inst, pin in nets[net]["pins"] if inst in cluster_of and (inst, pin) not in mapped]
    held = 0
    clock_free = [name for name in flops if (name, "CLK") not in mapped]
    for name in clock_free:
        on = pin_nets.get((name, "CLK"), [])
        if len(on) == 1 and on[0] in tie_nets and tie_nets[on[0]][1] == "low" and on[0] not in clock_nets:
            held += 1
        else:
            clocked.append(f"spare flip-flop {name} CLK is not on a tie-low net")
    fail_list(clocked, "spare pins on clocks")
    say(f"{len(clock_nets)} clock nets ({marked} marked USE CLOCK), {held} of {len(clock_free)} spare flip-flop "
        f"clocks on tie-low nets")

    # Place the spares on free sites only
    say("check 7, keep-out boxes and free sites")
    placed = []
    boxes = np.array([cell_box(layout, macros, name) for name in cluster_of], dtype=np.int64)
    names = list(cluster_of)
    for box in plan["keep_out_um"]:
        x1, y1, x2, y2 = (round(value * units) for value in box)
        inside = np.flatnonzero((boxes[:, 0] < x2) & (boxes[:, 2] > x1) & (boxes[:, 1] < y2) & (boxes[:, 3] > y1))
        placed += [f"{names[index]} stands in the keep-out box {box}" for index in inside]
    rows_at = {}
    for row in layout["rows"]:
        rows_at.setdefault(row["y"], []).append(row)
    for index, name in enumerate(names):
        x1, y1, x2, y2 = boxes[index]
        orient = components[name][3]
        fits = [row for row in rows_at.get(y1, []) if row["x"] <= x1 and
                x2 <= row["x"] + row["count"] * row["step"] and (x1 - row["x"]) % row["step"] == 0 and
                orient in (("N", "FN") if row["orient"] == "N" else ("FS", "S"))]
        if not fits:
            placed.append(f"{name} at ({x1 / units:.2f} {y1 / units:.2f}) {orient} is not on a row's sites")
    fixed = [(name, master, x, y, orient) for name, (master, x, y, orient) in base["components"].items()
             if not FILL.match(master)]
    fixed_boxes = np.array([cell_box(base, macros, name) for name, *rest in fixed], dtype=np.int64)
    for index, name in enumerate(names):
        x1, y1, x2, y2 = boxes[index]
        hit = np.flatnonzero((fixed_boxes[:, 0] < x2) & (fixed_boxes[:, 2] > x1) &
                             (fixed_boxes[:, 1] < y2) & (fixed_boxes[:, 3] > y1))
        placed += [f"{name} overlaps the base cell {fixed[other][0]}" for other in hit]
        hit = np.flatnonzero((boxes[:, 0] < x2) & (boxes[:, 2] > x1) & (boxes[:, 1] < y2) & (boxes[:, 3] > y1))
        placed += [f"{name} overlaps {names[other]}" for other in hit if other > index]
    planned = set()
    if args.moved:
        for line in Path(args.moved).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                planned.add(line.split("\t")[0])
        if not planned:
            raise Unreadable(f"no cell listed in {args.moved}")
    moved_names = [name for name, master, x, y, orient in fixed if components.get(name) != (master, x, y, orient)]
    moved = [f"base cell {name} moved or changed" for name in moved_names
             if name not in planned or components.get(name, (None,))[0] != base["components"][name][0]]
    if planned:
        say(f"{len(set(moved_names) & planned)} base cells moved as {args.moved} allows, of {len(planned)} listed")
    fail_list(placed, "placement faults")
    fail_list(moved, "base cells moved")
    say(f"{len(names)} spare and tie cells against {len(plan['keep_out_um'])} keep-out boxes and "
        f"{len(fixed)} base cells, {len(placed)} faults, {len(moved)} base cells moved or changed")

    # Find every mapped pin on its new net
    if args.mapping:
        say("check 8, mapped pins")
        astray = []
        for (name, pin), (number, before, after) in mapped.items():
            on = pin_nets.get((name, pin), [])
            role = "used spare" if name in used_set else "base cell"
            if on != ([] if after == "-" else [after]):
                astray.append(f"{role} {name} {pin} is on {' and '.join(on) or 'no net'}, "
                              f"the mapping gives {after if after != '-' else 'no net'}")
            if role == "base cell" and before in on:
                astray.append(f"base cell {name} {pin} is still on {before}, which the mapping takes it off")
        fail_list(astray, "mapped pins astray")
        say(f"{len(mapped)} mapped pins, {sum(name in used_set for name, pin in mapped)} of them on used spares, "
            f"{len(astray)} astray")

    # Write the table for the hand-off notes
    if args.table:
        table = Path(args.table)
        if failures:
            say(f"no table written to {table}, the report fails")
        else:
            table.parent.mkdir(parents=True, exist_ok=True)
            kinds = [("Kind", "Master", "Per cluster", "Count") + (("Used",) if args.mapping else ())]
            for kind, master, per, count in by_kind:
                used_count = (str(sum(kind_of(name) == kind for name in used)),) if args.mapping else ()
                kinds.append((kind, f"``{master}``", str(per), str(count)) + used_count)
            figures = [("Figure", "Measured", "Limit"),
                       ("Clusters", f"{len(found)}", f"{plan['clusters']} planned"),
                       (f"Largest distance to {which_spare}", f"{distance[worst]:.1f} um", f"{plan['reach_um']:g} um"),
                       ("Same in the dense zones", f"{distance[zone_worst]:.1f} um",
                        f"{plan['dense_reach_um']:g} um"),
                       (f"Largest distance to {which_spare} flip-flop", f"{flop_distance[flop_worst]:.1f} um",
                        f"{plan['flop_reach_um']:g} um" if "flop_reach_um" in plan else "not limited")]
            lines = simple_table(kinds) + [""] + simple_table(figures)

            # List the used spares and the nets they now drive
            if used:
                rows = [("Cluster", "Spare", "Master", "Drives")]
                for name in sorted(used, key=lambda name: (cluster_of[name], used.index(name))):
                    master = components[name][0]
                    driven = [net for pin in outputs(master) for net in pin_nets.get((name, pin), [])]
                    rows.append((cluster_of[name], f"``{name}``", f"``{master}``",
                                 ", ".join(f"``{net}``" for net in driven) or "nothing"))
                lines += [""] + simple_table(rows)
            table.write_text("\n".join(lines) + "\n")
            say(f"wrote {table}")
    if args.clusters and not failures:
        rows = ["cluster,spares,ties,x_um,y_um" + (",used" if args.mapping else "")]
        for cluster, logic, tie_count, x, y in cluster_rows:
            used_count = f",{sum(cluster_of[name] == cluster for name in used)}" if args.mapping else ""
            rows.append(f"{cluster},{logic},{tie_count},{x:.2f},{y:.2f}{used_count}")
        Path(args.clusters).write_text("\n".join(rows) + "\n")
        say(f"wrote {args.clusters}")

    say(f"done in {time.time() - started:.1f} s")
    if failures:
        print("spare_report: FAIL")
        sys.exit(1)
    print("spare_report: PASS")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"spare_report: FAIL {error}")
        print("spare_report: FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"spare_report: FAIL {type(error).__name__}: {error}")
        print("spare_report: FAIL")
        sys.exit(1)
