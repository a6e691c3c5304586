#!/usr/bin/env python3
# Idle standard-cell power against full load

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

IDLE_LIMIT = 0.15
ANNOTATED_LIMIT = 0.95
AGREEMENT = 0.02
FIGURES = ("burst_start_ns", "burst_end_ns", "idle_end_ns")
CLOCK_GATE = "sg13g2_slgcp_1"
POWER_CORNER = {"SIGNOFF_CORNER": "typ_1p20V_25C", "SIGNOFF_ROLE": "typical", "SIGNOFF_MODE": "func"}
METHOD = ("routed netlist with extracted parasitics at typ_1p20V_25C, "
          "activity from a zero-delay gate-level run of the workload test")
LISTED_KEY = "{release}.own_full_load_power"
LISTED_FIGURE = re.compile(r"(\d+\.\d{3}) mW of standard-cell power at full load")

started = time.time()


def say(text):
    print(f"idle_power: {text}", flush=True)


def finish(verdict, note=""):
    say(f"{verdict} in {time.time() - started:.0f} s{', ' + note if note else ''}")
    sys.exit(0 if verdict == "PASS" else 1)


def tool(variable):
    # Take a tool's command from the environment, as the tools include sets it
    command = os.environ.get(variable, "")
    if not command:
        finish("FAIL", f"{variable} is not set")
    return command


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


def bench_lines(path):
    with open(path) as stream:
        return [line.rstrip() for line in stream if line.strip()]


def open_gates(path):
    # Tie the enable of every root-level clock gate (u_cg_UNIT.u_cell) high, for the self-test
    # Release 2.0 also gates register banks inside the units; held open, those would load on every
    # edge and change the function, so the workload run would fail before any power is read.
    with open(path) as stream:
        text = stream.read()
    pattern = re.compile(rf"(^\s*{CLOCK_GATE}\s+(\S+)\s*\([^;]*?\.GATE\()\s*[^()]*?\s*(\))", re.M | re.S)

    def root_level(match):
        if re.fullmatch(r"\\?u_cg_[a-z_]+\.u_cell", match.group(2)):
            return f"{match.group(1)}1'b1{match.group(3)}"
        return match.group(0)

    count = len([match for match in pattern.finditer(text) if re.fullmatch(r"\\?u_cg_[a-z_]+\.u_cell", match.group(2))])
    text = pattern.sub(root_level, text)
    if count == 0:
        raise ValueError(f"{path} has no root-level {CLOCK_GATE} with a GATE pin")
    with open(path, "w") as stream:
        stream.write(text)
    return count


def listed_figure(pending, release):
    # The full-load figure that a listed miss of the release's own power goal gives, or None unlisted
    key = LISTED_KEY.format(release=release)
    with open(pending) as stream:
        rows = [line.rstrip("\n") for line in stream if line.split(None, 1)[:1] == [key]]
    if not rows:
        return key, None
    if len(rows) > 1:
        raise ValueError(f"{pending} lists {key} {len(rows)} times")
    match = LISTED_FIGURE.search(rows[0])
    if match is None:
        raise ValueError(f"the row {key} of {pending} gives no figure as 'NN.NNN mW of standard-cell power at "
                         f"full load'")
    return key, float(match.group(1))


def hold_listed(pending, release, burst_mw):
    # Hold the full load to the figure that the listing gives; a later change must not exceed it
    key, figure = listed_figure(pending, release)
    if figure is None:
        say(f"listed figure: {pending} lists no missed power goal of {release} ({key}), so none is held")
        return True
    held = round(burst_mw, 3) <= figure
    say(f"listed figure: full load {burst_mw:.3f} mW {'within' if held else 'over'} the {figure:.3f} mW that "
        f"{key} gives")
    return held


def read_power(path):
    with open(path) as stream:
        groups = json.load(stream)
    return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"], groups


def main():
    parser = argparse.ArgumentParser(description="Compare idle standard-cell power with full load")
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the power corner, cells first")
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--set-rc", required=True, help="layer RC for a placed layout")
    parser.add_argument("--rc-rules", required=True, help="extraction rules for a routed layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    parser.add_argument("--open-gates", action="store_true",
                        help="simulate with every clock gate held open, which must fail the check")
    parser.add_argument("--release", required=True, help="sign-off name of the release, for its listed figure")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the figures of an earlier run in --work against --pending, and simulate nothing")
    args = parser.parse_args()
    if args.judge_only:
        with open(os.path.join(args.work, "figures.json")) as stream:
            figures = json.load(stream)
        say(f"figures of {figures['layout']}: full load {figures['burst_mw']:.3f} mW")
        finish("PASS" if hold_listed(args.pending, args.release, figures["burst_mw"]) else "FAIL",
               "the listed figure alone judged")
    root = os.getcwd()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    layout_tool = tool("LAYOUT_TOOL")
    simulator = tool("GATE_SIM")
    cross_tool = shutil.which("openroad")
    if cross_tool is None:
        finish("FAIL", "openroad is not installed for the cross-check")

    # Check the inputs
    with open(args.design) as stream:
        design = json.load(stream)
    bench = design["bench"]
    workload = next((entry for entry in bench["plusargs"] if "workload" in entry), None)
    if workload is None:
        finish("FAIL", f"{args.design} names no workload run")
    period = design["clocks"][0]["period_ns"]
    plusargs = shlex.split(workload) + [f"+period_ns={period}"]
    for path in [args.layout, args.set_rc, args.rc_rules] + args.lefs + args.libs + args.sram_models + \
            args.sdc + bench["files"]:
        if not os.path.isfile(path):
            finish("FAIL", f"missing {path}")
    for stale in os.listdir(work):
        if stale.endswith((".saif", ".json", ".log", ".v", ".spef", ".lib")):
            os.remove(os.path.join(work, stale))

    # Write the netlist of the layout
    netlist = os.path.join(work, "colobus_spg.v")
    say(f"netlist of {args.layout}")
    code, seconds = run([layout_tool, "-exit", "-no_splash", "-threads", "1", "scripts/def_netlist.tcl"],
                        os.path.join(work, "netlist.log"), 300,
                        env=dict(os.environ, NETLIST_LEFS=" ".join(args.lefs), NETLIST_DEF=args.layout,
                                 NETLIST_VERILOG=netlist))
    if code != 0:
        tail(os.path.join(work, "netlist.log"))
        finish("FAIL", "no netlist")
    say(f"netlist written in {seconds:.0f} s")
    simulated = netlist
    if args.open_gates:
        simulated = os.path.join(work, "colobus_spg_open.v")
        shutil.copy(netlist, simulated)
        say(f"self-test: {open_gates(simulated)} root-level clock gates held open in the simulated netlist")

    # Run the workload once to find the windows
    files = args.sram_models + [simulated] + bench["files"]
    base = [simulator, "--work", work, "--top", bench["top"], "--seed", "1", "--known-start"]
    full_log = os.path.join(work, "workload.log")
    code, seconds = run(base + files + ["--"] + plusargs, full_log, 1800)
    lines = bench_lines(full_log)
    text = "\n".join(lines)
    report = [line for line in lines if not line.startswith(("FIGURE ", "- "))]
    if code != 0 or not report or report[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        tail(full_log)
        finish("FAIL", f"the workload run failed on the netlist (exit {code})")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        finish("FAIL", f"the workload run printed no FIGURE {', '.join(missing)}")
    times = [float(figures[name]) for name in FIGURES]
    if not times[0] < times[1] < times[2]:
        finish("FAIL", f"windows out of order: {', '.join(figures[name] for name in FIGURES)}")
    say(f"workload on the netlist in {seconds:.1f} s: burst {times[0]:.3f} to {times[1]:.3f} ns, "
        f"idle to {times[2]:.3f} ns")

    # Trace each window in a run of its own
    # A traced run stops at its window's end, so what it printed up to there must match the full run.
    steps = [round(value * 1000) for value in times]
    windows = {"burst": (steps[0], steps[1]), "idle": (steps[1], steps[2])}
    traces = {name: os.path.join(work, f"{name}.saif") for name in windows}

    def trace(name):
        start, end = windows[name]
        log = os.path.join(work, f"{name}_trace.log")
        command = base + ["--activity", traces[name], "--scope", f"{bench['top']}.dut",
                          "--from", str(start), "--to", str(end)] + files + ["--"] + plusargs
        code, seconds = run(command, log, 3600)
        return code, seconds, log

    with ThreadPoolExecutor(max_workers=min(2, max(1, args.threads))) as pool:
        traced = dict(zip(windows, pool.map(trace, windows)))
    for name, (code, seconds, log) in traced.items():
        if code != 0 or not os.path.isfile(traces[name]):
            tail(log)
            finish("FAIL", f"the {name} window was not traced (exit {code})")
        printed = [line for line in bench_lines(log) if not line.startswith("gate_sim:")]
        if printed != lines[:len(printed)]:
            finish("FAIL", f"the {name} run departed from the full run")
        say(f"{name} window traced in {seconds:.0f} s")

    # Give each cell pin its net's activity
    for name, trace_path in traces.items():
        code, _ = run(["python3", "scripts/saif_pins.py", trace_path, netlist, "--scope", f"{bench['top']}/dut",
                       "--out", trace_path[:-5] + "_pins.saif"], os.path.join(work, f"{name}_pins.log"), 300)
        with open(os.path.join(work, f"{name}_pins.log")) as stream:
            for line in stream:
                say(f"{name}: {line.rstrip()}")
        if code != 0:
            finish("FAIL", f"no pin activity for the {name} window")

    # Bind the default internal power of the cross-check's Liberty to its states
    # OpenROAD adds an input pin's internal_power group without a when condition on top of the pin's
    # state groups, which counts the scan flip-flops' clock-pin energy twice. Bound to the states that no
    # other group names, the group reads as the layout tool and Liberty's default rule read it.
    bound_lib = os.path.join(work, "cells_bound_defaults.lib")
    code, _ = run(["python3", "scripts/liberty_defaults.py", args.libs[0], "--out", bound_lib],
                  os.path.join(work, "liberty_defaults.log"), 120)
    tail(os.path.join(work, "liberty_defaults.log"), 1)
    if code != 0:
        finish("FAIL", "no Liberty for the cross-check")
    analyses = {"layout": (layout_tool, args.libs), "cross": (cross_tool, [bound_lib] + args.libs[1:])}

    # Report the power of each window at the typical corner, both analyses on one SPEF
    spef = os.path.join(work, "colobus_spg.spef")

    def report(job):
        analysis, name = job
        command, libs = analyses[analysis]
        env = dict(os.environ, POWER_LEFS=" ".join(os.path.abspath(lef) for lef in args.lefs),
                   POWER_LIBS=" ".join(os.path.abspath(lib) for lib in libs),
                   POWER_DEF=os.path.abspath(args.layout), POWER_ROOT=root,
                   POWER_SDC=" ".join(os.path.join(root, sdc) for sdc in args.sdc),
                   POWER_SET_RC=os.path.abspath(args.set_rc), POWER_RC_RULES=os.path.abspath(args.rc_rules),
                   POWER_SPEF=spef, POWER_SAIF=traces[name][:-5] + "_pins.saif",
                   POWER_JSON=os.path.join(work, f"{analysis}_{name}.json"), **POWER_CORNER)
        code, seconds = run([command, "-exit", "-no_splash", "-threads", "1",
                             os.path.join(root, "scripts", "idle_power.tcl")],
                            os.path.join(work, f"{analysis}_{name}_power.log"), 1200, env=env, cwd=work)
        return job, (code, seconds)

    jobs = [(analysis, name) for analysis in analyses for name in windows]
    results = dict([report(jobs[0])])
    with ThreadPoolExecutor(max_workers=min(3, max(1, args.threads))) as pool:
        results.update(pool.map(report, jobs[1:]))
    power = {}
    for (analysis, name), (code, seconds) in results.items():
        log = os.path.join(work, f"{analysis}_{name}_power.log")
        json_path = os.path.join(work, f"{analysis}_{name}.json")
        with open(log) as stream:
            text = stream.read()
        counts = dict((kind, int(count)) for kind, count in re.findall(r"^(saif|unannotated)\s+(\d+)$", text, re.M))
        if code != 0 or "saif" not in counts or not os.path.isfile(json_path):
            tail(log)
            finish("FAIL", f"no {analysis} power report for the {name} window ({code})")
        share = counts["saif"] / (counts["saif"] + counts.get("unannotated", 0))
        cells, groups = read_power(json_path)
        power[analysis, name] = cells
        say(f"{analysis} {name}: {cells * 1e3:.3f} mW in standard cells (sequential "
            f"{groups['Sequential']['total'] * 1e3:.3f}, combinational {groups['Combinational']['total'] * 1e3:.3f}, "
            f"clock {groups['Clock']['total'] * 1e3:.3f}), macros {groups['Macro']['total'] * 1e3:.3f} mW left out, "
            f"{share:.1%} of pins annotated, {seconds:.0f} s")
        if share < ANNOTATED_LIMIT:
            finish("FAIL", f"only {share:.1%} of the pins have activity in the {name} window of the {analysis} "
                           f"analysis")

    # Judge the layout tool's figure, and hold the cross-check to it
    ratios = {}
    for analysis in analyses:
        if power[analysis, "burst"] <= 0:
            finish("FAIL", f"no standard-cell power at full load in the {analysis} analysis")
        ratios[analysis] = power[analysis, "idle"] / power[analysis, "burst"]
    say(f"hand-off, the layout tool's power analysis: idle {power['layout', 'idle'] * 1e3:.3f} mW against "
        f"full load {power['layout', 'burst'] * 1e3:.3f} mW, {ratios['layout']:.2%}")
    say(f"cross-check, OpenROAD's power analysis: idle {power['cross', 'idle'] * 1e3:.3f} mW against "
        f"full load {power['cross', 'burst'] * 1e3:.3f} mW, {ratios['cross']:.2%}")
    verdict = "PASS" if ratios["layout"] <= IDLE_LIMIT else "FAIL"
    burst_mw = power["layout", "burst"] * 1e3
    with open(os.path.join(work, "figures.json"), "w") as stream:
        json.dump({"layout": args.layout, "burst_mw": burst_mw, "idle_mw": power["layout", "idle"] * 1e3}, stream)
    if not hold_listed(args.pending, args.release, burst_mw):
        verdict = "FAIL"
    apart = {name: abs(power["cross", name] / power["layout", name] - 1) for name in windows}
    if max(apart.values()) > AGREEMENT:
        verdict = "FAIL"
        say(f"the analyses differ by {apart['burst']:.1%} at full load and {apart['idle']:.1%} in idle, "
            f"more than {AGREEMENT:.0%}")
    within = "within" if ratios["layout"] <= IDLE_LIMIT else "over"
    finish(verdict, f"{ratios['layout']:.1%} by the layout tool's power analysis, {within} the limit of "
                    f"{IDLE_LIMIT:.0%}, and {ratios['cross']:.1%} by OpenROAD's as the cross-check; {METHOD}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        say(f"stopped: {error!r}")
        finish("FAIL")
