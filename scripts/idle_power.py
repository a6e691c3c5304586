#!/usr/bin/env python3
# Idle standard-cell power against full load

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from verilog_netlist import Netlist, NetlistError, clean

IDLE_LIMIT = 0.15
ANNOTATED_LIMIT = 0.95
FIGURES = ("burst_start_ns", "burst_end_ns", "idle_end_ns")
SCOPE = "TOP/{top}/dut"
POWER_CORNER = {"SIGNOFF_CORNER": "typ_1p20V_25C", "SIGNOFF_ROLE": "typical", "SIGNOFF_MODE": "func"}
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def layout_tool():
    """The layout tool's command, which the tools include gives in LAYOUT_TOOL"""
    tool = os.environ.get("LAYOUT_TOOL", "")
    if not tool:
        sys.exit(f"{os.path.basename(__file__)}: FAIL, LAYOUT_TOOL is not set")
    return [tool]


started = time.time()


def say(text):
    print(f"idle_power: {text}", flush=True)


def finish(verdict, note=""):
    say(f"{verdict} in {time.time() - started:.0f} s{', ' + note if note else ''}")
    sys.exit(0 if verdict == "PASS" else 1)


def run(command, log, timeout, **options):
    # Run a step into its log, and fail the check on a crash or a time-out
    step = time.time()
    with open(log, "w") as stream:
        try:
            code = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            code = f"a time-out after {timeout} s"
        except OSError as error:
            code = str(error)
    return code, time.time() - step


def tail(path, lines=5):
    try:
        with open(path) as stream:
            for line in stream.readlines()[-lines:]:
                say(f"  {line.rstrip()}")
    except OSError:
        pass


def bench_run(binary, arguments, log, timeout):
    code, seconds = run([binary] + arguments, log, timeout)
    with open(log) as stream:
        text = stream.read()
    figures = {name: value for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    return passed, figures, seconds, code


def move_repeated_nets(path):
    # Move the declarations of nets that buffers and inverters drive to the end, and give their lines
    netlist = Netlist(path)
    with open(path) as stream:
        lines = stream.read().split("\n")
    declarations = [number for number, line in enumerate(lines) if re.match(r"^\s*wire\s", line)]
    if not declarations or declarations[-1] - declarations[0] + 1 != len(declarations):
        raise NetlistError(f"{path} does not declare its wires in one block")
    first, last = declarations[0], declarations[-1]
    kept, moved = [], []
    for line in lines[first:last + 1]:
        match = re.match(r"^\s*wire\s+(\\\S+|\w+)\s*;", line)
        (moved if match and clean(match.group(1)) in netlist.repeated else kept).append(line)
    lines[first:last + 1] = kept + moved
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return first + len(kept) + 1, last + 1, len(moved)


def read_power(path):
    with open(path) as stream:
        groups = json.load(stream)
    total = groups["Total"]["total"]
    macro = groups["Macro"]["total"]
    pad = groups["Pad"]["total"]
    return total - macro - pad, groups


def main():
    parser = argparse.ArgumentParser(description="Compare idle standard-cell power with full load")
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the power corner, cells first")
    parser.add_argument("--model-liberty", required=True, help="Liberty that the cell models come from")
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--set-rc", required=True, help="layer RC for a placed layout")
    parser.add_argument("--rc-rules", required=True, help="extraction rules for a routed layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    root = os.getcwd()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Check the inputs
    with open("design.json") as stream:
        design = json.load(stream)
    bench = design["bench"]
    workload = next((entry for entry in bench["plusargs"] if "workload" in entry), None)
    if workload is None:
        finish("FAIL", "design.json names no workload run")
    period = design["clocks"][0]["period_ns"]
    bench_args = shlex.split(workload) + [f"+period_ns={period}", "+verilator+seed+1", "+verilator+rand+reset+2"]
    for path in [args.layout, args.model_liberty, args.set_rc, args.rc_rules] + args.lefs + args.libs + \
            args.sram_models + args.sdc + bench["files"]:
        if not os.path.isfile(path):
            finish("FAIL", f"missing {path}")
    for stale in os.listdir(work):
        if stale.endswith((".saif", ".json", ".log", ".v")):
            os.remove(os.path.join(work, stale))

    # Write the netlist of the layout
    netlist = os.path.join(work, "colobus_spg.v")
    say(f"netlist of {args.layout}")
    code, seconds = run([*layout_tool(), "-exit", "-no_splash", "-threads", "1", "scripts/def_netlist.tcl"],
                        os.path.join(work, "netlist.log"), 300,
                        env=dict(os.environ, NETLIST_LEFS=" ".join(args.lefs), NETLIST_DEF=args.layout,
                                 NETLIST_VERILOG=netlist))
    if code != 0:
        tail(os.path.join(work, "netlist.log"))
        finish("FAIL", "no netlist")
    say(f"netlist written in {seconds:.0f} s")

    # Model the cells
    code, _ = run(["scripts/gate_models.sh", args.model_liberty, os.path.join(work, "cells.v")],
                  os.path.join(work, "models.log"), 120)
    if code != 0:
        tail(os.path.join(work, "models.log"))
        finish("FAIL", "no cell models")

    # Build the bench on the netlist with the trace harness
    # Only the netlist's nets are traced, and the pins take their nets' activity afterwards. Tracing every
    # cell's pins too made the run eight times slower. The nets that buffers and inverters drive are left
    # out as well, because Verilator 5.046 stopped on an internal error (V3Localize) when it traced the
    # routed clock tree. They take their input's activity afterwards, which is exact without delays.
    first, last, untraced = move_repeated_nets(netlist)
    say(f"{untraced} nets that buffers and inverters drive are left out of the trace")
    config = os.path.join(work, "trace.vlt")
    with open(config, "w") as stream:
        stream.write("`verilator_config\n")
        for path in [os.path.join(work, "cells.v"), "tb/sg13g2_slgcp_1.sv"] + args.sram_models:
            stream.write(f'tracing_off -file "*/{os.path.basename(path)}"\n')
        if untraced:
            stream.write(f'tracing_off -file "*/{os.path.basename(netlist)}" -lines {first}-{last}\n')
    objects = os.path.join(work, "obj")
    say("building the bench on the netlist")
    code, build_seconds = run(
        ["verilator", "--cc", "--exe", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
         "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", *WARNINGS, "--Mdir", objects,
         "--prefix", "Vbench", "--top-module", bench["top"], "-o", "bench",
         "--output-groups", str(args.threads), "--output-split-cfuncs", "1000",
         config, os.path.join(work, "cells.v"), "tb/sg13g2_slgcp_1.sv", *args.sram_models, netlist,
         *bench["files"], os.path.abspath("tb/trace_windows.cpp")],
        os.path.join(work, "verilate.log"), 900)
    if code == 0:
        code, seconds = run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(args.threads),
                             "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="], os.path.join(work, "compile.log"), 900)
        build_seconds += seconds
    if code != 0:
        tail(os.path.join(work, "verilate.log"))
        tail(os.path.join(work, "compile.log"))
        finish("FAIL", f"the bench did not build ({code})")
    say(f"built in {build_seconds:.0f} s")
    binary = os.path.join(objects, "bench")

    # Run the workload once to find the windows
    passed, figures, seconds, code = bench_run(binary, bench_args, os.path.join(work, "workload.log"), 1800)
    if not passed:
        tail(os.path.join(work, "workload.log"))
        finish("FAIL", f"the workload run failed on the netlist (exit {code})")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        finish("FAIL", f"the workload run printed no FIGURE {', '.join(missing)}")
    times = [float(figures[name]) for name in FIGURES]
    if not times[0] < times[1] < times[2]:
        finish("FAIL", f"windows out of order: {', '.join(figures[name] for name in FIGURES)}")
    say(f"workload on the netlist in {seconds:.1f} s: burst {times[0]:.3f} to {times[1]:.3f} ns, "
        f"idle to {times[2]:.3f} ns")

    # Run it again with both windows traced
    steps = [round(value * 1000) for value in times]
    windows = {"burst": (steps[0], steps[1]), "idle": (steps[1], steps[2])}
    traces = {name: os.path.join(work, f"{name}.saif") for name in windows}
    trace_args = [f"+window={traces[name]},{start},{end}" for name, (start, end) in windows.items()]
    passed, repeat, seconds, code = bench_run(binary, bench_args + trace_args, os.path.join(work, "traced.log"), 3600)
    if not passed:
        tail(os.path.join(work, "traced.log"))
        finish("FAIL", f"the traced run failed (exit {code})")
    if any(repeat.get(name) != figures[name] for name in FIGURES):
        finish("FAIL", "the traced run moved the windows")
    say(f"traced run in {seconds:.1f} s")

    # Give each cell pin its net's activity
    scope = SCOPE.format(top=bench["top"])
    for name, trace in traces.items():
        code, _ = run(["python3", "scripts/saif_pins.py", trace, netlist, "--scope", scope,
                       "--out", trace[:-5] + "_pins.saif"], os.path.join(work, f"{name}_pins.log"), 300)
        with open(os.path.join(work, f"{name}_pins.log")) as stream:
            for line in stream:
                say(f"{name}: {line.rstrip()}")
        if code != 0:
            finish("FAIL", f"no pin activity for the {name} window")

    # Report the power of each window at the typical corner
    def report(name):
        env = dict(os.environ, POWER_LEFS=" ".join(os.path.abspath(lef) for lef in args.lefs),
                   POWER_LIBS=" ".join(os.path.abspath(lib) for lib in args.libs),
                   POWER_DEF=os.path.abspath(args.layout), POWER_ROOT=root,
                   POWER_SDC=" ".join(os.path.join(root, sdc) for sdc in args.sdc),
                   POWER_SET_RC=os.path.abspath(args.set_rc), POWER_RC_RULES=os.path.abspath(args.rc_rules),
                   POWER_SAIF=traces[name][:-5] + "_pins.saif", POWER_JSON=os.path.join(work, f"{name}.json"),
                   **POWER_CORNER)
        return run([*layout_tool(), "-exit", "-no_splash", "-threads", "1", os.path.join(root, "scripts", "idle_power.tcl")],
                   os.path.join(work, f"{name}_power.log"), 1200, env=env, cwd=work)

    with ThreadPoolExecutor(max_workers=min(2, max(1, args.threads))) as pool:
        results = dict(zip(windows, pool.map(report, windows)))
    power = {}
    for name, (code, seconds) in results.items():
        log = os.path.join(work, f"{name}_power.log")
        with open(log) as stream:
            text = stream.read()
        counts = dict((kind, int(count)) for kind, count in re.findall(r"^(saif|unannotated)\s+(\d+)$", text, re.M))
        if code != 0 or "saif" not in counts or not os.path.isfile(os.path.join(work, f"{name}.json")):
            tail(log)
            finish("FAIL", f"no power report for the {name} window ({code})")
        share = counts["saif"] / (counts["saif"] + counts.get("unannotated", 0))
        cells, groups = read_power(os.path.join(work, f"{name}.json"))
        power[name] = cells
        say(f"{name}: {cells * 1e3:.3f} mW in standard cells (sequential {groups['Sequential']['total'] * 1e3:.3f}, "
            f"combinational {groups['Combinational']['total'] * 1e3:.3f}, clock {groups['Clock']['total'] * 1e3:.3f}), "
            f"macros {groups['Macro']['total'] * 1e3:.3f} mW left out, {share:.1%} of pins annotated, "
            f"{seconds:.0f} s")
        if share < ANNOTATED_LIMIT:
            finish("FAIL", f"only {share:.1%} of the pins have activity in the {name} window")

    if power["burst"] <= 0:
        finish("FAIL", "no standard-cell power at full load")
    ratio = power["idle"] / power["burst"]
    note = (f"idle {power['idle'] * 1e3:.3f} mW against full load {power['burst'] * 1e3:.3f} mW, "
            f"{ratio:.1%} (limit {IDLE_LIMIT:.0%})")
    finish("PASS" if ratio <= IDLE_LIMIT else "FAIL", note)


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, NetlistError) as error:
        say(f"stopped: {error!r}")
        finish("FAIL")
