#!/usr/bin/env python3
# Derates, transition limits and clock uncertainty at every corner

import argparse
import glob
import itertools
import json
import os
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

# Long-life set-up
# The slow corner adds 6% of aging to the 5% late cell derate; the other corners carry no aging.
LATE_CELL = {"slow": 1.113, "typical": 1.05, "fast": 1.05}
EARLY_CELL = 0.95
LATE_NET = 1.05
EARLY_NET = 0.95
DATA_TRANSITION_NS = 0.8
CLOCK_TRANSITION_NS = 0.4
SETUP_UNCERTAINTY_NS = 0.25
HOLD_UNCERTAINTY_NS = 0.05
TOLERANCE = 1e-6

TYPES = ("cell_delay", "net_delay", "cell_check")
PATHS = ("clock", "data")
EDGES = ("rise", "fall")
SIDES = ("early", "late")


def say(text):
    print(f"derate_check: {text}", flush=True)


def joined(values):
    return ",".join(f"{value:g}" for value in values)


def read_config(path):
    # Follow the includes, whose tables add up
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    merged = {"corner": [], "mode": []}
    for name in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        included = read_config(name)
        merged["corner"] += included["corner"]
        merged["mode"] += included["mode"]
    merged["corner"] += config.get("corner", [])
    merged["mode"] += config.get("mode", [])
    return merged


def libraries(platform, sram_dir, macros, corner):
    # Take the cells' own corner, and the macros' view of the same process and supply
    found = [os.path.join(platform, "lib", f"sg13g2_stdcell_{corner}.lib")]
    process = "_".join(corner.split("_")[:2])
    for macro in macros:
        views = glob.glob(os.path.join(sram_dir, "lib", f"{macro}_{process}_*.lib"))
        if len(views) != 1:
            raise FileNotFoundError(f"{len(views)} views of {macro} at {process} in {sram_dir}/lib")
        found += views
    for path in found:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    return found


def run_session(args, mode, corner, libs, root):
    out = os.path.join(args.work, f"{mode['name']}_{corner['name']}.tsv")
    log = out[:-4] + ".log"
    for stale in (out, out + ".sdc"):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ,
               DERATE_LEFS=" ".join(args.lefs), DERATE_LIBS=" ".join(libs), DERATE_DEF=args.layout,
               DERATE_SDC=" ".join(os.path.join(root, sdc) for sdc in mode["sdc"]), DERATE_ROOT=root,
               DERATE_OUT=out, SIGNOFF_CORNER=corner["name"], SIGNOFF_ROLE=corner["role"],
               SIGNOFF_MODE=mode["name"])
    started = time.time()
    with open(log, "w") as stream:
        try:
            # OpenROAD runs this step: the sessions replace sta's own derate command to record
            # each call, and the layout tool that the flow uses has no such command to replace.
            code = subprocess.call(["openroad", "-exit", "-no_splash", "-threads", "1",
                                    os.path.join(root, "scripts", "derate_check.tcl")],
                                   env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=300, cwd=args.work)
        except subprocess.TimeoutExpired:
            code = "time-out"
    return out, log, code, time.time() - started


def expand(flags, choices):
    chosen = [choice for choice in choices if f"-{choice}" in flags]
    return chosen or list(choices)


def judge(rows, role):
    problems = []
    facts = {}

    # Derates: start from the timer's default of 1 and apply each line as OpenSTA does
    table = {key: 1.0 for key in itertools.product(TYPES, PATHS, EDGES, SIDES)}
    objects = []
    for row in rows:
        if row[0] != "set_timing_derate":
            continue
        words = row[1:]
        flags = {word for word in words if word.startswith("-") and not word[1:2].isdigit()}
        values = [word for word in words if word not in flags]
        value = float(values[0])
        target = values[1] if len(values) > 1 else None
        types = [kind for kind in TYPES if f"-{kind}" in flags]
        if not types:
            types = ["cell_delay", "net_delay"] if target is None else (
                ["net_delay"] if target.startswith("nets:") else ["cell_delay"])
        sides = [side for side in SIDES if f"-{side}" in flags]
        if len(sides) != 1:
            problems.append(f"derate line without -early or -late: {' '.join(row)}")
            continue
        for key in itertools.product(types, expand(flags, PATHS), expand(flags, EDGES), sides):
            if target is None:
                table[key] = value
            else:
                objects.append((target, key, value))

    expected = {("cell_delay", "late"): LATE_CELL[role], ("cell_delay", "early"): EARLY_CELL,
                ("net_delay", "late"): LATE_NET, ("net_delay", "early"): EARLY_NET}
    for (kind, side), want in expected.items():
        got = {table[(kind, path, edge, side)] for path in PATHS for edge in EDGES}
        facts[f"{side}_{kind.split('_')[0]}"] = sorted(got)
        if any(abs(value - want) > TOLERANCE for value in got):
            problems.append(f"{side} {kind} derate {', '.join(f'{value:g}' for value in sorted(got))}, "
                            f"expected {want:g}")
    overrides = {}
    for target, (kind, path, edge, side), value in objects:
        want = expected.get((kind, side))
        if want is not None and abs(value - want) > TOLERANCE:
            overrides.setdefault((target, kind, side, want), set()).add(value)
    for (target, kind, side, want), values in sorted(overrides.items()):
        problems.append(f"{target.split(':', 1)[-1]} has a {side} {kind} derate of {joined(sorted(values))}, "
                        f"expected {want:g}")

    # Clocks
    clocks = []
    for row in rows:
        if row[0] in ("create_clock", "create_generated_clock"):
            words = row[1:]
            clocks.append(words[words.index("-name") + 1] if "-name" in words else words[-1])
    if not clocks:
        problems.append("no clock")
    facts["clocks"] = clocks

    # Transition limits
    design_limit = None
    clock_limits = {}
    for row in rows:
        if row[0] != "set_max_transition":
            continue
        words = row[1:]
        values = [word for word in words if not word.startswith("-")]
        value, target = float(values[0]), values[1]
        if target == "design:":
            design_limit = value
        elif target.startswith("clocks:") and "-data_path" not in words:
            clock_limits.setdefault(target[7:], []).append(value)
        if value > DATA_TRANSITION_NS + TOLERANCE:
            problems.append(f"max transition {value:g} ns on {target}, over {DATA_TRANSITION_NS:g}")
    facts["max_transition"] = [] if design_limit is None else [design_limit]
    if design_limit is None or abs(design_limit - DATA_TRANSITION_NS) > TOLERANCE:
        problems.append(f"design max transition {design_limit}, expected {DATA_TRANSITION_NS:g}")
    for clock in clocks:
        limits = clock_limits.get(clock, [])
        facts[f"clock_transition_{clock}"] = limits
        if not limits or any(abs(limit - CLOCK_TRANSITION_NS) > TOLERANCE for limit in limits):
            problems.append(f"clock path max transition of {clock} {limits or 'not set'}, "
                            f"expected {CLOCK_TRANSITION_NS:g}")

    # Uncertainty, each clock's own and any between two clocks
    uncertainty = {}
    for row in rows:
        if row[0] != "set_clock_uncertainty":
            continue
        words = row[1:]
        kinds = [kind for kind in ("setup", "hold") if f"-{kind}" in words] or ["setup", "hold"]
        rest = [word for index, word in enumerate(words) if not word.startswith("-")
                and not (index > 0 and words[index - 1] in ("-from", "-to", "-rise_from", "-fall_from",
                                                            "-rise_to", "-fall_to"))]
        value = float(rest[0])
        if len(rest) > 1:
            name = rest[1].split(":")[-1]
        else:
            ends = [words[index + 1].split(":")[-1] for index, word in enumerate(words[:-1])
                    if word in ("-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to")]
            name = " to ".join(ends)
        for kind in kinds:
            uncertainty[(name, kind)] = value
    for clock in clocks:
        for kind in ("setup", "hold"):
            uncertainty.setdefault((clock, kind), 0.0)
    facts["uncertainty"] = {f"{name} {kind}": value for (name, kind), value in sorted(uncertainty.items())}
    for (name, kind), value in uncertainty.items():
        want = SETUP_UNCERTAINTY_NS if kind == "setup" else HOLD_UNCERTAINTY_NS
        if abs(value - want) > TOLERANCE:
            problems.append(f"{kind} uncertainty of {name} {value:g} ns, expected {want:g}")
    return problems, facts


def main():
    parser = argparse.ArgumentParser(description="Check derates, transition limits and uncertainty at every corner")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--layout", required=True, help="DEF to read the constraints on")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--platform", required=True, help="platform folder with the cells' Liberty")
    parser.add_argument("--sram-dir", required=True, help="kit folder with the macros' Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.layout = os.path.abspath(args.layout)
    args.lefs = [os.path.abspath(lef) for lef in args.lefs]
    args.work = os.path.abspath(args.work)
    started = time.time()
    root = os.getcwd()

    def finish(verdict, note=""):
        say(f"{verdict} in {time.time() - started:.0f} s{', ' + note if note else ''}")
        sys.exit(0 if verdict == "PASS" else 1)

    # Read the corners and modes as sign-off does
    try:
        config = read_config(args.config)
        with open("design.json") as stream:
            macros = json.load(stream)["macros"]
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"cannot read the configuration: {error}")
        finish("FAIL")
    corners, modes = config["corner"], config["mode"]
    roles = {corner.get("role") for corner in corners}
    if not modes or not {"slow", "fast"} <= roles or not roles <= set(LATE_CELL):
        say(f"modes {[mode.get('name') for mode in modes]} and roles {sorted(map(str, roles))} "
            f"do not give slow and fast corners to check")
        finish("FAIL")
    if not os.path.isfile(args.layout):
        say(f"no layout {args.layout}")
        finish("FAIL")
    os.makedirs(args.work, exist_ok=True)
    say(f"{len(modes)} modes at {len(corners)} corners on {args.layout}")

    # Read each mode at each corner in a session of its own
    libs = {}
    for corner in corners:
        try:
            libs[corner["name"]] = libraries(args.platform, args.sram_dir, macros, corner["name"])
        except FileNotFoundError as error:
            say(f"no Liberty for {corner['name']}: {error}")
            finish("FAIL")
    sessions = []
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for mode, corner in itertools.product(modes, corners):
            sessions.append((mode, corner, pool.submit(run_session, args, mode, corner, libs[corner["name"]], root)))

    failed = 0
    for mode, corner, future in sessions:
        out, log, code, seconds = future.result()
        label = f"{mode['name']} {corner['name']} ({corner['role']})"
        rows = []
        if os.path.isfile(out):
            with open(out) as stream:
                rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
        if code != 0 or not rows or rows[-1] != ["end"]:
            failed += 1
            say(f"FAIL {label}: the session ended with {code}, see {log}")
            continue
        try:
            problems, facts = judge(rows[:-1], corner["role"])
        except (ValueError, IndexError) as error:
            failed += 1
            say(f"FAIL {label}: unparsed line in {out}: {error}")
            continue
        uncertainty = facts["uncertainty"]
        clock_limits = [limit for clock in facts["clocks"] for limit in facts[f"clock_transition_{clock}"]]
        summary = (f"cell {joined(facts['late_cell'])}/{joined(facts['early_cell'])}, "
                   f"net {joined(facts['late_net'])}/{joined(facts['early_net'])}, "
                   f"transition {joined(facts['max_transition']) or 'none'}/{joined(clock_limits) or 'none'}, uncertainty "
                   + ", ".join(f"{clock} {uncertainty[f'{clock} setup']:g}/{uncertainty[f'{clock} hold']:g}"
                               for clock in facts["clocks"]))
        if problems:
            failed += 1
            say(f"FAIL {label} in {seconds:.0f} s: {summary}")
            for problem in problems:
                say(f"  {problem}")
        else:
            say(f"ok {label} in {seconds:.0f} s: {summary}")

    if failed:
        finish("FAIL", f"{failed} of {len(sessions)} sessions")
    finish("PASS", f"{len(sessions)} sessions")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        say(f"FAIL, stopped: {error!r}")
        sys.exit(1)
