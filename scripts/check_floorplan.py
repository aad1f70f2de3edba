#!/usr/bin/env python3
"""Holds a cahow_dfe database to the floorplan and scan targets of flow/settings.tcl.

Usage: python3 scripts/check_floorplan.py build/flow/7_place.odb [--floorplan ODB] [--no-chains]
The script runs itself again under `openroad -python` to read the database.
"""
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])


def read_settings():
    """Every scalar variable of flow/settings.tcl, as Tcl evaluates it."""
    script = (
        "set ::env(FLOW_HOME) {%s}\n"
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive tcl_version"
        " tcl_patchLevel tcl_library tcl_pkgPath auto_path errorCode errorInfo tcl_platform}} continue\n"
        "  puts \"$name\\t[set $name]\"\n"
        "}\n"
    ) % (os.environ.get("FLOW_HOME", "/opt/orfs/flow"), os.path.join(ROOT, "flow", "settings.tcl"))
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def pending_items():
    """Items of this check listed as open in signoff/pending (key floorplan/NAME)."""
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.isfile(path):
        return set()
    with open(path) as rows:
        keys = [line.split()[0] for line in rows if line.strip()]
    return {key.split("/", 1)[1] for key in keys if key.startswith("floorplan/")}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending_items()

    # A listed item may fail and is reported open, and once it passes its row must go.
    def item(self, name, ok, detail):
        listed = name in self.pending
        if ok and listed:
            print("FAIL %s: passes but is still listed in signoff/pending: %s" % (name, detail))
            self.failed += 1
        elif ok:
            print("PASS %s: %s" % (name, detail))
            self.passed += 1
        elif listed:
            print("OPEN %s: %s (listed in signoff/pending)" % (name, detail))
            self.open += 1
        else:
            print("FAIL %s: %s" % (name, detail))
            self.failed += 1


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=1e-3):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def load(path):
    if not os.path.isfile(path):
        sys.exit("check_floorplan: no database %s" % path)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit("check_floorplan: cannot read %s" % path)
    return db.getChip().getBlock()


def cell_area(block, dbu, want_macros):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() == want_macros and not master.getName().startswith("TAPCELL"):
            total += master.getWidth() * master.getHeight() / dbu / dbu
    return total


def check_outline(report, settings, block, floorplan, dbu):
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)
    start_core = box_um(floorplan.getCoreArea(), dbu)
    target = float(settings["core_utilization"])
    core_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1])
    start = (cell_area(floorplan, dbu, False) + cell_area(floorplan, dbu, True)) / core_area
    report.item("start_utilization", abs(start - target) <= 0.005,
                "%.4f against %.2f (synthesized cells and macros over the core)" % (start, target))
    report.item("core_unchanged", core == start_core, "core %s, floorplan core %s" % (core, start_core))
    ratio = float(settings["aspect_ratio"])
    core_ratio = (core[2] - core[0]) / (core[3] - core[1])
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item("aspect_ratio", abs(core_ratio / ratio - 1) <= 0.01 and abs(die_ratio / ratio - 1) <= 0.02,
                "core %.4f, die %.4f against %.2f, long side east-west" % (core_ratio, die_ratio, ratio))
    grid = float(settings["site_width"]), float(settings["row_height"])
    width, height = core[2] - core[0], core[3] - core[1]
    on_grid = abs(width / grid[0] - round(width / grid[0])) < 1e-3 and abs(height / grid[1] - round(height / grid[1])) < 1e-3
    report.item("core_grid", on_grid, "core %.3f x %.3f um on the %.3f x %.3f grid" % (width, height, grid[0], grid[1]))
    return core, die


def macro_roles(block, settings):
    orient = settings["macro_orient"].split()
    roles = dict(zip(orient[0::2], orient[1::2]))
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in settings["macro_masters"].split():
            role = [name for name in roles if "%s/" % name in inst.getName()]
            found[role[0] if role else inst.getName()] = inst
    return roles, found


def check_macros(report, settings, block, core, dbu):
    roles, found = macro_roles(block, settings)
    width = core[2] - core[0]
    middle_x0 = core[0] + float(settings["west_fraction"]) * width
    east_x0 = middle_x0 + float(settings["middle_fraction"]) * width
    strip = float(settings["tx_strip_depth"])
    boxes = {}
    for role, planned in roles.items():
        inst = found.get(role)
        if inst is None:
            report.item("macro/%s" % role, False, "no instance of %s found" % settings["macro_masters"])
            continue
        box = box_um(inst.getBBox(), dbu)
        boxes[role] = box
        orient = inst.getOrient()
        report.item("macro/%s/orientation" % role, orient in ("R0", "MY") and orient == planned,
                    "%s is %s, planned %s (only R0 and MY keep the pins on a vertical edge)" % (inst.getName(), orient, planned))
        center = (box[0] + box[2]) / 2
        rules = {
            "u_hist0": center < middle_x0 and abs(box[3] - core[3]) < 0.3,
            "u_hist1": center < middle_x0 and abs(box[1] - core[1]) < 0.3,
            "u_bank_a": middle_x0 <= center < east_x0 and box[3] <= core[3] - strip,
            "u_bank_b": middle_x0 <= center < east_x0 and box[1] >= core[1] + strip,
            "u_align": center >= middle_x0 + 0.5 * (east_x0 - middle_x0) and abs(box[1] - core[1]) < 0.3,
        }
        report.item("macro/%s/site" % role, rules.get(role, False) and inside(box, core),
                    "box (%.2f %.2f %.2f %.2f), regions at x %.1f and %.1f" % (box + (middle_x0, east_x0)))
        report.item("macro/%s/fixed" % role, inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                    "status %s" % inst.getPlacementStatus())
    extra = [name for name in found if name not in roles]
    report.item("macro/count", not extra and len(found) == len(roles), "found %s" % sorted(found))
    names = sorted(boxes)
    clash = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.item("macro/overlap", not clash, "overlapping %s" % clash if clash else "none")
    return roles, found


def check_keepouts(report, settings, block, roles, found, dbu):
    halo = float(settings["macro_halo"])
    keepout = float(settings["macro_pin_keepout"])
    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]
    cells = [(inst.getName(), box_um(inst.getBBox(), dbu)) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for role, inst in found.items():
        if role not in roles:
            continue
        box = box_um(inst.getBBox(), dbu)
        # The pins are on the LEF's west edge, so MY puts them east.
        if inst.getOrient() == "MY":
            side = (box[2], box[1], box[2] + keepout, box[3])
        else:
            side = (box[0] - keepout, box[1], box[0], box[3])
        covered = any(inside(side, blockage, 0.01) for blockage in soft)
        report.item("keepout/%s/pin_side" % role, covered,
                    "soft blockage %.2f um wide beside the pins%s" % (keepout, "" if covered else " missing"))
        grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        intruders = [name for name, cell in cells if overlaps(cell, grown)]
        report.item("keepout/%s/halo" % role, not intruders,
                    "%d cells within %.2f um of the macro%s" % (len(intruders), halo, (": " + ", ".join(intruders[:5])) if intruders else ""))
        used = sum(max(0.0, min(cell[2], side[2]) - max(cell[0], side[0])) * max(0.0, min(cell[3], side[3]) - max(cell[1], side[1]))
                   for name, cell in cells)
        area = (side[2] - side[0]) * (side[3] - side[1])
        report.item("keepout/%s/pin_side_use" % role, used <= 0.3 * area,
                    "cells fill %.0f%% of the pin-side strip (at most 30%%, buffers only)" % (100 * used / area))


def port_group(name):
    for prefix, group in (("clk", "clock"), ("rst_n", "clock"), ("adc_", "adc"), ("out_", "out"),
                          ("tx_in_", "tx_in"), ("tx_out_", "tx_out"), ("scan_en", "scan_in"),
                          ("scan_in", "scan_in"), ("scan_out", "scan_out")):
        if name == prefix or name.startswith(prefix + "[") or prefix.endswith("_") and name.startswith(prefix):
            return group
    if name in ("VDD", "VSS"):
        return "supply"
    return "apb"


def check_pins(report, settings, block, die, dbu):
    width, height = die[2], die[3]
    third = width / 3
    rules = {
        "clock": ("west", (height / 3, 2 * height / 3)),
        "adc": ("west", (0, height)),
        "out": ("east", (0, height)),
        "tx_in": ("north", (third, 2 * third)),
        "tx_out": ("south", (third, 2 * third)),
        "apb": ("north", (2 * third, width)),
        "scan_in": ("south", (0, third)),
        "scan_out": ("south", (2 * third, width)),
    }
    hor = settings["pin_hor_layers"].split()
    ver = settings["pin_ver_layers"].split()
    bad = {}
    count = {}
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        group = port_group(name)
        pins = bterm.getBPins()
        if group == "supply":
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            report.item("pins/%s" % name, layers == {"M9"}, "supply pins on %s" % sorted(layers))
            continue
        count[group] = count.get(group, 0) + 1
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes:
            bad.setdefault(group, []).append("%s unplaced" % name)
            continue
        box = box_um(boxes[0], dbu)
        layer = boxes[0].getTechLayer().getName()
        edge = ("west" if box[0] <= 1e-3 else "east" if box[2] >= width - 1e-3 else
                "south" if box[1] <= 1e-3 else "north" if box[3] >= height - 1e-3 else "inside")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        positions[name] = along
        want_edge, (low, high) = rules[group]
        layers = hor if edge in ("west", "east") else ver
        if edge != want_edge or not low <= along <= high or layer not in layers:
            bad.setdefault(group, []).append("%s on %s at %.2f (%s)" % (name, edge, along, layer))
    for group, (edge, (low, high)) in rules.items():
        problems = bad.get(group, [])
        report.item("pins/%s" % group, count.get(group, 0) > 0 and not problems,
                    "%d pins, %s edge from %.1f to %.1f um%s" % (count.get(group, 0), edge, low, high,
                                                                 ("; " + ", ".join(problems[:4])) if problems else ""))
    skew = [name for name in positions if name.startswith("tx_in_")
            and abs(positions[name] - positions.get(name.replace("tx_in_", "tx_out_"), 1e9)) > 0.05]
    report.item("pins/tx_mirrored", not skew, "%d transmit bits without their output pin straight below" % len(skew))


def check_layers(report, settings, block, dbu):
    top = settings["max_routing_layer"]
    report.item("routing/top_layer", top == "M7", "signal routing up to %s" % top)
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(top).getRoutingLevel()
    high = set()
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high.add(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.add(bterm.getName())
    report.item("routing/signal_layers", not high,
                "%d routed nets, %d signals above %s%s" % (wired, len(high), top, (": " + ", ".join(sorted(high)[:5])) if high else ""))


def check_fences(report, settings, block, core, dbu):
    width = core[2] - core[0]
    third = (core[0] + width / 3, core[0] + 2 * width / 3)
    depth = float(settings["tx_strip_depth"])
    want = {"tx_r1": (third[0], core[3] - depth, third[1], core[3]),
            "tx_r2": (third[0], core[1], third[1], core[1] + depth)}
    regions = {region.getName(): region for region in block.getRegions()}
    for name, box in want.items():
        region = regions.get(name)
        if region is None:
            report.item("fence/%s" % name, False, "no region")
            continue
        bounds = [box_um(bound, dbu) for bound in region.getBoundaries()]
        shape = len(bounds) == 1 and all(abs(a - b) < 0.06 for a, b in zip(bounds[0], box))
        report.item("fence/%s/box" % name, shape and region.getRegionType() == "EXCLUSIVE",
                    "%s %s, planned (%.2f %.2f %.2f %.2f)" % (region.getRegionType(), bounds, *box))
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        flops = [inst for inst in members if inst.getMaster().getName().startswith(("SDF", "DFF"))]
        outside = [inst.getName() for inst in members if inst.isPlaced() and not inside(box_um(inst.getBBox(), dbu), bounds[0] if bounds else box)]
        report.item("fence/%s/members" % name, len(flops) >= 257 and not outside,
                    "%d members, %d flops, %d placed outside" % (len(members), len(flops), len(outside)))


def clock_source(net, memo):
    if net is None:
        return ""
    key = net.getName()
    if key in memo:
        return memo[key]
    memo[key] = ""
    source = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            source = bterm.getName()
    for iterm in net.getITerms():
        if source or not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A" if name.startswith(("BUF", "INV", "HB", "CKINV")) else None
        if pin:
            source = clock_source(inst.findITerm(pin).getNet(), memo)
    memo[key] = source
    return source


def scan_loads(net, seen):
    """SI pins and scan_out ports reached from a net through buffers and inverters."""
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif name.startswith(("BUF", "INV", "HB")):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found.extend(scan_loads(out.getNet(), seen))
    return found


def check_chains(report, settings, block, required):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFFH", "DFFL"))]
    report.item("scan/swapped", flops and not plain, "%d scan flops, %d plain flops" % (len(flops), len(plain)))
    chains = int(settings["scan_chains"])
    limit = int(settings["scan_max_length"])
    stitched = [block.findBTerm("scan_in[%d]" % index) for index in range(chains)]
    if not any(bterm and bterm.getNet() and scan_loads(bterm.getNet(), set()) for bterm in stitched):
        report.item("scan/chains", not required, "not stitched")
        return
    memo = {}
    member = {}
    problems = []
    lengths = []
    for index in range(chains):
        bterm = block.findBTerm("scan_in[%d]" % index)
        loads = scan_loads(bterm.getNet() if bterm else None, set())
        chain = []
        domains = set()
        ending = None
        while True:
            flops_next = [load for kind, load in loads if kind == "flop"]
            ports = [load for kind, load in loads if kind == "port"]
            if ports:
                ending = ports
                break
            if len(flops_next) != 1:
                problems.append("chain %d breaks after %d flops (%d successors)" % (index, len(chain), len(flops_next)))
                break
            inst = flops_next[0]
            if inst.getName() in member:
                problems.append("chain %d meets %s twice" % (index, inst.getName()))
                break
            member[inst.getName()] = index
            chain.append(inst)
            domains.add(clock_source(inst.findITerm("CLK").getNet(), memo))
            loads = scan_loads(inst.findITerm("QN").getNet(), set())
        lengths.append(len(chain))
        if ending is not None and ending != ["scan_out[%d]" % index]:
            problems.append("chain %d ends at %s" % (index, ending))
        if len(chain) > limit:
            problems.append("chain %d holds %d flops" % (index, len(chain)))
        expected = "pclk" if str(index) in settings["pclk_chains"].split() else "clk"
        if domains and domains != {expected}:
            problems.append("chain %d holds %s flops, %s planned" % (index, "/".join(sorted(domains)) or "unclocked", expected))
        if chain and "stage1_reg" in chain[-1].getName():
            problems.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1].getName()))
    missing = len(flops) - len(member)
    if missing:
        problems.append("%d scan flops on no chain" % missing)
    report.item("scan/chains", not problems,
                "%d chains, %d to %d flops%s" % (chains, min(lengths), max(lengths), ("; " + "; ".join(problems[:6])) if problems else ""))


def check_supplies(report, block):
    # every supply pin of every instance on VDD or VSS
    open_pins = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            sig = iterm.getSigType()
            if sig not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            wanted = "VDD" if sig == "POWER" else "VSS"
            if net is None or net.getName() != wanted:
                open_pins.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    detail = "%d supply pins off VDD/VSS" % len(open_pins)
    if open_pins:
        detail += ", first %s" % ", ".join(open_pins[:5])
    report.item("supplies", not open_pins, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--floorplan", help="database of the floorplan stage (default: 2_floorplan.odb beside ODB)")
    parser.add_argument("--no-chains", action="store_true", help="accept unstitched scan chains (before placement)")
    args = parser.parse_args()
    settings = read_settings()
    block = load(args.odb)
    floorplan = load(args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb"))
    dbu = float(block.getDbUnitsPerMicron())
    report = Report()
    core, die = check_outline(report, settings, block, floorplan, dbu)
    roles, found = check_macros(report, settings, block, core, dbu)
    check_keepouts(report, settings, block, roles, found, dbu)
    check_pins(report, settings, block, die, dbu)
    check_layers(report, settings, block, dbu)
    check_fences(report, settings, block, core, dbu)
    check_chains(report, settings, block, not args.no_chains)
    check_supplies(report, block)
    print("check_floorplan: %d passed, %d failed, %d open" % (report.passed, report.failed, report.open))
    sys.exit(1 if report.failed else 0)


main()
