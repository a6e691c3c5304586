#!/usr/bin/env python3
# Damaged copies of the spare layout

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"damage_spare_def: FAIL, {message}")


def split_section(text, keyword):
    start = re.search(rf"^{keyword} (\d+) ;\s*$", text, re.M)
    end = re.search(rf"^END {keyword}\b", text, re.M)
    if not start or not end:
        fail(f"the DEF has no {keyword} section")
    parts = re.split(r"(^\s*-\s+)", text[start.end():end.start()], flags=re.M)
    statements = [parts[index] + parts[index + 1] for index in range(1, len(parts), 2)]
    return text[:start.start()], parts[0], statements, text[end.start():], keyword


def join_section(pieces, statements):
    before, lead, old, after, keyword = pieces
    return before + f"{keyword} {len(statements)} ;" + lead + "".join(statements) + after


def head_end(statement):
    ends = [position for position in (statement.find("+"), statement.find(";")) if position >= 0]
    return min(ends)


def net_name(statement):
    return statement.split()[1]


def connection(name, pin):
    return re.compile(rf"\(\s*{re.escape(name)}\s+{re.escape(pin)}\s*\)\s*")


def read_mapping(path):
    if not path.is_file():
        fail(f"no mapping at {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            fail(f"cannot read line {number} of {path}: '{line}'")
        rows.append(fields)
    if not rows:
        fail(f"no pin move in {path}")
    return rows


def damage_mapping(text, out_dir, mapping, prefix):
    rows = read_mapping(mapping)
    tie_net = re.compile(rf"{re.escape(prefix)}c\d+_(hi|lo)\d+")
    nets = split_section(text, "NETS")
    index_of = {net_name(statement): index for index, statement in enumerate(nets[2])}

    # Move a used spare's first mapped input back onto its tie net
    for name, pin, before, after in rows:
        if name.startswith(prefix) and tie_net.fullmatch(before):
            break
    else:
        fail(f"no spare input taken off a tie net in {mapping}")
    for net in (before, after):
        if net not in index_of:
            fail(f"no net {net} in the DEF")
    statements = list(nets[2])
    statement = statements[index_of[after]]
    end = head_end(statement)
    head, count = connection(name, pin).subn("", statement[:end])
    if count != 1:
        fail(f"{name} {pin} is not on {after} in the DEF")
    statements[index_of[after]] = head + statement[end:]
    statement = statements[index_of[before]]
    end = head_end(statement)
    statements[index_of[before]] = statement[:end] + f"( {name} {pin} ) " + statement[end:]
    (out_dir / "mapping.def").write_text(join_section(nets, statements))
    expected = f"used spare {name} {pin} is on {before}, the mapping gives {after}"
    (out_dir / "mapping.txt").write_text(expected + "\n")
    print(f"damage_spare_def: mapping.def has {name} {pin} moved back from {after} to {before}")
    print(f"damage_spare_def: the report must fail on: {expected}")

    # Take a used spare's unmapped input off its tie net
    used = list(dict.fromkeys(name for name, pin, before, after in rows if name.startswith(prefix)))
    moved = {(name, pin) for name, pin, before, after in rows}
    found = {}
    for index, statement in enumerate(nets[2]):
        if not tie_net.fullmatch(net_name(statement)):
            continue
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement[:head_end(statement)]):
            if match.group(1) in used and match.groups() not in moved:
                found.setdefault(match.group(1), []).append((match.group(2), index))
    chosen = [name for name in used if name in found]
    if not chosen:
        fail(f"no used spare of {mapping} keeps an input on a tie net")
    name = chosen[0]
    pin, index = found[name][0]
    statements = list(nets[2])
    statement = statements[index]
    end = head_end(statement)
    statements[index] = connection(name, pin).sub("", statement[:end], count=1) + statement[end:]
    (out_dir / "floating_used.def").write_text(join_section(nets, statements))
    expected = f"floating input {name} {pin}"
    (out_dir / "floating_used.txt").write_text(expected + "\n")
    print(f"damage_spare_def: floating_used.def has {name} {pin} taken off {net_name(statement)}")
    print(f"damage_spare_def: the report must fail on: {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--plan", type=Path, required=True)
    parser.add_argument("--cluster", type=int, default=7, help="number of the cluster to damage")
    parser.add_argument("--mapping", type=Path, help="pin moves of a metal-only fix, for two more damaged copies")
    args = parser.parse_args()

    if not args.def_file.is_file():
        fail(f"no DEF at {args.def_file}")
    plan = json.loads(args.plan.read_text())
    cluster = f"{plan['prefix']}c{args.cluster:02d}"
    text = args.def_file.read_text()
    args.out_dir.mkdir(parents=True, exist_ok=True)
    print(f"damage_spare_def: read {args.def_file}, damaging {cluster}")

    # Take the last load off the cluster's first tie net
    nets = split_section(text, "NETS")
    tie_cell = re.compile(rf"\(\s*({re.escape(cluster)}_tie(?:lo|hi)\d+)\s+\S+\s*\)")
    for index, statement in enumerate(nets[2]):
        head = statement[:head_end(statement)]
        if not tie_cell.search(head):
            continue
        loads = [match for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                 if match.group(1).startswith(cluster + "_") and not tie_cell.fullmatch(match.group(0))]
        if loads:
            load = loads[-1]
            break
    else:
        fail(f"no tie net of {cluster} with a load")
    statements = list(nets[2])
    statements[index] = statement[:load.start()] + statement[load.end():].lstrip(" ")
    floating = join_section(nets, statements)
    (args.out_dir / "floating.def").write_text(floating)
    expected = f"floating input {load.group(1)} {load.group(2)}"
    (args.out_dir / "floating.txt").write_text(expected + "\n")
    print(f"damage_spare_def: floating.def has {load.group(1)} {load.group(2)} taken off its tie net")
    print(f"damage_spare_def: the report must fail on: {expected}")

    # Remove the cluster's components
    components = split_section(text, "COMPONENTS")
    member = re.compile(rf"^\s*-\s+{re.escape(cluster)}_\S+\s")
    kept = [statement for statement in components[2] if not member.match(statement)]
    removed = len(components[2]) - len(kept)
    if not removed:
        fail(f"no component of {cluster} in the DEF")
    pruned = join_section(components, kept)

    # Remove the cluster's pins from every net, and the nets left empty
    nets = split_section(pruned, "NETS")
    pin = re.compile(rf"\(\s*{re.escape(cluster)}_\S+\s+\S+\s*\)\s*")
    kept = []
    emptied = 0
    changed = 0
    for statement in nets[2]:
        if cluster + "_" in statement:
            end = head_end(statement)
            head = pin.sub("", statement[:end])
            if head != statement[:end]:
                changed += 1
            if not re.search(r"\(\s*\S+\s+\S+\s*\)", head):
                emptied += 1
                continue
            statement = head + statement[end:]
        kept.append(statement)
    (args.out_dir / "no_cluster.def").write_text(join_section(nets, kept))
    expected = f"cluster {cluster} missing"
    (args.out_dir / "no_cluster.txt").write_text(expected + "\n")
    print(f"damage_spare_def: no_cluster.def lacks {removed} components of {cluster}, "
          f"{changed} nets lose pins, {emptied} of them removed")
    print(f"damage_spare_def: the report must fail on: {expected}")

    # Damage the pins that the mapping moves
    if args.mapping:
        damage_mapping(text, args.out_dir, args.mapping, plan["prefix"])


if __name__ == "__main__":
    main()
