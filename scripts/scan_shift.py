#!/usr/bin/env python3
"""Scan shift simulation of a cahow_dfe gate netlist through every chain."""

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "gate"))
import cell_models  # noqa: E402
import gate_netlist  # noqa: E402

MAX_LENGTH = 500
CLOCKS = ("clk", "pclk")
WINDOW = 128
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def clock_of(net, netlist, drivers, memo):
    """Name the clock port behind a clock net, through buffers, inverters and gates."""
    if net in memo:
        return memo[net]
    memo[net] = "loop"
    source = drivers.get(net, [])
    if len(source) != 1:
        result = "undriven" if not source else "multiply driven"
    else:
        instance, pin = source[0]
        if instance is None:
            result = pin
        elif CLOCK_GATE.match(instance.cell):
            result = clock_of(netlist.find(instance.pins["CLK"][0]), netlist, drivers, memo)
        elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            result = clock_of(netlist.find(instance.pins["A"][0]), netlist, drivers, memo)
        else:
            result = f"{instance.cell} {instance.name}"
    memo[net] = result
    return result


def reached(net, netlist, loads):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters, and the nets passed."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin, parity))
            elif pin == "SI":
                found.append((instance, pin, parity))
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                inverts = 1 if INVERTER.match(instance.cell) else 0
                stack.append((netlist.find(instance.pins["Y"][0]), parity ^ inverts))
    return found, seen


def trace(netlist, drivers, loads, chain):
    """Follow one chain from its scan_in bit and return its flops, polarity and any break."""
    flops = []
    parity = 0
    net = netlist.find(f"scan_in[{chain}]")
    on_chain = set()
    while True:
        targets, nets = reached(net, netlist, loads)
        inputs = [target for target in targets if target[0] is not None]
        outputs = [target for target in targets if target[0] is None]
        where = f"after {flops[-1].name}" if flops else "at scan_in"
        # A net name that equals a port bit joins the port in Verilog, so a
        # dead driver left on such a net fights the chain.
        for passed in sorted(nets):
            sources = drivers.get(passed, [])
            if len(sources) != 1:
                names = [source[0].name if source[0] else source[1] for source in sources]
                return flops, parity, f"net {passed} {where} has {len(sources)} drivers ({', '.join(names[:3])})"
        if len(inputs) + len(outputs) > 1:
            names = [target[0].name if target[0] else target[1] for target in targets]
            return flops, parity, f"forks {where} into {', '.join(names[:4])}"
        if not targets:
            return flops, parity, f"cut {where}, which reaches no scan input and no scan_out"
        instance, pin, inverts = targets[0]
        parity ^= inverts
        if instance is None:
            if pin != f"scan_out[{chain}]":
                return flops, parity, f"ends on {pin}"
            return flops, parity, None
        if instance.name in on_chain:
            return flops, parity, f"loops back to {instance.name}"
        on_chain.add(instance.name)
        flops.append(instance)
        parity ^= 1
        if "QN" not in instance.pins or not instance.pins["QN"]:
            return flops, parity, f"{instance.name} has no QN connection"
        net = netlist.find(instance.pins["QN"][0])


def bench(netlist, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for name in netlist.order:
        direction, width = netlist.ports[name]
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  reg [31:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {netlist.module} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    for name in netlist.order:
        direction, width = netlist.ports[name]
        if direction == "input" and name not in ("scan_in", "scan_en"):
            lines.append(f"    {name} = 0;")
    lines.append("    scan_en = 1;")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #5 clk = 1; pclk = 1;")
    lines.append("      #5 clk = 0; pclk = 0;")
    lines.append("      $display(\"OUT %b\", scan_out);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def delivers(sent, seen, delay, inverted):
    """True when every bit of the window arrives at scan_out after delay shift cycles."""
    for index, bit in enumerate(sent):
        position = index + delay - 1
        if position >= len(seen):
            return False
        expected = bit ^ inverted
        if seen[position] != str(expected):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", default="build/gate")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()
    start = time.time()
    failures = []
    try:
        os.makedirs(args.build, exist_ok=True)
        if not os.path.isfile(args.netlist):
            raise gate_netlist.NetlistError(f"netlist {args.netlist} not found")
        netlist = gate_netlist.Netlist(args.netlist)
        models, directions = gate_netlist.write_cell_models(netlist, args.build)
        drivers, loads = netlist.connectivity(directions)
        for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
            if port not in netlist.ports or netlist.ports[port][0] != direction:
                raise gate_netlist.NetlistError(f"{netlist.module} has no {direction} {port}")
        chains = len(netlist.port_bits("scan_in"))

        # structure
        scan_flops = [instance for instance in netlist.instances if "SI" in instance.pins]
        plain_flops = [instance for instance in netlist.instances
                       if instance.cell in directions and "SI" not in instance.pins
                       and re.match(r"^(DFF|DHL|DLL|SDF)", instance.cell)]
        clocks = {}
        traced = {}
        on_chains = set()
        for chain in range(chains):
            flops, parity, fault = trace(netlist, drivers, loads, chain)
            domains = set()
            for flop in flops:
                net = netlist.find(flop.pins["CLK"][0])
                domains.add(clock_of(net, netlist, drivers, clocks))
                on_chains.add(flop.name)
            traced[chain] = (flops, parity, fault, domains)
        off_chain = [flop.name for flop in scan_flops if flop.name not in on_chains]

        # shift simulation
        cycles = max([MAX_LENGTH] + [len(entry[0]) for entry in traced.values()]) + WINDOW + 32
        generator = random.Random(7)
        patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
        pattern_file = os.path.abspath(os.path.join(args.build, "scan_pattern.txt"))
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
        bench_file = os.path.join(args.build, "scan_bench.v")
        with open(bench_file, "w") as handle:
            handle.write(bench(netlist, cycles, pattern_file))
        sources = [bench_file, models, os.path.abspath(args.netlist)] + sorted(set(
            gate_netlist.MACRO_MODELS[instance.cell] for instance in netlist.instances
            if instance.cell in gate_netlist.MACRO_MODELS))
        output, compile_time, simulate_time = gate_netlist.icarus(sources, "scan_bench", args.build, "scan",
                                                                  args.timeout)
        rows = [line.split()[1] for line in output if line.startswith("OUT ")]
        if len(rows) != cycles:
            raise gate_netlist.NetlistError(f"simulation logged {len(rows)} of {cycles} shift cycles")
    except (gate_netlist.NetlistError, cell_models.ModelError, OSError) as error:
        print(f"error: {error}")
        print("FAIL: scan shift simulation did not complete")
        return 1

    # chains
    print(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'polarity':<9} {'arrival':>7}  result")
    for chain in range(chains):
        flops, parity, fault, domains = traced[chain]
        seen = [row[chains - 1 - chain] for row in rows]
        sent = patterns[chain][:WINDOW]
        length = len(flops)
        problems = []
        if fault:
            problems.append(f"traced chain {fault}")
        if length > MAX_LENGTH:
            problems.append(f"{length} flops, above {MAX_LENGTH}")
        if len(domains) > 1:
            problems.append(f"mixes clocks {', '.join(sorted(domains))}")
        elif domains and not domains <= set(CLOCKS):
            problems.append(f"clocked from {', '.join(sorted(domains))}")
        arrival = None
        if not fault and length and delivers(sent, seen, length, parity):
            arrival = length
        else:
            for delay in range(1, cycles - WINDOW + 1):
                for inverted in (parity, parity ^ 1):
                    if delivers(sent, seen, delay, inverted):
                        arrival = delay
                        problems.append(f"pattern arrives after {delay} cycles"
                                        + (" with the wrong polarity" if inverted != parity else "")
                                        + f", traced length {length}")
                        break
                if arrival:
                    break
            if arrival is None:
                problems.append(f"pattern never arrives at scan_out[{chain}]")
        clock = "/".join(sorted(domains)) or "-"
        polarity = "inverting" if parity else "true"
        print(f"{chain:>5}  {clock:<10} {length:>6}  {polarity:<9} {arrival or '-':>7}  "
              f"{'broken' if problems else 'ok'}")
        if problems:
            failures.append(f"chain {chain}: " + "; ".join(problems))

    total = sum(len(entry[0]) for entry in traced.values())
    print(f"scan flops {len(scan_flops)}, on chains {total}, longest chain "
          f"{max(len(entry[0]) for entry in traced.values())}, shift cycles {cycles}")
    print(f"netlist read and traced in {time.time() - start - compile_time - simulate_time:.0f} s, "
          f"Icarus compile {compile_time:.0f} s, shift simulation {simulate_time:.0f} s")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, for example {', '.join(off_chain[:3])}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, for example "
                        f"{', '.join(flop.name for flop in plain_flops[:3])}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL: {len(failures)} scan faults in {args.netlist}")
        return 1
    print(f"PASS: {chains} chains shift their pattern through {total} flops in {args.netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"error: {error!r}")
        print("FAIL: scan shift simulation crashed")
        sys.exit(1)
