#!/usr/bin/env python3
"""Checks the hand-off views of cahow_dfe in one folder."""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "cahow_dfe"


def block(text, start):
    """The text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind, name=None):
    """The bodies of every group of one kind, such as pin or timing."""
    label = r'"?([^")]*)"?' if name is None else r'"?' + re.escape(name) + r'"?'
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*" + label + r"\s*\)\s*\{", text):
        found.append(block(text, match.end() - 1))
    return found


def attribute(text, key):
    match = re.search(r"\b" + key + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def clock_to_output(text, pin, clock):
    """The rising and falling delay tables of the clock's arc to the pin."""
    pins = groups(text, "pin", pin)
    if not pins:
        raise ValueError(f"no pin {pin}")
    for timing in groups(pins[0], "timing", ""):
        if attribute(timing, "related_pin") != clock:
            continue
        if attribute(timing, "timing_type") not in ("rising_edge", "falling_edge"):
            continue
        tables = {}
        for edge in ("cell_rise", "cell_fall"):
            bodies = groups(timing, edge)
            if bodies:
                values = re.search(r"values\s*\(([^)]*)\)", bodies[0])
                tables[edge] = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))]
        if tables:
            return tables
    raise ValueError(f"no arc from {clock} to {pin}")


def check_liberty(path):
    text = path.read_text()
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]*)"?\s*\)', text)
    if cells != [DESIGN]:
        return f"cells {cells}, expected [{DESIGN}]"
    return None


def check_spef(path):
    with path.open() as spef:
        head = spef.read(4096)
    match = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.MULTILINE)
    if not match or match.group(1) != DESIGN:
        return f"design {match.group(1) if match else None}, expected {DESIGN}"
    return None


def check_verilog(path):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if modules != [DESIGN]:
        return f"modules {modules}, expected [{DESIGN}]"
    if re.search(r"^\s*(input|output|inout)\s+(VDD|VSS)\s*;", text, re.MULTILINE):
        return "supply ports in the netlist"
    return None


def check_sdc(path):
    text = path.read_text()
    design = re.search(r"^current_design\s+(\S+)", text, re.MULTILINE)
    if not design or design.group(1) != DESIGN:
        return f"current_design {design.group(1) if design else None}, expected {DESIGN}"
    for clock in ("clk", "pclk"):
        if not re.search(r"^create_clock\s.*-name\s+" + clock + r"\b", text, re.MULTILINE):
            return f"no create_clock for {clock}"
    if "set_driving_cell" in text:
        return "set_driving_cell in the views' constraints"
    return None


def check_lef(path):
    macros = re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(), re.MULTILINE)
    if macros != [DESIGN]:
        return f"macros {macros}, expected [{DESIGN}]"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--pin", default="out_valid", help="output pin whose clock-to-output is compared")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", default="ss,ff", help="corners whose Liberty and SPEF must be present")
    arguments = parser.parse_args()

    corners = arguments.corners.split(",")
    views = {f"{DESIGN}_{corner}.lib": check_liberty for corner in corners}
    views.update({f"{DESIGN}_{corner}.spef": check_spef for corner in corners})
    views.update({f"{DESIGN}.v": check_verilog, f"{DESIGN}.sdc": check_sdc, f"{DESIGN}.lef": check_lef})

    failures = []
    for name, check in views.items():
        path = arguments.folder / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        size = path.stat().st_size
        if size == 0:
            failures.append(f"{name}: empty")
            continue
        problem = check(path)
        if problem:
            failures.append(f"{name}: {problem}")
        else:
            print(f"ok   {name} ({size} bytes)")

    # Each Liberty view must come from a session of its own corner. With
    # several corners loaded, the fast view gets about the slow clock-to-output
    # and the slow nominal voltage, so a fast table that is not below the slow
    # one fails, not only an equal one.
    slow = arguments.folder / f"{DESIGN}_ss.lib"
    fast = arguments.folder / f"{DESIGN}_ff.lib"
    if slow.is_file() and fast.is_file():
        slow_text, fast_text = slow.read_text(), fast.read_text()
        voltages = [attribute(text, "nom_voltage") for text in (slow_text, fast_text)]
        print(f"     nom_voltage: ss {voltages[0]}, ff {voltages[1]}")
        if None in voltages or voltages[0] == voltages[1]:
            failures.append(f"nom_voltage: ss {voltages[0]} and ff {voltages[1]} do not differ")
        try:
            slow_tables = clock_to_output(slow_text, arguments.pin, arguments.clock)
            fast_tables = clock_to_output(fast_text, arguments.pin, arguments.clock)
        except ValueError as error:
            failures.append(f"clock-to-output of {arguments.pin}: {error}")
        else:
            for edge in sorted(slow_tables.keys() & fast_tables.keys()):
                slow_first, fast_first = slow_tables[edge][0], fast_tables[edge][0]
                print(f"     {arguments.clock} to {arguments.pin} {edge}: ss {slow_first:g}, ff {fast_first:g}")
                if fast_tables[edge] == slow_tables[edge]:
                    failures.append(f"{arguments.pin} {edge}: ss and ff tables are equal")
                elif fast_first >= slow_first:
                    failures.append(f"{arguments.pin} {edge}: ff ({fast_first:g}) is not faster than ss ({slow_first:g})")
            if not slow_tables.keys() & fast_tables.keys():
                failures.append(f"clock-to-output of {arguments.pin}: no table in both views")
    else:
        failures.append("clock-to-output: needs both the ss and the ff Liberty")

    for failure in failures:
        print(f"fail {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
