#!/usr/bin/env python3
"""Cut the steady-state window out of a VCD dump, with every value known at its start."""

import argparse
import re
import sys

CLOCK_PINS = {"CLK", "GCLK", "clk"}
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def value_id(line):
    if line[0] in "01xzXZ":
        return line[1:].strip()
    if line[0] in "bBrR":
        return line.split()[1]
    return None


def fresh_ids(header):
    """New identifiers for those that begin with '#', which the timer's VCD
    reader takes for a time stamp (it stops with "stoll") when a vector or a
    real value names them."""
    taken = set()
    for line in header:
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "$var":
            taken.add(fields[3])
    remap = {}
    count = 0
    for key in sorted(key for key in taken if key.startswith("#")):
        while True:
            candidate = f"~{count}"
            count += 1
            if candidate not in taken:
                break
        remap[key] = candidate
    return remap


def rename(line, remap):
    if line[0] in "01xzXZ":
        key = line[1:].strip()
        return f"{line[0]}{remap[key]}\n" if key in remap else line
    if line[0] in "bBrR":
        value, key = line.split()[:2]
        return f"{value} {remap[key]}\n" if key in remap else line
    if line.lstrip().startswith("$var"):
        fields = line.split()
        if len(fields) >= 5 and fields[3] in remap:
            fields[3] = remap[fields[3]]
            return f"{line[:len(line) - len(line.lstrip())]}{' '.join(fields)}\n"
    return line


def escape_scope(line):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "$scope" and "[" in fields[2] and "\\[" not in fields[2]:
        name = fields[2].replace("[", "\\[").replace("]", "\\]")
        return f"{line[:len(line) - len(line.lstrip())]}$scope {fields[1]} {name} $end\n"
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    args = parser.parse_args()
    if args.end_ns <= args.start_ns:
        sys.exit(f"empty window {args.start_ns} to {args.end_ns} ns")

    with open(args.vcd) as source, open(args.output, "w") as target:
        header = []
        scale = None
        for line in source:
            header.append(line)
            match = re.search(r"\$timescale\s*(\d+)\s*(\w+)", "".join(header[-2:]))
            if match and scale is None:
                scale = int(match.group(1)) * UNITS[match.group(2)]
            if "$enddefinitions" in line:
                break
        else:
            sys.exit(f"{args.vcd}: no $enddefinitions")
        if scale is None:
            sys.exit(f"{args.vcd}: no $timescale")
        # Flat instance names keep the brackets of their generate blocks,
        # which the timer reads as bus indices unless they are escaped. Some
        # clock tree buffers are then not found, so every scope is escaped.
        header = [escape_scope(line) for line in header]
        remap = fresh_ids(header)
        if remap:
            header = [rename(line, remap) for line in header]
        target.writelines(header)

        # Clock pins of flops and clock gates, to show that the tree toggles
        clock_ids = []
        for line in header:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == "$var" and fields[4] in CLOCK_PINS:
                clock_ids.append(fields[3])
        clock_changes = dict.fromkeys(clock_ids, 0)

        start = round(args.start_ns * 1e3 / scale)
        end = round(args.end_ns * 1e3 / scale)
        values = {}
        time = None
        started = False
        changes = 0

        # Values before the window only set the state at its start.
        for line in source:
            if line.startswith("#"):
                time = int(line[1:])
                if time > start:
                    break
                continue
            key = value_id(line)
            if key is not None:
                values[key] = rename(line, remap) if remap else line
        else:
            sys.exit(f"{args.vcd}: ends at {time} before the window starts at {start}")

        target.write(f"#{start}\n")
        target.writelines(values.values())
        started = True

        # Changes inside the window are copied as they stand.
        if time < end:
            target.write(line)
            for line in source:
                if line.startswith("#"):
                    time = int(line[1:])
                    if time >= end:
                        break
                else:
                    key = value_id(line)
                    if key is not None:
                        changes += 1
                        if remap:
                            line = rename(line, remap)
                            key = remap.get(key, key)
                        if key in clock_changes:
                            clock_changes[key] += 1
                target.write(line)
        if time < end:
            sys.exit(f"{args.vcd}: ends at {time} inside the window, which ends at {end}")
        target.write(f"#{end}\n")

    if not started or not values:
        sys.exit(f"{args.vcd}: no values")
    toggling = sum(1 for key in clock_ids if clock_changes[key] > 0)
    print(f"window {start} to {end} ({scale:g} ps units), {len(values)} signals, {changes} changes, "
          f"clock pins {len(clock_ids)} toggling {toggling}")


if __name__ == "__main__":
    main()
