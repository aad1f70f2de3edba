#!/usr/bin/env python3
"""Checks the hand-off views of cahow_dfe in one folder, each read back in a session of its own."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "cahow_dfe"
ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"ss": ("SS", 0.63, 100.0), "tt": ("TT", 0.70, 25.0), "ff": ("FF", 0.77, 0.0)}
MODES = {"func": {"clk": 813.8, "pclk": 5000.0, "scan_en": "0"},
         "shift": {"clk": 10000.0, "pclk": 10000.0, "scan_en": None}}
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
EDGES = [
    ("west", r"adc_.*|clk|rst_n"),
    ("east", r"out_.*"),
    ("north", r"tx_in_.*|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|irq|pclk|presetn"),
    ("south", r"tx_out_.*|scan_.*"),
]
CLOCKS = ("clk", "pclk")


def platform():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def expected_ports(interface):
    """Every port bit of the Ports table in the interface document, with its direction."""
    text = interface.read_text()
    section = text[text.index("\nPorts\n"):text.index("\nADC input\n")]
    ports = {}
    for row in re.split(r"\n   \* - ", section)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", "- " + row)]
        names = re.findall(r"``(\w+)``", cells[0])
        if not names or cells[1] not in ("in", "out"):
            continue
        width = int(re.match(r"\d+", cells[2]).group(0))
        for name in names:
            for bit in ([name] if width == 1 else [f"{name}[{index}]" for index in range(width)]):
                ports[bit] = "input" if cells[1] == "in" else "output"
    if len(ports) < 100:
        raise ValueError(f"only {len(ports)} port bits read from {interface}")
    return ports


def base(pin):
    return pin.split("[")[0]


def expected_edge(pin):
    for edge, pattern in EDGES:
        if re.fullmatch(pattern, base(pin)):
            return edge
    return None


def pin_difference(found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    parts = []
    if missing:
        parts.append(f"{len(missing)} missing ({', '.join(missing[:4])})")
    if extra:
        parts.append(f"{len(extra)} unexpected ({', '.join(extra[:4])})")
    return "; ".join(parts)


# Liberty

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
    """The first entry of the rising and falling delay tables of the clock's arc to the pin."""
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
                tables[edge] = float(re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))[0])
        if tables:
            return tables
    raise ValueError(f"no arc from {clock} to {pin}")


def check_liberty(path, corner, ports):
    text = path.read_text()
    library = re.search(r'^\s*library\s*\(\s*"?([^")]*)"?\s*\)', text, re.MULTILINE)
    if not library or library.group(1) != f"{DESIGN}_{corner}":
        return f"library {library.group(1) if library else None}, expected {DESIGN}_{corner}"
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]*)"?\s*\)', text)
    if cells != [DESIGN]:
        return f"cells {cells}, expected [{DESIGN}]"
    _, volts, degrees = CORNERS[corner]
    voltage, temperature = attribute(text, "nom_voltage"), attribute(text, "nom_temperature")
    if voltage is None or temperature is None or abs(float(voltage) - volts) > 1e-3 \
            or abs(float(temperature) - degrees) > 1e-3:
        return f"nominal {voltage} V, {temperature} C, expected {volts} V, {degrees} C"
    pins = {pin for pin in re.findall(r'\bpin\s*\(\s*"?([^")]*)"?\s*\)', text)} - {"VDD", "VSS"}
    return pin_difference(pins, ports) or None


# SPEF

def spef_header(path):
    """The corner line, the design and the port names of a SPEF file."""
    corner, design, names, ports = None, None, {}, []
    section = None
    with path.open() as spef:
        for number, line in enumerate(spef):
            if number == 0:
                match = re.match(r"//\s*corner\s+(\w+)", line)
                corner = match.group(1) if match else None
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "names" and line.startswith("*"):
                key, _, name = line.strip().partition(" ")
                names[key] = name.replace("\\", "")
            elif section == "ports" and line.strip():
                key = line.split()[0]
                ports.append(names.get(key, key).replace("\\", ""))
    return corner, design, ports


def spef_body_hash(path):
    """Hash of the parasitics, without the corner line and the date."""
    digest = hashlib.sha256()
    with path.open("rb") as spef:
        for number, line in enumerate(spef):
            if number == 0 and line.startswith(b"//"):
                continue
            if line.startswith(b"*DATE"):
                continue
            digest.update(line)
    return digest.hexdigest()


def check_spef(path, corner, ports):
    found_corner, design, spef_ports = spef_header(path)
    if design != DESIGN:
        return f"design {design}, expected {DESIGN}"
    if found_corner != corner:
        return f"corner line names {found_corner}, expected {corner}"
    return pin_difference(spef_ports, ports) or None


# netlist

def netlist_ports(text):
    end = text.find("\n wire ")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                             text[:end if end > 0 else len(text)], re.MULTILINE):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def check_verilog(path, ports):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if modules != [DESIGN]:
        return f"modules {modules}, expected [{DESIGN}]"
    found = netlist_ports(text)
    if "VDD" in found or "VSS" in found:
        return "supply ports in the netlist"
    difference = pin_difference(found, ports)
    if difference:
        return difference
    turned = [pin for pin in ports if found[pin] != ports[pin]]
    if turned:
        return f"{len(turned)} ports with the wrong direction ({', '.join(turned[:4])})"
    return None


# constraints

def check_sdc(path, mode, ports):
    text = path.read_text()
    design = re.search(r"^current_design\s+(\S+)", text, re.MULTILINE)
    if not design or design.group(1) != DESIGN:
        return f"current_design {design.group(1) if design else None}, expected {DESIGN}"
    unresolved = re.search(r"^\s*(source|proc|set|foreach|if)\b|\$|\bexpr\b|/opt/signoff", text, re.MULTILINE)
    if unresolved:
        return f"not resolved: {text[unresolved.start():].splitlines()[0][:60]}"
    for clock in CLOCKS:
        match = re.search(r"^create_clock\s.*-name\s+" + clock + r"\s+-period\s+([\d.]+)", text, re.MULTILINE)
        if not match:
            return f"no create_clock for {clock}"
        if abs(float(match.group(1)) - MODES[mode][clock]) > 0.01:
            return f"{clock} period {match.group(1)}, expected {MODES[mode][clock]} in {mode}"
    case = re.search(r"^set_case_analysis\s+(\S+)\s+\[get_ports \{?scan_en\}?\]", text, re.MULTILINE)
    if (case.group(1) if case else None) != MODES[mode]["scan_en"]:
        return f"scan_en case {case.group(1) if case else None}, expected {MODES[mode]['scan_en']}"
    if "set_driving_cell" not in text:
        return "no set_driving_cell"
    delayed = set(re.findall(r"^set_(?:input|output)_delay\s.*\[get_ports \{([^}]*)\}\]\s*$", text, re.MULTILINE))
    held = {"scan_en"} if MODES[mode]["scan_en"] is not None else set()
    undelayed = [pin for pin in ports if pin not in CLOCKS and pin not in held and pin not in delayed]
    if undelayed:
        return f"{len(undelayed)} ports without a delay ({', '.join(undelayed[:4])})"
    return None


# abstract

def lef_macro(text):
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    if macros != [DESIGN]:
        raise ValueError(f"macros {macros}, expected [{DESIGN}]")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        pins[name.replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL",
                                        "direction": direction.group(1).lower() if direction else None,
                                        "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            obstructions.setdefault(layer, [])
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if rect:
            obstructions[layer].append(tuple(map(float, rect.groups())))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = [edge for edge, hit in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                       ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if hit]
    return touching[0] if len(touching) == 1 else None


def check_lef(path, ports):
    (width, height), pins, obstructions = lef_macro(path.read_text())
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    difference = pin_difference(signals, ports)
    if difference:
        return difference
    for name, pin in sorted(signals.items()):
        layers = {shape[0] for shape in pin["shapes"]}
        if not pin["shapes"] or not layers <= SIGNAL_LAYERS:
            return f"{name} on {sorted(layers)}, expected M4 to M7"
        edges = {edge_of(shape[1:], width, height) for shape in pin["shapes"]}
        if edges != {expected_edge(name)}:
            return f"{name} on edge {sorted(map(str, edges))}, expected {expected_edge(name)}"
        if not layers <= EDGE_LAYERS[expected_edge(name)]:
            return f"{name} on {sorted(layers)}, not a layer of the {expected_edge(name)} edge"
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins or pins[supply]["use"] != use:
            return f"no {supply} pin of use {use}"
        layers = {shape[0] for shape in pins[supply]["shapes"]}
        if layers != {"M9"}:
            return f"{supply} on {sorted(layers)}, expected M9"
    whole = (0.0, 0.0, width, height)
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if whole not in obstructions.get(layer, []):
            return f"{layer} not obstructed over the whole block"
    if obstructions.get("M9"):
        return "M9 obstructed, where the top's power lands on the supply pins"
    if not obstructions.get("M8") or whole in obstructions["M8"]:
        return "M8 obstructions are not the block's straps"
    return None


# sessions

def run_session(name, script, log_dir, timeout, tool="sta"):
    """Runs one fresh sta or openroad session; returns its output, or raises on any failure."""
    tcl = log_dir / f"{name}.tcl"
    tcl.write_text(script)
    try:
        result = subprocess.run([tool, "-no_init", "-exit", "-threads", "1", str(tcl)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"session timed out after {timeout} s")
    output = result.stdout + result.stderr
    (log_dir / f"{name}.log").write_text(output)
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
        raise RuntimeError(f"session exit {result.returncode}: {(errors or output.splitlines() or [''])[-1][:100]}")
    # The kit's own libraries warn on reading, so only what the view's own
    # reading prints counts.
    view_output = output[output.find("VIEW-START"):] if "VIEW-START" in output else output
    view_output = view_output[:view_output.find("VIEW-END")] if "VIEW-END" in view_output else view_output
    warnings = [line for line in view_output.splitlines()
                if re.search(r"\[(WARNING|ERROR) \w+-\d+\]|^(Warning|Error)\b", line)]
    if warnings:
        raise RuntimeError(f"{len(warnings)} warnings, first: {warnings[0][:100]}")
    return output


def corner_libraries(corner):
    tag = CORNERS[corner][0]
    lib_dir = platform() / "lib" / "NLDM"
    lines = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for lib in (f"AO_{flavor}_{tag}_nldm_211120.lib.gz", f"INVBUF_{flavor}_{tag}_nldm_220122.lib.gz",
                    f"OA_{flavor}_{tag}_nldm_211120.lib.gz", f"SEQ_{flavor}_{tag}_nldm_220123.lib",
                    f"SIMPLE_{flavor}_{tag}_nldm_211120.lib.gz"):
            lines.append(f"read_liberty {lib_dir}/asap7sc7p5t_{lib}")
    lines += [f"read_liberty {lib_dir}/{master}.lib" for master in MACROS]
    return "\n".join(lines) + "\n"


def listed(output, tag):
    return {line.split(None, 1)[1].strip() for line in output.splitlines() if line.startswith(tag + " ")}


def session_lef(folder, ports, log_dir, timeout):
    output = run_session("lef", f"""
read_lef {platform()}/lef/asap7_tech_1x_201209.lef
puts VIEW-START
read_lef {folder}/{DESIGN}.lef
set master [[ord::get_db] findMaster {DESIGN}]
foreach mterm [$master getMTerms] {{ puts "pin [$mterm getName]" }}
""", log_dir, timeout, tool="openroad")
    return pin_difference(listed(output, "pin") - {"VDD", "VSS"}, ports) or None


def session_liberty(folder, corner, ports, log_dir, timeout):
    output = run_session(f"lib_{corner}", f"""
puts VIEW-START
read_liberty {folder}/{DESIGN}_{corner}.lib
foreach port [get_lib_pins {DESIGN}_{corner}/{DESIGN}/*] {{ puts "pin [get_name $port]" }}
""", log_dir, timeout)
    pins = {pin for pin in listed(output, "pin") if not re.fullmatch(r"\w+", pin) or pin in ports}
    return pin_difference(pins - {"VDD", "VSS"}, ports) or None


def session_parasitics(folder, corner, log_dir, timeout):
    output = run_session(f"spef_{corner}", corner_libraries(corner) + f"""
puts VIEW-START
read_verilog {folder}/{DESIGN}.v
link_design {DESIGN}
read_spef {folder}/{DESIGN}_{corner}.spef
puts VIEW-END

# Drivers with no load (unread inputs, dummy clock loads) have no wire, so
# only an unannotated driver that has a load counts.
with_output_to_variable report {{ report_parasitic_annotation -report_unannotated }}
set loaded 0
set floating 0
foreach line [split $report "\n"] {{
  set name [string trim $line]
  if {{$name eq "" || [string match Found* $name]}} continue
  set pin [get_pins -quiet $name]
  if {{$pin ne ""}} {{
    set net [get_nets -quiet -of_objects $pin]
  }} else {{
    set net [get_nets -quiet $name]
  }}
  if {{$net ni {{"" NULL}} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}} {{
    incr loaded
    puts "unannotated $name"
  }} else {{
    incr floating
  }}
}}
puts "annotation: $loaded loaded drivers unannotated, $floating drivers without a load"
""", log_dir, timeout)
    match = re.search(r"annotation: (\d+) loaded drivers unannotated, (\d+)", output)
    if not match:
        return "no annotation report"
    if int(match.group(1)) > 0:
        return f"{match.group(1)} loaded drivers unannotated"
    return None


def session_constraints(folder, mode, log_dir, timeout):
    output = run_session(f"sdc_{mode}", corner_libraries("ss") + f"""
puts VIEW-START
read_verilog {folder}/{DESIGN}.v
link_design {DESIGN}
read_sdc {folder}/{DESIGN}_{mode}.sdc
foreach clock [all_clocks] {{ puts "clock [get_name $clock] [get_property $clock period]" }}
""", log_dir, timeout)
    clocks = {line.split()[1]: float(line.split()[2]) for line in output.splitlines() if line.startswith("clock ")}
    for clock in CLOCKS:
        if clock not in clocks or abs(clocks[clock] - MODES[mode][clock]) > 0.01:
            return f"clock {clock} reads {clocks.get(clock)}, expected {MODES[mode][clock]}"
    return None


GDS_SCRIPT = """
import pya
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
print("tops", " ".join(cell.name for cell in tops))
for cell in tops:
    box = cell.dbbox()
    print("size", cell.name, round(box.width(), 3), round(box.height(), 3))
for cell in layout.each_cell():
    if cell.is_empty() or cell.bbox().empty():
        print("empty", cell.name)
"""


def session_gds(folder, log_dir, timeout, size):
    script = log_dir / "gds.py"
    script.write_text(GDS_SCRIPT)
    try:
        result = subprocess.run(["klayout", "-zz", "-rd", f"gds={folder}/{DESIGN}.gds", "-r", str(script)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"session timed out after {timeout} s")
    output = result.stdout + result.stderr
    (log_dir / "gds.log").write_text(output)
    if result.returncode != 0:
        raise RuntimeError(f"klayout exit {result.returncode}")
    tops = listed(output, "tops")
    if tops != {DESIGN}:
        return f"top cells {sorted(tops)}, expected {DESIGN}"
    sizes = [line.split() for line in output.splitlines() if line.startswith("size ")]
    if size and sizes:
        width, height = float(sizes[0][2]), float(sizes[0][3])
        if abs(width - size[0]) > 0.01 or abs(height - size[1]) > 0.01:
            return f"layout {width} x {height} um, abstract {size[0]} x {size[1]} um"
    empty = sorted(listed(output, "empty"))
    print(f"     gds: cells with no layout: {', '.join(empty) or 'none'}")
    if empty != sorted(MACROS):
        return f"cells with no layout {empty}, expected {sorted(MACROS)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--interface", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--pin", default="out_valid", help="output pin whose clock-to-output is compared")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--jobs", type=int, default=1, help="sessions run side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--logs", type=Path, help="folder for the sessions' scripts and logs")
    arguments = parser.parse_args()
    folder = arguments.folder.resolve()
    ports = expected_ports(arguments.interface)
    print(f"     {len(ports)} port bits in the interface document")

    # files, read as text
    views = {f"{DESIGN}.gds": None, f"{DESIGN}.lef": lambda path: check_lef(path, ports),
             f"{DESIGN}.v": lambda path: check_verilog(path, ports)}
    for corner in CORNERS:
        views[f"{DESIGN}_{corner}.lib"] = lambda path, corner=corner: check_liberty(path, corner, ports)
        views[f"{DESIGN}_{corner}.spef"] = lambda path, corner=corner: check_spef(path, corner, ports)
    for mode in MODES:
        views[f"{DESIGN}_{mode}.sdc"] = lambda path, mode=mode: check_sdc(path, mode, ports)
    failures = []
    present = set()
    for name, check in views.items():
        path = folder / name
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        size = path.stat().st_size
        if size == 0:
            failures.append(f"{name}: empty")
            continue
        present.add(name)
        try:
            problem = check(path) if check else None
        except (ValueError, IndexError, AttributeError) as error:
            problem = f"cannot be read ({error})"
        if problem:
            failures.append(f"{name}: {problem}")
        else:
            print(f"ok   {name} ({size} bytes)")

    # The three SPEF files come from one database and one RC model, so they
    # differ only in their corner line and date.
    spefs = [folder / f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    if all(path.name in present for path in spefs):
        hashes = {path.name: spef_body_hash(path) for path in spefs}
        if len(set(hashes.values())) != 1:
            failures.append(f"spef: parasitics differ between corners ({', '.join(sorted(hashes))})")
        else:
            print("     spef: the three corners hold the same parasitics")

    # Each Liberty view must come from a session of its own corner. With
    # several corners loaded, the fast view gets about the slow clock-to-output,
    # so the tables must fall from SS to TT to FF, not only differ.
    delays = {}
    for corner in CORNERS:
        path = folder / f"{DESIGN}_{corner}.lib"
        if path.name not in present:
            continue
        try:
            delays[corner] = clock_to_output(path.read_text(), arguments.pin, arguments.clock)
        except ValueError as error:
            failures.append(f"clock-to-output of {arguments.pin} at {corner}: {error}")
    if len(delays) == len(CORNERS):
        for edge in ("cell_rise", "cell_fall"):
            row = [delays[corner].get(edge) for corner in CORNERS]
            print(f"     {arguments.clock} to {arguments.pin} {edge}: " +
                  ", ".join(f"{corner} {value:g}" for corner, value in zip(CORNERS, row) if value is not None))
            if None in row:
                failures.append(f"{arguments.pin} {edge}: missing in a corner")
            elif not row[0] > row[1] > row[2]:
                failures.append(f"{arguments.pin} {edge}: not slower at ss than tt than ff ({row})")
    else:
        failures.append("clock-to-output: needs the ss, tt and ff Liberty")

    # fresh sessions
    sessions = {}
    if f"{DESIGN}.lef" in present:
        sessions["lef"] = lambda logs: session_lef(folder, ports, logs, arguments.timeout)
    for corner in CORNERS:
        if f"{DESIGN}_{corner}.lib" in present:
            sessions[f"lib_{corner}"] = lambda logs, corner=corner: session_liberty(
                folder, corner, ports, logs, arguments.timeout)
        if f"{DESIGN}_{corner}.spef" in present and f"{DESIGN}.v" in present:
            sessions[f"spef_{corner}"] = lambda logs, corner=corner: session_parasitics(
                folder, corner, logs, arguments.timeout)
    for mode in MODES:
        if f"{DESIGN}_{mode}.sdc" in present and f"{DESIGN}.v" in present:
            sessions[f"sdc_{mode}"] = lambda logs, mode=mode: session_constraints(
                folder, mode, logs, arguments.timeout)
    if f"{DESIGN}.gds" in present:
        size = None
        if f"{DESIGN}.lef" in present:
            size = lef_macro((folder / f"{DESIGN}.lef").read_text())[0]
        sessions["gds"] = lambda logs: session_gds(folder, logs, arguments.timeout, size)

    with tempfile.TemporaryDirectory() as scratch:
        log_dir = arguments.logs or Path(scratch)
        log_dir.mkdir(parents=True, exist_ok=True)

        def attempt(name):
            try:
                return sessions[name](log_dir)
            except (RuntimeError, OSError) as error:
                return f"{error}"

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = dict(zip(sessions, pool.map(attempt, sessions)))
    for name, problem in results.items():
        if problem:
            failures.append(f"session {name}: {problem}")
        else:
            print(f"ok   session {name}")

    for failure in failures:
        print(f"fail {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
