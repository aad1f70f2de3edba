#!/usr/bin/env python3
"""Write Verilator-ready models of the standard cells that a netlist uses, from Liberty functions."""

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty reading
# Only the attributes that define logic are kept. Group depth is tracked by
# braces, which the timing tables never contain.
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {"direction", "function", "state_function", "clocked_on", "next_state", "clear", "preset",
        "enable", "data_in", "clock_gating_integrated_cell", "clock_gate_clock_pin",
        "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"}


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            pending = ""
            for line in handle:
                if line.rstrip().endswith("\\"):
                    pending += line.rstrip()[:-1]
                    continue
                line = pending + line
                pending = ""
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"name": name, "pins": {}, "ff": None, "latch": None,
                                "statetable": False, "attributes": {}} if name in wanted else None
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell["pins"].setdefault(name, {})
                        elif kind == "ff":
                            cell["ff"] = {"nodes": [n.strip() for n in name.split(",")]}
                        elif kind == "latch":
                            cell["latch"] = {"nodes": [n.strip() for n in name.split(",")]}
                        elif kind == "statetable":
                            cell["statetable"] = True
                    line = line[group.end():]
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and attribute.group(1) in KEPT:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1] if stack else ("", "")
                    if kind == "pin" and len(stack) == 3:
                        cell["pins"][name][key] = value
                    elif kind in ("ff", "latch") and len(stack) == 3:
                        cell[kind][key] = value
                    elif kind == "cell":
                        cell["attributes"][key] = value
                for _ in range(line.count("}")):
                    if stack:
                        kind, name = stack.pop()
                        if kind == "cell" and cell is not None:
                            cells[cell["name"]] = cell
                            cell = None
    return cells


# Boolean functions
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def expression(text, names):
    out = []
    previous_operand = False
    for match in TOKEN.finditer(text):
        word, symbol = match.group(1), match.group(2)
        if word is None and symbol is None:
            continue
        operand = word is not None or symbol == "(" or symbol == "!"
        # Liberty allows a space for AND between two operands.
        if operand and previous_operand:
            out.append("&")
        if word is not None:
            if word in ("0", "1"):
                out.append("1'b" + word)
            elif word in names:
                out.append(names[word])
            else:
                raise ValueError(f"unknown name {word} in '{text}'")
            previous_operand = True
        elif symbol == "!":
            out.append("~")
            previous_operand = False
        elif symbol in "*&":
            out.append("&")
            previous_operand = False
        elif symbol in "+|":
            out.append("|")
            previous_operand = False
        elif symbol == "^":
            out.append("^")
            previous_operand = False
        elif symbol == "(":
            out.append("(")
            previous_operand = False
        elif symbol == ")":
            out.append(")")
            previous_operand = True
        else:
            raise ValueError(f"operator {symbol} not supported in '{text}'")
    return " ".join(out)


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output")
    if not outputs:
        raise ValueError(f"{name}: no output pin")
    names = {p: p for p in inputs}
    body = []

    if cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise ValueError(f"{name}: asynchronous clear or preset is not modelled")
        state, inverse = ff["nodes"]
        names[state] = state
        names[inverse] = f"(~{state})"
        clock = ff["clocked_on"].strip()
        edge = "posedge"
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:].strip()
        body.append(f"  reg {state};")
        body.append(f"  always @({edge} {clock}) {state} <= {expression(ff['next_state'], names)};")
    elif cell["latch"]:
        latch = cell["latch"]
        if "clear" in latch or "preset" in latch:
            raise ValueError(f"{name}: latch clear or preset is not modelled")
        state, inverse = latch["nodes"]
        names[state] = state
        names[inverse] = f"(~{state})"
        body.append(f"  reg {state};")
        body.append(f"  always_latch if ({expression(latch['enable'], names)}) "
                    f"{state} = {expression(latch['data_in'], names)};")
    elif cell["statetable"]:
        # The statetable of an ICG is replaced by its declared gating style.
        style = cell["attributes"].get("clock_gating_integrated_cell", "")
        roles = {role: p for p, a in pins.items() for role in
                 ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin")
                 if a.get(role) == "true"}
        if style != "latch_posedge_precontrol" or len(roles) != 3:
            raise ValueError(f"{name}: statetable cell of style '{style}' is not modelled")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles["clock_gate_test_pin"]
        internal = [p for p, a in pins.items() if a.get("direction") == "internal"]
        state = internal[0] if internal else "IQ"
        names[state] = state
        body.append(f"  reg {state};")
        body.append(f"  always_latch if (!{clock}) {state} = {enable} | {test};")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {expression(function, names)};")

    # Every pin is traced, clock pins included, so that each one gets its own
    # activity. Verilator gives the pins of one net a single trace code, so the
    # dump grows with the nets and not with the pins.
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {p};" for p in outputs]
    lines += [f"  input {p};" for p in inputs]
    lines.append("  /*verilator tracing_off*/")
    lines += body
    lines.append("  /*verilator tracing_on*/")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def physical_model(name):
    return f"module {name} ();\nendmodule\n"


def used_cells(netlists, pattern):
    found = set()
    connected = set()
    instance = re.compile(r"^\s*(" + pattern + r")\s+\S+\s*\((\s*\)\s*;)?", re.M)
    for path in netlists:
        with open(path) as handle:
            for match in instance.finditer(handle.read()):
                found.add(match.group(1))
                if not match.group(2):
                    connected.add(match.group(1))
    return found, found - connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--pattern", default=r"\w+_ASAP7_75t_(?:L|R|SL|SRAM)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wanted, unconnected = used_cells(args.netlist, args.pattern)
    if not wanted:
        sys.exit("no standard cell found in the netlist")
    cells = read_cells(args.liberty, wanted)

    # Tap and filler cells have no Liberty entry and no pins in the netlist.
    physical = sorted(unconnected - set(cells))
    missing = sorted(wanted - set(cells) - set(physical))
    if missing:
        sys.exit(f"cells without a Liberty entry: {' '.join(missing)}")

    text = ["// Generated by scripts/liberty_models.py, do not edit", "`timescale 1ns/1ps", ""]
    try:
        for name in sorted(wanted):
            text.append(physical_model(name) if name in physical else model(cells[name]))
    except ValueError as error:
        sys.exit(f"model failed: {error}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"{len(wanted) - len(physical)} cell models and {len(physical)} empty physical cells "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
