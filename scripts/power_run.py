#!/usr/bin/env python3
"""Power of the three workloads at TT from a gate-level run of the testbench."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = "build/power"
WORKLOADS = ["workload", "idle", "narrow"]
FULL = "workload"

# Targets of the requirements, as shares of full-load standard-cell power.
RATIO_LIMITS = {"idle": 0.15, "narrow": 0.55}

# Below this share of driven nets with their own activity, too much of the
# figure would rest on propagation to be called a measurement.
MIN_ANNOTATED = 0.90

# SRAM power at the specification's fixed figures, not from their models.
MACRO_MW = {"fakeram_256x64": 3.0, "fakeregfile_128x64": 2.5}
MACRO_COUNT = {"fakeram_256x64": 3, "fakeregfile_128x64": 2}

UNIT_ROWS = [
    ("u_front.u_dec0", ["u_front/u_dec0"]),
    ("u_front.u_dec1", ["u_front/u_dec1"]),
    ("u_front other", ["u_front"]),
    ("u_engine.u_mac", ["u_engine/u_mac"]),
    ("u_engine other", ["u_engine"]),
    ("u_align_buffer", ["u_align_buffer"]),
    ("u_apb and crossings", ["u_apb", "u_cmd_channel", "u_read_channel", "u_event_channel",
                             "u_clk_link", "u_pclk_link", "u_clk_bridge"]),
    ("u_tx", ["u_tx"]),
    ("top and placement buffers", ["top"]),
    ("clock nets (no tree yet)", ["clock_nets"]),
]

TT_LIBRARIES = [f"asap7sc7p5t_{group}_{flavor}_TT_nldm_{date}"
                for flavor in ("LVT", "RVT", "SLVT")
                for group, date in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"),
                                    ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
                                    ("SIMPLE", "211120.lib.gz"))]


def copy(source, target):
    if os.path.abspath(os.path.join(ROOT, source)) != os.path.abspath(os.path.join(ROOT, target)):
        run(["cp", source, target])


def run(command, log=None, cores="0-3", env=None):
    print("+", " ".join(command), flush=True)
    full = ["taskset", "-c", cores] + command
    if log:
        with open(log, "w") as handle:
            result = subprocess.run(full, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=env)
    else:
        result = subprocess.run(full, cwd=ROOT, env=env)
    if result.returncode != 0:
        sys.exit(f"failed ({result.returncode}): {' '.join(command)}" + (f", see {log}" if log else ""))


def build(netlist, bench):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = f"{flow_home}/platforms/asap7/lib/NLDM"
    run(["python3", "scripts/liberty_models.py", "--netlist", netlist, "--output", f"{BUILD}/cells.v",
         "--liberty"] + [f"{lib_dir}/{name}" for name in TT_LIBRARIES])
    run(["verilator", "--binary", "--timing", "--trace-vcd", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "power_dump", "-Mdir", f"{BUILD}/gls", "-o", "power_dump",
         "-j", "4", "--build-jobs", "4", "--output-split", "20000", "-CFLAGS", "-O1",
         "scripts/power_dump.vlt", f"{BUILD}/cells.v", "rtl/models/fakeram_256x64.v",
         "rtl/models/fakeregfile_128x64.v", netlist, bench, "scripts/power_dump.sv"],
        log=f"{BUILD}/gls.log")


def simulate(name, core):
    log = f"{BUILD}/{name}.sim.log"
    full = f"{BUILD}/{name}.full.vcd"
    command = [f"{BUILD}/gls/power_dump", f"+test={name}", f"+power_vcd={full}", "+period_ns=0.8138"]
    return subprocess.Popen(["taskset", "-c", str(core)] + command, cwd=ROOT,
                            stdout=open(os.path.join(ROOT, log), "w"), stderr=subprocess.STDOUT)


def window(name):
    log = os.path.join(ROOT, f"{BUILD}/{name}.sim.log")
    text = open(log).read()
    start = re.search(r"^FIGURE power_start_ns ([0-9.]+)", text, re.M)
    end = re.search(r"^FIGURE power_end_ns ([0-9.]+)", text, re.M)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        sys.exit(f"{name}: the gate-level bench did not pass, see {log}")
    if not start or not end:
        sys.exit(f"{name}: no power window in {log}")
    run(["python3", "scripts/vcd_window.py", f"{BUILD}/{name}.full.vcd", f"{BUILD}/{name}.vcd",
         "--start-ns", start.group(1), "--end-ns", end.group(1)])
    os.remove(os.path.join(ROOT, f"{BUILD}/{name}.full.vcd"))
    return float(start.group(1)), float(end.group(1))


def power(name, odb):
    env = dict(os.environ, ODB=odb, VCD=f"{BUILD}/{name}.vcd", REPORT=f"{BUILD}/{name}.power.txt")
    run(["openroad", "-no_init", "-exit", "-threads", "4", "scripts/power.tcl"],
        log=f"{BUILD}/{name}.power.log", env=env)


def read_report(name):
    path = os.path.join(ROOT, f"{BUILD}/{name}.power.txt")
    if not os.path.exists(path):
        sys.exit(f"missing report {path}")
    units = {}
    share = None
    for line in open(path):
        match = re.match(r"driven_nets (\d+) annotated (\d+) share ([0-9.]+)", line)
        if match:
            share = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[0-9.eE+-]+$", fields[4]) and fields[0] != "unit":
            units[fields[0]] = [float(value) for value in fields[1:]]
    if share is None or "macros" not in units or "clock_nets" not in units:
        sys.exit(f"{path}: annotation or unit lines not found")
    return share, units


def summary():
    reports = {name: read_report(name) for name in WORKLOADS}
    failed = []
    cells_mw = {}
    print(f"{'':28s}" + "".join(f"{name:>12s}" for name in WORKLOADS))

    for name in WORKLOADS:
        driven, annotated, share = reports[name][0]
        if share < MIN_ANNOTATED:
            failed.append(f"{name}: annotated share {share:.3f} below {MIN_ANNOTATED}")
    print(f"{'annotated nets':28s}" + "".join(f"{reports[n][0][2]:12.3f}" for n in WORKLOADS))

    for label, keys in UNIT_ROWS:
        row = []
        for name in WORKLOADS:
            units = reports[name][1]
            missing = [key for key in keys if key not in units]
            if missing:
                sys.exit(f"{name}: no power for {' '.join(missing)}")
            row.append(sum(units[key][3] for key in keys) * 1e3)
        print(f"{label:28s}" + "".join(f"{value:12.3f}" for value in row))

    for name in WORKLOADS:
        units = reports[name][1]
        cells_mw[name] = sum(power[3] for key, power in units.items() if key != "macros") * 1e3
    print(f"{'standard cells (mW)':28s}" + "".join(f"{cells_mw[n]:12.3f}" for n in WORKLOADS))
    leakage = [sum(p[2] for k, p in reports[n][1].items() if k != "macros") * 1e3 for n in WORKLOADS]
    print(f"{'  of which leakage':28s}" + "".join(f"{value:12.3f}" for value in leakage))
    macro_mw = sum(MACRO_MW[m] * MACRO_COUNT[m] for m in MACRO_MW)
    print(f"{'SRAM at fixed figures (mW)':28s}" + "".join(f"{macro_mw:12.3f}" for _ in WORKLOADS))

    full = cells_mw[FULL]
    if full <= 0:
        sys.exit("full-load standard-cell power is zero")
    for name, limit in RATIO_LIMITS.items():
        ratio = cells_mw[name] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        print(f"FIGURE power_{name}_ratio {ratio:.3f} (at most {limit:.2f}) {verdict}")
        if ratio > limit:
            failed.append(f"{name}/full {ratio:.3f} over {limit:.2f}")

    for message in failed:
        print("FAIL", message)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/synth.v")
    parser.add_argument("--odb", default="build/flow/7_place.odb")
    parser.add_argument("--bench", default="tb/cahow_dfe_tb.sv")
    parser.add_argument("--stage", choices=["all", "build", "simulate", "power", "summary"], default="all")
    args = parser.parse_args()
    os.makedirs(os.path.join(ROOT, BUILD), exist_ok=True)

    # The flow may rewrite its outputs while this runs, so copies are used.
    netlist = f"{BUILD}/synth.v"
    odb = f"{BUILD}/7_place.odb"
    if args.stage in ("all", "build"):
        copy(args.netlist, netlist)
        build(netlist, args.bench)
    if args.stage in ("all", "simulate"):
        jobs = [(name, simulate(name, core)) for core, name in enumerate(WORKLOADS)]
        for name, job in jobs:
            if job.wait() != 0:
                sys.exit(f"{name}: simulation failed, see {BUILD}/{name}.sim.log")
        for name in WORKLOADS:
            start, end = window(name)
            print(f"{name}: window {start:.3f} to {end:.3f} ns")
    if args.stage in ("all", "power"):
        copy(args.odb, odb)
        for name in WORKLOADS:
            power(name, odb)
    if args.stage in ("all", "power", "summary"):
        sys.exit(summary())


if __name__ == "__main__":
    main()
