#!/usr/bin/env python3
"""Power of the three workloads at TT from gate-level runs of the testbench on the final netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WORKLOADS = ["workload", "idle", "narrow"]
FULL = "workload"
PERIOD_NS = "0.8138"

# Idle and narrow targets as shares of full-load standard-cell power, and the
# share of flops behind a clock gate (Cahow-DFE specification, sections
# "Power budget" and "Clocks, modes, scan and clock gating").
RATIO_LIMITS = {"idle": 0.15, "narrow": 0.55}
MIN_GATED = 0.85

# Every pin, clock pins included, needs its own activity from the dump for
# the figure to count as measured rather than propagated. The bar is
# signoff's annotated_pins_pct unless the limits file tightens it.
LIMITS_FILE = "signoff/cahow_dfe.limits.toml"
DEFAULT_ANNOTATED_PCT = 95

# The dump starts this long before the window, so that the state at the
# window's start is taken from a settled run.
DUMP_LEAD_NS = 5.0

TT_LIBRARIES = [f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{date}"
                for flavor in ("LVT", "RVT", "SLVT")
                for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"),
                                    ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
                                    ("SIMPLE", "211120.lib.gz"))]


class Failure(Exception):
    pass


def path(name):
    return os.path.join(ROOT, name)


def need(name):
    if not os.path.exists(path(name)):
        raise Failure(f"missing file {name}")


def run(command, log, env=None):
    print("+", " ".join(command), flush=True)
    with open(path(log), "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        raise Failure(f"failed ({result.returncode}): {' '.join(command)}, see {log}")


def run_parallel(jobs, threads, allowed=lambda log: False):
    """Run (command, log) pairs, at most threads at a time, and fail on the first error."""
    pending = list(jobs)
    active = []
    failed = []
    while pending or active:
        while pending and len(active) < threads:
            command, log = pending.pop(0)
            print("+", " ".join(command), flush=True)
            handle = open(path(log), "w")
            active.append((subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT),
                           command, log, handle))
        time.sleep(1)
        for entry in list(active):
            process, command, log, handle = entry
            if process.poll() is not None:
                handle.close()
                active.remove(entry)
                if process.returncode != 0 and not (process.returncode == 1 and allowed(log)):
                    failed.append(f"failed ({process.returncode}): {' '.join(command)}, see {log}")
    if failed:
        raise Failure("; ".join(failed))


def copy(source, target):
    need(source)
    if os.path.abspath(path(source)) != os.path.abspath(path(target)):
        shutil.copyfile(path(source), path(target))


def build(build_dir, threads):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = f"{flow_home}/platforms/asap7/lib/NLDM"
    for name in TT_LIBRARIES:
        if not os.path.exists(f"{lib_dir}/{name}"):
            raise Failure(f"missing Liberty {lib_dir}/{name}")
    run(["python3", "scripts/liberty_models.py", "--netlist", f"{build_dir}/netlist.v",
         "--output", f"{build_dir}/cells.v", "--liberty"] + [f"{lib_dir}/{name}" for name in TT_LIBRARIES],
        log=f"{build_dir}/models.log")
    # Gate optimization is off because it moves cell logic driven by the
    # bench's APB task variables into the trace code, where V3Localize stops
    # with an internal error. The C++ is compiled without optimization,
    # because one trace file of every pin takes gcc over 15 minutes at -O1
    # and 20 seconds at -O0.
    run(["verilator", "--binary", "--timing", "--trace-vcd", "-fno-gate", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "power_dump", "-Mdir", f"{build_dir}/gls", "-o", "power_dump",
         "-j", str(threads), "--build-jobs", str(threads), "--threads", "1",
         "--output-split", "20000", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_FAST=-O0",
         "-MAKEFLAGS", "OPT_GLOBAL=-O0",
         "scripts/power_dump.vlt", f"{build_dir}/cells.v", "rtl/models/fakeram_256x64.v",
         "rtl/models/fakeregfile_128x64.v", f"{build_dir}/netlist.v", f"{build_dir}/cahow_dfe_tb.sv",
         "scripts/power_dump.sv"],
        log=f"{build_dir}/gls.log")


def read_window(log):
    need(log)
    text = open(path(log)).read()
    start = re.search(r"^FIGURE power_start_ns ([0-9.]+)", text, re.M)
    end = re.search(r"^FIGURE power_end_ns ([0-9.]+)", text, re.M)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Failure(f"the gate-level bench did not pass, see {log}")
    if not start or not end:
        raise Failure(f"no power window in {log}")
    return float(start.group(1)), float(end.group(1))


def simulate(build_dir, threads):
    binary = f"{build_dir}/gls/power_dump"
    need(binary)

    # first runs find the windows
    run_parallel([([binary, f"+test={name}", f"+period_ns={PERIOD_NS}"], f"{build_dir}/{name}.probe.log")
                  for name in WORKLOADS], threads)
    windows = {name: read_window(f"{build_dir}/{name}.probe.log") for name in WORKLOADS}

    # second runs dump the design from just before each window
    jobs = []
    for name in WORKLOADS:
        start = max(0.0, windows[name][0] - DUMP_LEAD_NS)
        jobs.append(([binary, f"+test={name}", f"+period_ns={PERIOD_NS}",
                      f"+power_vcd={build_dir}/{name}.full.vcd", f"+power_from_ns={start:.3f}"],
                     f"{build_dir}/{name}.sim.log"))
    run_parallel(jobs, threads)

    cuts = []
    for name in WORKLOADS:
        window = read_window(f"{build_dir}/{name}.sim.log")
        if window != windows[name]:
            raise Failure(f"{name}: window {window} of the dumped run differs from {windows[name]}")
        cuts.append((["python3", "scripts/vcd_window.py", f"{build_dir}/{name}.full.vcd", f"{build_dir}/{name}.vcd",
                      "--start-ns", f"{window[0]:.3f}", "--end-ns", f"{window[1]:.3f}"],
                     f"{build_dir}/{name}.window.log"))
    run_parallel(cuts, threads)
    for name in WORKLOADS:
        os.remove(path(f"{build_dir}/{name}.full.vcd"))
        print(f"{name}: window {windows[name][0]:.3f} to {windows[name][1]:.3f} ns, "
              + open(path(f"{build_dir}/{name}.window.log")).read().strip())


def write_spef(build_dir, source, threads):
    env = dict(os.environ, ODB=f"{build_dir}/design.odb", WRITE_SPEF=f"{build_dir}/design.spef", PARASITICS=source)
    run(["openroad", "-no_init", "-exit", "-threads", str(threads), "scripts/power.tcl"],
        log=f"{build_dir}/parasitics.log", env=env)
    need(f"{build_dir}/design.spef")


def power(build_dir, threads, ideal_clocks):
    need(f"{build_dir}/design.odb")
    need(f"{build_dir}/design.spef")
    jobs = [(["env", f"ODB={build_dir}/design.odb", f"MIN_SHARE={MIN_GATED}",
              "openroad", "-no_init", "-exit", "-threads", "1", "scripts/check_gated_flops.tcl"],
             f"{build_dir}/gated_flops.log")]
    for name in WORKLOADS:
        need(f"{build_dir}/{name}.vcd")
        env = dict(ODB=f"{build_dir}/design.odb", VCD=f"{build_dir}/{name}.vcd",
                   REPORT=f"{build_dir}/{name}.power.txt", SPEF=f"{build_dir}/design.spef")
        if ideal_clocks:
            env["IDEAL_CLOCKS"] = "1"
        jobs.append((["env"] + [f"{key}={value}" for key, value in env.items()]
                     + ["openroad", "-no_init", "-exit", "-threads", "1", "scripts/power.tcl"],
                     f"{build_dir}/{name}.power.log"))
    # A missed share is read from the log by the summary, so only a crash stops here.
    run_parallel(jobs, threads, allowed=lambda log: log.endswith("gated_flops.log"))


def read_report(build_dir, name):
    report = f"{build_dir}/{name}.power.txt"
    need(report)
    units = {}
    domains = {}
    share = clock_share = None
    parasitics = no_parasitics = None
    for line in open(path(report)):
        fields = line.split()
        match = re.match(r"pins (\d+) annotated (\d+) share ([0-9.]+)", line)
        if match:
            share = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
        match = re.match(r"clock_pins (\d+) annotated (\d+) share ([0-9.]+)", line)
        if match:
            clock_share = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
        if fields and fields[0] == "parasitics":
            parasitics = fields[1]
        match = re.match(r"Found (\d+) unannotated drivers", line)
        if match:
            no_parasitics = int(match.group(1))
        if len(fields) == 8 and fields[0] == "unit" and fields[2] != "internal_w":
            units[fields[1]] = [float(value) for value in fields[2:7]] + [int(fields[7])]
        if len(fields) == 6 and fields[0] == "domain":
            domains[fields[1]] = [float(value) for value in fields[2:6]]
    if share is None or clock_share is None or no_parasitics is None or "macros" not in units \
            or "clock_port_nets" not in units or "clock_trunk" not in units:
        raise Failure(f"{report}: annotation or unit lines not found")
    if clock_share[0] == 0:
        raise Failure(f"{report}: no clock pins found")
    return {"share": share, "clock_share": clock_share, "units": units, "domains": domains,
            "parasitics": parasitics, "no_parasitics": no_parasitics}


def read_gated(build_dir):
    log = f"{build_dir}/gated_flops.log"
    need(log)
    text = open(path(log)).read()
    match = re.search(r"^gated flop share\s+([0-9.]+)", text, re.M)
    flops = re.search(r"^flops\s+(\d+)", text, re.M)
    if not match or not flops or not re.search(r"^(PASS|FAIL) gated flop share", text, re.M):
        raise Failure(f"{log}: no gated flop share")
    return float(match.group(1)), int(flops.group(1))


def summary(build_dir, netlist, odb, times):
    need(f"{build_dir}/parasitics.txt")
    parasitics_label = open(path(f"{build_dir}/parasitics.txt")).read().strip()
    reports = {name: read_report(build_dir, name) for name in WORKLOADS}
    gated_share, flops = read_gated(build_dir)
    limits = tomllib.load(open(path(LIMITS_FILE), "rb"))
    macro_mw = limits["power"]["macro_mw"]
    min_annotated = limits.get("limits", {}).get("annotated_pins_pct", DEFAULT_ANNOTATED_PCT) / 100
    lines = []
    failed = []

    def row(label, values, digits=3):
        lines.append(f"{label:36s}" + "".join(f"{value:11.{digits}f}" for value in values))

    def header(label, columns):
        lines.append(f"{label:36s}" + "".join(f"{column:>11s}" for column in columns))

    lines.append(f"netlist     {netlist}")
    lines.append(f"database    {odb}")
    lines.append(f"parasitics  {parasitics_label}")
    lines.append("corner      TT, 0.7 V, 25 C (ASAP7 NLDM, LVT, RVT and SLVT)")
    lines.append("")

    # A row holds the cells of its instance that no row above it takes. Tree
    # cells count with the unit whose sinks they drive.
    rows = list(reports[FULL]["units"])
    for name in WORKLOADS:
        if list(reports[name]["units"]) != rows:
            raise Failure(f"{name}: unit rows differ from those of {FULL}")
    cell_rows = [key for key in rows if key != "macros"]
    header("total power in mW", WORKLOADS)
    for key in cell_rows:
        row(key, [reports[name]["units"][key][3] * 1e3 for name in WORKLOADS])
    cells_mw = {name: sum(reports[name]["units"][key][3] for key in cell_rows) * 1e3 for name in WORKLOADS}
    row("standard cells", [cells_mw[name] for name in WORKLOADS])
    row("  of which leakage", [sum(reports[name]["units"][key][2] for key in cell_rows) * 1e3
                               for name in WORKLOADS])
    row("  of which clock tree", [sum(reports[name]["units"][key][4] for key in cell_rows) * 1e3
                                  for name in WORKLOADS])

    # SRAM power is the specification's fixed figure per macro, never the
    # macro Liberty, which exists for one corner only.
    counts = {}
    for line in open(path(netlist)):
        match = re.match(r"^\s*(\w+)\s+\S+\s*\(", line)
        if match and match.group(1) in macro_mw:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    sram_mw = sum(macro_mw[master] * count for master, count in counts.items())
    row("SRAM at fixed figures (estimate)", [sram_mw] * len(WORKLOADS))
    row("total", [cells_mw[name] + sram_mw for name in WORKLOADS])
    lines.append("macros      " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    lines.append("")

    for name in WORKLOADS:
        header(f"{name} in mW", ["internal", "switching", "leakage", "total", "tree", "cells"])
        for key in cell_rows:
            internal, switching, leakage, total, tree, cells = reports[name]["units"][key]
            lines.append(f"{key:36s}" + "".join(f"{value * 1e3:11.3f}" for value in
                                                (internal, switching, leakage, total, tree)) + f"{cells:11d}")
        lines.append("")

    # Cells on a clock path by the outermost unit clock gate above them;
    # root:<unit> is what runs whatever the unit gates do.
    domains = sorted(set().union(*(reports[name]["domains"] for name in WORKLOADS)))
    header("clock domains in mW", WORKLOADS)
    for domain in domains:
        values = [reports[name]["domains"].get(domain, [0.0] * 4)[3] * 1e3 for name in WORKLOADS]
        if max(values) >= 0.0005:
            row(domain, values)
    lines.append("")

    row("annotated pins", [reports[name]["share"][2] for name in WORKLOADS], 4)
    row("annotated clock pins", [reports[name]["clock_share"][2] for name in WORKLOADS], 4)
    for name in WORKLOADS:
        pins, annotated, share = reports[name]["share"]
        clock_pins, clock_annotated, clock_share = reports[name]["clock_share"]
        lines.append(f"{name}: {annotated} of {pins} pins, {clock_annotated} of {clock_pins} clock pins annotated")
        if share < min_annotated:
            failed.append(f"{name} annotated share {share:.4f} below {min_annotated}")
        if clock_share < min_annotated:
            failed.append(f"{name} annotated clock share {clock_share:.4f} below {min_annotated}")
        if reports[name]["parasitics"] is None:
            failed.append(f"{name} report names no parasitics")
    lines.append(f"drivers without parasitics: {reports[FULL]['no_parasitics']} (report_parasitic_annotation)")
    for name in WORKLOADS:
        log = f"{build_dir}/{name}.window.log"
        need(log)
        match = re.search(r"clock pins (\d+) toggling (\d+)", open(path(log)).read())
        if not match:
            raise Failure(f"{log}: no clock pin count")
        lines.append(f"{name}: {match.group(2)} of {match.group(1)} register and gate clock pins toggle in the window")
        if int(match.group(2)) == 0:
            failed.append(f"{name} no clock pin toggles in the dump")
    lines.append("")

    full = cells_mw[FULL]
    if full <= 0:
        raise Failure("full-load standard-cell power is zero")
    ratios = {}
    for name, limit in RATIO_LIMITS.items():
        ratios[name] = cells_mw[name] / full
        verdict = "PASS" if ratios[name] <= limit else "FAIL"
        lines.append(f"FIGURE power_{name}_ratio {ratios[name]:.3f}")
        lines.append(f"{verdict} {name} ratio {ratios[name]:.3f} (at most {limit:.2f})")
        if ratios[name] > limit:
            failed.append(f"{name}/full {ratios[name]:.3f} over {limit:.2f}")
    share = min(reports[n]["share"][2] for n in WORKLOADS)
    clock_share = min(reports[n]["clock_share"][2] for n in WORKLOADS)
    verdict = "PASS" if share >= min_annotated and clock_share >= min_annotated else "FAIL"
    lines.append(f"{verdict} annotated share {share:.4f}, clock pins {clock_share:.4f} (at least {min_annotated:.2f})")
    verdict = "PASS" if gated_share >= MIN_GATED else "FAIL"
    lines.append(f"FIGURE gated_flop_share {gated_share:.3f}")
    lines.append(f"{verdict} gated flop share {gated_share:.3f} of {flops} flops (at least {MIN_GATED:.2f})")
    if gated_share < MIN_GATED:
        failed.append(f"gated flop share {gated_share:.3f} under {MIN_GATED:.2f}")
    for stage in [stage for stage in ("build", "simulate", "parasitics", "power") if stage in times]:
        seconds = times[stage]
        lines.append(f"time {stage} {seconds:.0f} s")

    figures = (f"full {cells_mw[FULL]:.2f} mW, idle {ratios['idle']:.3f}, narrow {ratios['narrow']:.3f}, "
               f"annotated {share:.4f}, gated {gated_share:.3f}")
    for message in failed:
        lines.append(f"fail: {message}")
    lines.append(("FAIL " if failed else "PASS ") + figures)

    text = "\n".join(lines) + "\n"
    with open(path(f"{build_dir}/power_summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pnr/11_final.v")
    parser.add_argument("--odb", default="build/pnr/11_final.odb")
    parser.add_argument("--spef", help="extracted parasitics; without it the routed database is extracted")
    parser.add_argument("--global-route", action="store_true",
                        help="estimate parasitics from a new global route instead of extraction")
    parser.add_argument("--placement", action="store_true",
                        help="a placed database without a clock tree, with the placement estimate of parasitics")
    parser.add_argument("--bench", default="tb/cahow_dfe_tb.sv")
    parser.add_argument("--build", default="build/power")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--stage", choices=["all", "build", "simulate", "parasitics", "power", "summary"],
                        default="all")
    args = parser.parse_args()
    build_dir = args.build
    os.makedirs(path(build_dir), exist_ok=True)
    stages = ["build", "simulate", "parasitics", "power", "summary"] if args.stage == "all" else [args.stage]
    times = {}

    if args.spef:
        label = f"SPEF {args.spef}"
    elif args.placement:
        label = "placement estimate (estimate_parasitics -placement), ideal clocks"
    elif args.global_route:
        label = "global-route estimate (estimate_parasitics -global_routing), not extracted"
    else:
        label = "extracted by OpenRCX with the kit's rules (rcx_patterns.rules)"

    try:
        # The flow may rewrite its outputs while this runs, so copies are used.
        if "build" in stages:
            started = time.time()
            copy(args.netlist, f"{build_dir}/netlist.v")
            copy(args.odb, f"{build_dir}/design.odb")
            copy(args.bench, f"{build_dir}/cahow_dfe_tb.sv")
            build(build_dir, args.threads)
            times["build"] = time.time() - started
        if "simulate" in stages:
            started = time.time()
            simulate(build_dir, args.threads)
            times["simulate"] = time.time() - started
        if "parasitics" in stages:
            started = time.time()
            if args.spef:
                copy(args.spef, f"{build_dir}/design.spef")
            else:
                source = "placement" if args.placement else "global_routing" if args.global_route else "rcx"
                write_spef(build_dir, source, args.threads)
            with open(path(f"{build_dir}/parasitics.txt"), "w") as handle:
                handle.write(label + "\n")
            times["parasitics"] = time.time() - started
        if "power" in stages:
            started = time.time()
            power(build_dir, args.threads, args.placement)
            times["power"] = time.time() - started
        # Stage times are kept, so that a summary on its own still shows them.
        record = path(f"{build_dir}/stage_times.json")
        if os.path.exists(record):
            times = dict(json.load(open(record)), **times)
        with open(record, "w") as handle:
            json.dump(times, handle)
        if "summary" in stages:
            sys.exit(summary(build_dir, f"{build_dir}/netlist.v", f"{build_dir}/design.odb", times))
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
