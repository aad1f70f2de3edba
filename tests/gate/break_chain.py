#!/usr/bin/env python3
"""Damage a gate netlist in place: cut one scan chain by tying the scan input of its middle flop low."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts"))
import gate_netlist  # noqa: E402
import scan_shift  # noqa: E402


def instance_text(name):
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--build", default="build/gate")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    netlist = gate_netlist.Netlist(args.netlist)
    _, directions = gate_netlist.write_cell_models(netlist, args.build)
    drivers, loads = netlist.connectivity(directions)
    flops, _, fault = scan_shift.trace(netlist, drivers, loads, args.chain)
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} holds {len(flops)} flops, too few to cut ({fault})")
    victim = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.compile(r"\b" + re.escape(victim.cell) + r"\s+" + re.escape(instance_text(victim.name)) + r"\s*\(")
    match = header.search(text)
    if not match:
        sys.exit(f"instance {victim.name} not found in the netlist text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed, count = re.subn(r"\.SI\((\\\S+ |[^()]*)\)", ".SI(1'b0)", statement)
    if count != 1:
        sys.exit(f"{victim.name}: expected one SI connection, found {count}")
    with open(args.netlist, "w") as handle:
        handle.write(text[:match.start()] + changed + text[end:])
    print(f"chain {args.chain} cut at flop {len(flops) // 2 + 1} of {len(flops)}: {victim.name} SI tied low")


if __name__ == "__main__":
    main()
