#!/usr/bin/env python3
"""Four-state reset simulation of a cahow_dfe gate netlist: no control output may stay unknown."""

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "gate"))
import cell_models  # noqa: E402
import gate_netlist  # noqa: E402

# Output ports by clock. A control output fails the run when it is X or Z
# after reset, a data bus is only reported. scan_out is left out, since the
# chains are not shifted here.
CONTROL = {"clk": ["out_valid", "out_symbol", "out_entry", "tx_out_valid"],
           "pclk": ["pready", "pslverr", "irq"]}
DATA = {"clk": ["out_data", "tx_out_data"], "pclk": ["prdata"]}
EXCLUDED = ["scan_out"]

# Reset lengths and run time, in cycles of each clock
RST_N_CYCLES = 64
PRESETN_CYCLES = 8
CLK_RUN_CYCLES = 400
CLK_HALF_PS = 407
PCLK_HALF_PS = 2500
PCLK_START_PS = 1300

# APB reads after the pclk side is out of reset: ID, STATUS, CLK_STATUS (crossing), unmapped
READS = [0x000, 0x004, 0x01C, 0x030]


def bench(netlist):
    lines = ["`timescale 1ps/1ps", "module xstate_bench;"]
    connections = []
    for name in netlist.order:
        direction, width = netlist.ports[name]
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {netlist.module} dut ({', '.join(connections)});")
    lines.append("  integer clk_cycles = 0;")
    lines.append("  integer pclk_cycles = 0;")
    lines.append("  reg clk_released = 0;")
    lines.append("  reg pclk_released = 0;")
    lines.append("  reg [31:0] data_word;")
    lines.append("  reg error_bit;")
    lines.append("  integer index;")
    lines.append("  integer wait_cycles;")

    # clocks
    lines.append("")
    lines.append("  initial begin")
    lines.append("    clk = 0;")
    lines.append(f"    forever #{CLK_HALF_PS} clk = ~clk;")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append(f"    pclk = 0;")
    lines.append(f"    #{PCLK_START_PS};")
    lines.append(f"    forever #{PCLK_HALF_PS} pclk = ~pclk;")
    lines.append("  end")
    lines.append("  always @(posedge clk) clk_cycles <= clk_cycles + 1;")
    lines.append("  always @(posedge pclk) pclk_cycles <= pclk_cycles + 1;")

    # inputs known from time zero, resets asserted
    lines.append("")
    lines.append("  initial begin")
    lines.append("    rst_n = 0;")
    lines.append("    presetn = 0;")
    lines.append("    adc_data = 64'h1357_9bdf_2468_ace0;")
    lines.append("    adc_valid = 0;")
    lines.append("    adc_strobe = 0;")
    lines.append("    out_ready = 1;")
    lines.append("    tx_in_data = {8{32'hc0de_5a5a}};")
    lines.append("    tx_in_valid = 0;")
    lines.append("    psel = 0;")
    lines.append("    penable = 0;")
    lines.append("    pwrite = 0;")
    lines.append("    paddr = 0;")
    lines.append("    pwdata = 0;")
    lines.append("    scan_en = 0;")
    lines.append("    scan_in = 0;")
    lines.append("  end")

    # clk side: reset, then samples every second cycle and transmit traffic
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    repeat ({RST_N_CYCLES}) @(posedge clk);")
    lines.append("    @(negedge clk) rst_n = 1;")
    lines.append("    clk_released = 1;")
    lines.append(f"    $display(\"RELEASE rst_n %0t\", $time);")
    lines.append(f"    repeat ({CLK_RUN_CYCLES}) begin")
    lines.append("      @(negedge clk);")
    lines.append("      adc_valid = ~adc_valid;")
    lines.append("      adc_data = {adc_data[62:0], adc_data[63] ^ adc_data[62] ^ adc_data[60] ^ adc_data[59]};")
    lines.append("    end")
    lines.append("    $display(\"END %0t %0d %0d\", $time, clk_cycles, pclk_cycles);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("  always @(negedge clk) begin")
    lines.append("    tx_in_valid <= ~tx_in_valid;")
    lines.append("    tx_in_data <= {tx_in_data[254:0], tx_in_data[255]};")
    lines.append("  end")

    # pclk side: reset, then a few reads
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    @(posedge pclk);")
    lines.append(f"    repeat ({PRESETN_CYCLES - 1}) @(posedge pclk);")
    lines.append("    @(negedge pclk) presetn = 1;")
    lines.append("    pclk_released = 1;")
    lines.append(f"    $display(\"RELEASE presetn %0t\", $time);")
    lines.append("    repeat (2) @(negedge pclk);")
    for address in READS:
        lines.append(f"    paddr = 12'h{address:03x};")
        lines.append("    psel = 1;")
        lines.append("    @(negedge pclk) penable = 1;")
        lines.append("    wait_cycles = 0;")
        lines.append("    @(posedge pclk);")
        lines.append("    while (pready !== 1'b1 && wait_cycles < 40) begin")
        lines.append("      wait_cycles = wait_cycles + 1;")
        lines.append("      @(posedge pclk);")
        lines.append("    end")
        lines.append("    data_word = prdata;")
        lines.append("    error_bit = pslverr;")
        lines.append("    @(negedge pclk) psel = 0;")
        lines.append("    penable = 0;")
        lines.append(f"    $display(\"READ %03x %h %b %0d %0t\", paddr, data_word, error_bit, wait_cycles, $time);")
        lines.append("    repeat (2) @(negedge pclk);")
    lines.append("  end")

    # sampling, mid-cycle of each output's own clock
    for clock, released in (("clk", "clk_released"), ("pclk", "pclk_released")):
        lines.append("")
        lines.append(f"  always @(negedge {clock}) if ({released}) begin")
        for kind, ports in (("CONTROL", CONTROL[clock]), ("DATA", DATA[clock])):
            for port in ports:
                lines.append(f"    if (^{port} === 1'bx) $display(\"{kind}X {port} %0t %b\", $time, {port});")
                lines.append(f"    else $display(\"{kind}OK {port} %0t\", $time);")
        lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default="build/gate")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()
    start = time.time()
    try:
        os.makedirs(args.build, exist_ok=True)
        if not os.path.isfile(args.netlist):
            raise gate_netlist.NetlistError(f"netlist {args.netlist} not found")
        netlist = gate_netlist.Netlist(args.netlist)
        listed = set(EXCLUDED) | {port for ports in list(CONTROL.values()) + list(DATA.values()) for port in ports}
        outputs = {name for name, (direction, width) in netlist.ports.items() if direction == "output"}
        if outputs != listed:
            raise gate_netlist.NetlistError("output ports differ from the lists in this script: "
                                            + ", ".join(sorted(outputs ^ listed)))
        models, _ = gate_netlist.write_cell_models(netlist, args.build)
        bench_file = os.path.join(args.build, "xstate_bench.v")
        with open(bench_file, "w") as handle:
            handle.write(bench(netlist))
        sources = [bench_file, models, os.path.abspath(args.netlist)] + sorted(set(
            gate_netlist.MACRO_MODELS[instance.cell] for instance in netlist.instances
            if instance.cell in gate_netlist.MACRO_MODELS))
        output, compile_time, simulate_time = gate_netlist.icarus(sources, "xstate_bench", args.build, "xstate",
                                                                  args.timeout)
        if not any(line.startswith("END ") for line in output):
            raise gate_netlist.NetlistError("the bench did not reach its end")
    except (gate_netlist.NetlistError, cell_models.ModelError, OSError) as error:
        print(f"error: {error}")
        print("FAIL: four-state simulation did not complete")
        return 1

    for line in output:
        if line.startswith(("RELEASE ", "END ")):
            print(line)

    # APB reads
    print(f"{'address':<8} {'prdata':<9} {'pslverr':<8} wait")
    for line in output:
        if line.startswith("READ "):
            _, address, data, error, waited, _ = line.split()
            print(f"0x{address:<6} {data:<9} {error:<8} {waited}")

    # outputs after release
    samples = {}
    for line in output:
        fields = line.split()
        if fields and fields[0] in ("CONTROLOK", "CONTROLX", "DATAOK", "DATAX"):
            entry = samples.setdefault(fields[1], {"kind": fields[0].rstrip("OKX"), "count": 0, "unknown": 0,
                                                   "first": None, "last": None, "value": None})
            entry["count"] += 1
            if fields[0].endswith("X"):
                entry["unknown"] += 1
                entry["first"] = entry["first"] or fields[2]
                entry["last"] = fields[2]
                entry["value"] = fields[3]
    print(f"{'output':<14} {'kind':<8} {'samples':>7} {'unknown':>7}  last unknown (ps)")
    failures = []
    for clock in ("clk", "pclk"):
        for port in CONTROL[clock] + DATA[clock]:
            entry = samples.get(port)
            if entry is None:
                failures.append(f"{port} was never sampled")
                continue
            print(f"{port:<14} {entry['kind'].lower():<8} {entry['count']:>7} {entry['unknown']:>7}  "
                  f"{entry['last'] or '-'}")
            if entry["kind"] == "CONTROL" and entry["unknown"]:
                failures.append(f"{port} is unknown in {entry['unknown']} of {entry['count']} samples after "
                                f"reset, from {entry['first']} ps to {entry['last']} ps (last value {entry['value']})")
    print(f"run time {time.time() - start:.0f} s (Icarus compile {compile_time:.0f} s, "
          f"simulation {simulate_time:.0f} s)")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL: {len(failures)} control outputs unknown after reset in {args.netlist}")
        return 1
    print(f"PASS: every control output is known after reset in {args.netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {error!r}")
        print("FAIL: four-state simulation crashed")
        sys.exit(1)
