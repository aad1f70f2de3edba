#!/usr/bin/env python3
"""Damage a windowed workload dump in place, so that power_run.py must fail on it."""

import argparse
import os
import sys


def drop_scopes(lines, every):
    # Every n-th cell scope loses its variable declarations, which leaves the
    # pins of those cells without activity from the dump.
    out = []
    depth = 0
    count = 0
    dropping_at = None
    dropped = 0
    for line in lines:
        text = line.lstrip()
        if text.startswith("$scope"):
            depth += 1
            count += 1
            if dropping_at is None and count % every == 0:
                dropping_at = depth
        elif text.startswith("$upscope"):
            if dropping_at == depth:
                dropping_at = None
            depth -= 1
        elif text.startswith("$var") and dropping_at is not None:
            dropped += 1
            continue
        out.append(line)
    return out, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--every", type=int, default=5, help="drop the declarations of every n-th scope")
    parser.add_argument("--truncate", type=float, default=0.0,
                        help="also cut this share of the value changes off the end")
    args = parser.parse_args()
    if not os.path.exists(args.vcd):
        sys.exit(f"missing {args.vcd}")

    temporary = args.vcd + ".damaged"
    with open(args.vcd) as source, open(temporary, "w") as target:
        header = []
        for line in source:
            header.append(line)
            if line.lstrip().startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"{args.vcd}: no $enddefinitions")
        position = sum(len(line) for line in header)
        header, dropped = drop_scopes(header, args.every)
        target.writelines(header)

        # A cut is made at a time stamp, so that the dump reads as a shorter run.
        size = os.path.getsize(args.vcd)
        limit = position + (size - position) * (1.0 - args.truncate)
        kept = 0
        for line in source:
            position += len(line)
            if args.truncate > 0 and line.startswith("#") and position > limit:
                break
            target.write(line)
            kept += 1
    os.replace(temporary, args.vcd)
    print(f"{args.vcd}: {dropped} declarations dropped, {kept} lines of changes kept")


if __name__ == "__main__":
    main()
