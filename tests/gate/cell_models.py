"""Four-state Verilog models of the ASAP7 standard cells that a netlist uses, read from Liberty."""

import glob
import gzip
import os
import re

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")


class ModelError(Exception):
    pass


def liberty_files(platform):
    files = []
    for flavor in FLAVORS.values():
        for library in LIBRARIES:
            found = glob.glob(os.path.join(platform, "lib", "NLDM",
                                           f"asap7sc7p5t_{library}_{flavor}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise ModelError(f"expected one {library} {flavor} TT Liberty file, found {len(found)}")
            files.append(found[0])
    return files


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# Liberty reading
# A cell is cut out of the file by brace depth. Only the groups and
# attributes that define the logic are kept.
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
# Some kit cells leave out the semicolon after an attribute, so a value
# also ends at the end of its line.
GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n{}]*)")


BRACE = re.compile(r"[{}]")


def cell_body(text, start, brace):
    depth = 0
    for match in BRACE.finditer(text, brace):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    raise ModelError("unterminated cell group")


def parse_cell(name, body):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": False, "attributes": {}}
    stack = []
    for match in GROUP.finditer(body):
        if match.group(1):
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, argument))
            if len(stack) == 2:
                if kind == "pin":
                    cell["pins"].setdefault(argument, {})
                elif kind in ("ff", "latch"):
                    cell[kind] = {"nodes": [node.strip() for node in argument.split(",")]}
                elif kind == "statetable":
                    cell["statetable"] = True
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        else:
            key, value = match.group(3), match.group(4).strip().strip('"').strip()
            if len(stack) == 1:
                cell["attributes"][key] = value
            elif len(stack) == 2:
                kind, argument = stack[1]
                if kind == "pin":
                    cell["pins"][argument][key] = value
                elif kind in ("ff", "latch"):
                    cell[kind][key] = value
    return cell


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL_START.finditer(text):
            if match.group(1) in wanted and match.group(1) not in cells:
                body = cell_body(text, match.start(), match.end() - 1)
                cells[match.group(1)] = parse_cell(match.group(1), body)
    return cells


# Boolean functions
TOKEN = re.compile(r"\s*(?:(\w+)|(\S))")


def expression(text, names):
    out = []
    previous_operand = False
    for match in TOKEN.finditer(text):
        word, symbol = match.group(1), match.group(2)
        if word is None and symbol is None:
            continue
        starts_operand = word is not None or symbol in ("(", "!")
        # Liberty allows a space for AND between two operands.
        if starts_operand and previous_operand:
            out.append("&")
        if word is not None:
            if word in ("0", "1"):
                out.append("1'b" + word)
            elif word in names:
                out.append(names[word])
            else:
                raise ModelError(f"unknown name {word} in '{text}'")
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
            raise ModelError(f"operator {symbol} not supported in '{text}'")
    return " ".join(out)


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    if not outputs:
        raise ModelError(f"{name}: no output pin")
    names = {pin: pin for pin in inputs}
    body = []

    if cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise ModelError(f"{name}: asynchronous clear or preset is not modelled")
        state, inverse = ff["nodes"]
        names[state] = state
        names[inverse] = f"(~{state})"
        clock = ff["clocked_on"]
        edge = "posedge"
        if clock.startswith("!"):
            edge, clock = "negedge", clock[1:].strip()
        body.append(f"  reg {state};")
        body.append(f"  always @({edge} {clock}) {state} <= {expression(ff['next_state'], names)};")
    elif cell["latch"]:
        latch = cell["latch"]
        if "clear" in latch or "preset" in latch:
            raise ModelError(f"{name}: latch clear or preset is not modelled")
        state, inverse = latch["nodes"]
        names[state] = state
        names[inverse] = f"(~{state})"
        body.append(f"  reg {state};")
        body.append(f"  always @* if ({expression(latch['enable'], names)}) "
                    f"{state} = {expression(latch['data_in'], names)};")
    elif cell["statetable"]:
        # The clock gate's statetable is replaced by its declared style, a
        # latch open while the clock is low. The latch is closed before the
        # gated clock rises, so an enable flop that changes on the same edge
        # cannot cut or stretch the pulse in a zero-delay simulation.
        style = cell["attributes"].get("clock_gating_integrated_cell", "")
        roles = {role: pin for pin, attributes in pins.items() for role in
                 ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin")
                 if attributes.get(role) == "true"}
        if style != "latch_posedge_precontrol" or len(roles) != 3:
            raise ModelError(f"{name}: statetable cell of style '{style}' is not modelled")
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        test = roles["clock_gate_test_pin"]
        internal = [pin for pin, attributes in pins.items() if attributes.get("direction") == "internal"]
        state = internal[0] if internal else "IQ"
        names[state] = state
        body.append(f"  reg {state};")
        body.append(f"  always @({clock} or {enable} or {test}) if ({clock} === 1'b0) {state} = {enable} | {test};")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {expression(function, names)};")

    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {pin: "output" for pin in outputs} | {pin: "input" for pin in inputs}


def write_models(platform, used, empty, path):
    """Write models of the used cells and return each cell's pin directions.

    Cells that the netlist only places, with no connection (tap and filler
    cells), become empty modules when Liberty does not describe them.
    """
    for cell in used:
        if not CELL_NAME.match(cell):
            raise ModelError(f"{cell} is not an ASAP7 standard cell")
    cells = read_cells(liberty_files(platform), set(used))
    text = ["// Generated by tests/gate/cell_models.py from the ASAP7 TT Liberty files", "`timescale 1ns/1ps", ""]
    directions = {}
    for name in sorted(used):
        if name in cells:
            source, pins = model(cells[name])
            text.append(source)
            directions[name] = pins
        elif name in empty:
            text.append(f"module {name} ();\nendmodule\n")
            directions[name] = {}
        else:
            raise ModelError(f"{name} has no Liberty entry")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return directions
