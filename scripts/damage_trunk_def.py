#!/usr/bin/env python3
# Trunk wire at single spacing

import argparse
import re
import sys
from pathlib import Path

TRUNK_LAYERS = ("Metal4", "Metal5")
CLEARANCE = 2000
STUB = 1000


def fail(message):
    sys.exit(f"damage_trunk_def: FAIL, {message}")


def layer_rules(lef_text, units):
    rules = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef_text, re.M | re.S):
        if name not in TRUNK_LAYERS:
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?WIDTH\s+[\d.]+\s+([\d.]+)", body)
        if not width or not (spacing or table):
            fail(f"no width or spacing for {name} in the technology LEF")
        rules[name] = {
            "width": round(float(width.group(1)) * units),
            "spacing": round(float((spacing or table).group(1)) * units),
            "direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
        }
    return rules


def net_statements(text):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        fail("the DEF has no NETS section")
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", text[start.end():end.start()], re.M | re.S):
        yield match.group(1), match.group(2), start.end() + match.end(2)


def segments(body):
    # Split the routing into its statements, each with its layer and the points that follow
    routing = re.split(r"\+ ROUTED|\bNEW\b", body)[1:]
    for statement in routing:
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        taper = "TAPER" in tokens or "TAPERRULE" in tokens
        points = []
        last = [None, None]
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            point = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append(point)
            last = point
        yield layer, taper, points, "RECT" in tokens


def box_distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF")
    parser.add_argument("--expect", type=Path, required=True, help="file for the wire the report must fail on")
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rules = layer_rules(args.lef.read_text(), units)

    # Read the trunk rule's widths and extensions
    rule_section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not rule_section:
        fail("the DEF has no non-default rules")
    trunk_width = {}
    for layer, width, extension in re.findall(
            r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING \d+)?(?: WIREEXT (\d+))?", rule_section.group(1)):
        trunk_width[layer] = (int(width), int(extension) if extension else int(width) // 2)

    # Collect the trunk wires and the shapes of the nets with a non-default rule
    wires = []
    guarded = []
    victim_net = None
    for name, body, end in net_statements(text):
        if "NONDEFAULTRULE" in body:
            for layer, taper, points, rect in segments(body):
                if layer not in TRUNK_LAYERS or not points:
                    continue
                for x, y in points:
                    guarded.append((layer, (x - STUB, y - STUB, x + STUB, y + STUB)))
                if len(points) == 2 and not taper and not rect and layer in trunk_width:
                    (x0, y0), (x1, y1) = sorted(points)
                    width, extension = trunk_width[layer]
                    box = (x0 - width // 2, y0 - width // 2, x1 + width // 2, y1 + width // 2)
                    if x0 == x1:
                        box = (x0 - width // 2, y0 - extension, x1 + width // 2, y1 + extension)
                    elif y0 == y1:
                        box = (x0 - extension, y0 - width // 2, x1 + extension, y1 + width // 2)
                    wires.append((name, layer, box, (x0, y0, x1, y1)))
                    guarded.append((layer, box))
        elif victim_net is None and "+ ROUTED" in body and "USE SIGNAL" in body:
            victim_net = (name, end)
    if not wires:
        fail("no trunk wire on Metal4 or Metal5 in the DEF")
    if victim_net is None:
        fail("no routed signal net to take the added wire")

    # Put a stub of the signal net beside the longest trunk wire, at the single spacing
    # Places along the wire are tried from its middle out, and a place near another shape of a net
    # with a non-default rule is passed over, so that only the chosen wire is affected.
    wires.sort(key=lambda wire: -max(wire[3][2] - wire[3][0], wire[3][3] - wire[3][1]))
    for net, layer, box, (x0, y0, x1, y1) in wires:
        rule = rules[layer]
        for fraction in (0.5, 0.4, 0.6, 0.3, 0.7, 0.2, 0.8):
            if x0 == x1:
                x = box[2] + rule["spacing"] + rule["width"] // 2
                y = round((y0 + (y1 - y0) * fraction) / 5) * 5
                stub = (x - rule["width"] // 2, y - STUB - rule["width"] // 2,
                        x + rule["width"] // 2, y + STUB + rule["width"] // 2)
                path = f"( {x} {y - STUB} ) ( * {y + STUB} )"
            else:
                x = round((x0 + (x1 - x0) * fraction) / 5) * 5
                y = box[3] + rule["spacing"] + rule["width"] // 2
                stub = (x - STUB - rule["width"] // 2, y - rule["width"] // 2,
                        x + STUB + rule["width"] // 2, y + rule["width"] // 2)
                path = f"( {x - STUB} {y} ) ( {x + STUB} * )"
            near = [shape for other, shape in guarded
                    if other == layer and shape != box and box_distance(shape, stub) < CLEARANCE]
            if not near and box_distance(box, stub) == rule["spacing"]:
                break
        else:
            continue
        break
    else:
        fail("no trunk wire has room beside it for the added wire")

    # Add the stub to the signal net's routing
    name, end = victim_net
    damaged = text[:end].rstrip() + f"\n      NEW {layer} {path} " + text[end:]
    args.out.write_text(damaged)
    expected = f"spacing of {net} on {layer} at ({box[0] / units:.3f} {box[1] / units:.3f}) " \
               f"({box[2] / units:.3f} {box[3] / units:.3f})"
    args.expect.write_text(expected + "\n")
    print(f"damage_trunk_def: {name} gets {layer} {path}, {rule['spacing'] / units:.3f} um from {net}")
    print(f"damage_trunk_def: the report must fail on: {expected}")


if __name__ == "__main__":
    main()
