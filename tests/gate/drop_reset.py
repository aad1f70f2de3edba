#!/usr/bin/env python3
"""Damage a gate netlist in place: the register behind a control output loses its reset and holds X."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gate_netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")


def net_text(net):
    return net + " " if net.startswith("\\") else net


def instance_text(name):
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", default="out_valid")
    parser.add_argument("--build", default="build/gate")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    netlist = gate_netlist.Netlist(args.netlist)
    _, directions = gate_netlist.write_cell_models(netlist, args.build)
    drivers, _ = netlist.connectivity(directions)

    # register behind the port, through buffers and inverters
    net = netlist.find(args.port)
    while True:
        sources = drivers.get(net, [])
        if len(sources) != 1 or sources[0][0] is None:
            sys.exit(f"{args.port}: net {net} has {len(sources)} drivers")
        instance, pin = sources[0]
        if "SI" in instance.pins and pin == "QN":
            break
        if not BUFFER.match(instance.cell):
            sys.exit(f"{args.port} is driven by {instance.cell} {instance.name}, not by a register")
        net = netlist.find(instance.pins["A"][0])

    # The register's D takes its own QN, so it toggles between X and X and
    # never sees the reset.
    with open(args.netlist) as handle:
        text = handle.read()
    header = re.compile(r"\b" + re.escape(instance.cell) + r"\s+" + re.escape(instance_text(instance.name)) + r"\s*\(")
    match = header.search(text)
    if not match:
        sys.exit(f"instance {instance.name} not found in the netlist text")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    feedback = net_text(instance.pins["QN"][0])
    changed, count = re.subn(r"\.D\((\\\S+ |[^()]*)\)", lambda _: f".D({feedback})", statement)
    if count != 1:
        sys.exit(f"{instance.name}: expected one D connection, found {count}")
    with open(args.netlist, "w") as handle:
        handle.write(text[:match.start()] + changed + text[end:])
    print(f"{instance.name} behind {args.port} now loads its own QN, so it keeps no reset")


if __name__ == "__main__":
    main()
