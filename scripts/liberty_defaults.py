#!/usr/bin/env python3
# Liberty copy with state-bound default internal power

import argparse
import re
import sys

PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
INTERNAL_POWER = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")
WHEN = re.compile(r"\bwhen\s*:\s*\"([^\"]*)\"\s*;")


def fail(message):
    print(f"liberty_defaults: FAIL {message}")
    sys.exit(1)


def group_end(text, start):
    # Return the index behind the brace that closes the group opened at or after start
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"group at offset {start} is never closed")


def bind_defaults(pin):
    # Give the input pin's default group the complement of its state groups
    groups = []
    for match in INTERNAL_POWER.finditer(pin):
        groups.append((match.start(), group_end(pin, match.start())))
    states = []
    defaults = []
    for start, end in groups:
        body = pin[start:end]
        when = WHEN.search(body)
        if when:
            states.append(when.group(1))
        elif "related_pin" not in body:
            defaults.append((start, end))
    if not states or not defaults:
        return pin, 0
    condition = "!(" + " + ".join(f"({state})" for state in states) + ")"
    for start, end in reversed(defaults):
        opening = INTERNAL_POWER.match(pin, start)
        pin = pin[:opening.end()] + f'\n        when : "{condition}";' + pin[opening.end():]
    return pin, len(defaults)


def main():
    parser = argparse.ArgumentParser(description="Bind the default internal power of input pins to the states "
                                                 "that no other group of the pin names")
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.liberty).read()
    except OSError as error:
        fail(str(error))

    # Rewrite every input pin
    pieces = []
    position = 0
    pins = 0
    bound = 0
    cells = set()
    try:
        for match in PIN.finditer(text):
            if match.start() < position:
                continue
            end = group_end(text, match.start())
            pin = text[match.start():end]
            if re.search(r"\bdirection\s*:\s*input\s*;", pin):
                pin, count = bind_defaults(pin)
                if count:
                    bound += count
                    cell = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text[:match.start()])
                    cells.add(cell[-1] if cell else "?")
            pieces.append(text[position:match.start()])
            pieces.append(pin)
            position = end
            pins += 1
    except ValueError as error:
        fail(f"{args.liberty}: {error}")
    pieces.append(text[position:])
    if pins == 0:
        fail(f"{args.liberty} has no pin groups")

    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"liberty_defaults: {bound} default internal power groups bound to their states, "
          f"in {len(cells)} cells ({', '.join(sorted(cells)) or 'none'}), written to {args.out}")


if __name__ == "__main__":
    main()
