#!/usr/bin/env python3
# Long trunk taper and hop without its rule

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"damage_trunk_taper: FAIL, {message}")


def net_span(text, name):
    start = re.search(r"^\s*- %s \(" % re.escape(name), text, re.M)
    if not start:
        fail(f"no net {name} in the DEF")
    end = text.find(";", start.start())
    if end < 0:
        fail(f"net {name} has no end")
    return start.start(), end


def stretch(text, name, length, units):
    start, end = net_span(text, name)
    body = text[start:end]

    # Find where a Metal3 via lands on the trunk
    landings = {(int(x), int(y)) for x, y in
                re.findall(r"(?:NEW|\+ ROUTED) Metal3 (?:TAPER )?\( (\d+) (\d+) \) Via3\w*", body)}
    if not landings:
        fail(f"{name} has no via from Metal3 up to Metal4")

    # Take the longest Metal4 trunk wire that starts at a landing
    best = None
    for match in re.finditer(r"(NEW|\+ ROUTED) Metal4 \( (\d+) (\d+) \) \( (\S+) (\S+) \)(?! RECT)", body):
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        for near, far in (((x0, y0), (x1, y1)), ((x1, y1), (x0, y0))):
            run = abs(far[0] - near[0]) + abs(far[1] - near[1])
            if near in landings and run > length + units and (best is None or run > best[3]):
                best = (match, near, far, run)
    if best is None:
        fail(f"{name} has no Metal4 wire from a landing longer than {(length + units) / units:.1f} um")
    match, near, far, run = best

    # Draw the first stretch of it at the default width
    step_x = (far[0] > near[0]) - (far[0] < near[0])
    step_y = (far[1] > near[1]) - (far[1] < near[1])
    middle = (near[0] + step_x * length, near[1] + step_y * length)
    split = (f"{match.group(1)} Metal4 TAPER ( {near[0]} {near[1]} ) ( {middle[0]} {middle[1]} )\n"
             f"      NEW Metal4 ( {middle[0]} {middle[1]} ) ( {far[0]} {far[1]} )")
    body = body[:match.start()] + split + body[match.end():]
    print(f"damage_trunk_taper: {name} runs {length / units:.2f} um of Metal4 at the default width from "
          f"({near[0] / units:.3f} {near[1] / units:.3f})")
    print(f"damage_trunk_taper: the report must fail on a taper over the pin reach on {name}")
    return text[:start] + body + text[end:]


def lengthen_hop(text, name, length, units):
    # Carry a hop's first level Metal3 wire on past the far pin, at the default width
    start, end = net_span(text, name)
    body = text[start:end]
    match = re.search(r"(NEW|\+ ROUTED) Metal3 \( (\d+) (\d+) \) \( (\d+) \* \)(?! RECT)", body)
    if not match:
        fail(f"{name} has no level Metal3 wire to lengthen")
    x0, y, x1 = int(match.group(2)), int(match.group(3)), int(match.group(4))
    far = max(x0, x1) + length
    longer = f"{match.group(1)} Metal3 ( {min(x0, x1)} {y} ) ( {far} * )"
    body = body[:match.start()] + longer + body[match.end():]
    print(f"damage_trunk_taper: {name} runs Metal3 from {min(x0, x1) / units:.3f} to {far / units:.3f} um "
          f"at y = {y / units:.3f} um")
    print(f"damage_trunk_taper: the report must fail on {name} running on Metal3 beyond the pin reach")
    return text[:start] + body + text[end:]


def drop_rule(text, name):
    start, end = net_span(text, name)
    body, count = re.subn(r"\s*\+ NONDEFAULTRULE \S+", "", text[start:end], count=1)
    if not count:
        fail(f"{name} has no non-default rule to drop")
    print(f"damage_trunk_taper: {name} loses its non-default rule")
    print(f"damage_trunk_taper: the report must fail on: {name} has no non-default rule")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--stretch", metavar="NET", help="trunk segment net whose taper is lengthened")
    parser.add_argument("--length", type=float, default=12.0, help="um of Metal4 drawn at the default width")
    parser.add_argument("--drop-rule", metavar="NET", help="net whose non-default rule is removed")
    parser.add_argument("--lengthen-hop", metavar="NET", help="hop net whose Metal3 wire is carried on by --length")
    args = parser.parse_args()
    if not args.stretch and not args.drop_rule and not args.lengthen_hop:
        fail("give --stretch, --drop-rule or --lengthen-hop")

    text = args.def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("the DEF has no units")
    units = int(units.group(1))

    if args.stretch:
        text = stretch(text, args.stretch, round(args.length * units), units)
    if args.drop_rule:
        text = drop_rule(text, args.drop_rule)
    if args.lengthen_hop:
        text = lengthen_hop(text, args.lengthen_hop, round(args.length * units), units)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"damage_trunk_taper: wrote {args.out}")


if __name__ == "__main__":
    main()
