"""Flat gate netlist reader and Icarus helpers shared by the scan and four-state simulations."""

import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACRO_MODELS = {
    "fakeram_256x64": os.path.join(REPOSITORY, "rtl", "models", "fakeram_256x64.v"),
    "fakeregfile_128x64": os.path.join(REPOSITORY, "rtl", "models", "fakeregfile_128x64.v"),
}
MACRO_OUTPUTS = {"fakeram_256x64": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = []
        self.alias = {}
        with open(path) as handle:
            self.tokens = TOKEN.findall(handle.read())
        self.position = 0
        self.parse()
        del self.tokens

    # token stream
    def next(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, text):
        token = self.next()
        if token != text:
            raise NetlistError(f"expected '{text}', found '{token}' near token {self.position}")

    def parse_range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_reference(self):
        token = self.next()
        if "'" in token:
            width, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = token
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            if self.peek() == ":":
                self.next()
                lsb = int(self.next())
                self.expect("]")
                return self.bits(name, msb, lsb)
            self.expect("]")
            return [f"{name}[{msb}]"]
        if name in self.widths:
            return self.bits(name, *self.widths[name])
        return [name]

    def parse_expression(self):
        if self.peek() == "{":
            self.next()
            nets = []
            while True:
                nets += self.parse_reference()
                token = self.next()
                if token == "}":
                    return nets
                if token != ",":
                    raise NetlistError(f"unexpected '{token}' in a concatenation")
        return self.parse_reference()

    def parse(self):
        self.expect("module")
        self.module = self.next()
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    width = self.parse_range()
                while True:
                    name = self.next()
                    if width:
                        self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = (token, width)
                        self.order.append(name)
                    if self.next() == ";":
                        break
            elif token == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.join(target, source)
            else:
                cell, name = token, self.next()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = [] if self.peek() == ")" else self.parse_expression()
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances.append(Instance(cell, name, pins))

    # aliases from assign statements
    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A port name stays the representative, so reports name ports.
        if first.split("[")[0] in self.ports:
            self.alias[second] = first
        else:
            self.alias[first] = second

    def port_bits(self, name):
        direction, width = self.ports[name]
        return self.bits(name, *width) if width else [name]

    def connectivity(self, directions):
        """Map every net to its drivers and loads as (instance, pin) pairs.

        Ports appear with instance None and the port bit as the pin.
        """
        drivers, loads = {}, {}
        for name, (direction, width) in self.ports.items():
            for bit in self.port_bits(name):
                target = drivers if direction == "input" else loads
                target.setdefault(self.find(bit), []).append((None, bit))
        for instance in self.instances:
            pins = directions.get(instance.cell)
            for pin, nets in instance.pins.items():
                if pins is not None:
                    if pin not in pins:
                        raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                    output = pins[pin] == "output"
                elif instance.cell in MACRO_OUTPUTS:
                    output = pin in MACRO_OUTPUTS[instance.cell]
                else:
                    raise NetlistError(f"{instance.name}: no model of {instance.cell}")
                for index, net in enumerate(nets):
                    target = drivers if output else loads
                    target.setdefault(self.find(net), []).append((instance, pin))
        return drivers, loads


def standard_cells(netlist):
    used = {instance.cell for instance in netlist.instances if instance.cell not in MACRO_MODELS}
    connected = {instance.cell for instance in netlist.instances
                 if instance.cell not in MACRO_MODELS and instance.pins}
    return used, used - connected


def write_cell_models(netlist, build):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    if not os.path.isdir(platform):
        raise cell_models.ModelError(f"ASAP7 platform not found at {platform}")
    used, empty = standard_cells(netlist)
    path = os.path.join(build, "cells.v")
    directions = cell_models.write_models(platform, used, empty, path)
    return path, directions


def run(command, log, timeout):
    """Run a tool with its output in a log, and raise on a failure or a time-out."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise NetlistError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise NetlistError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise NetlistError(f"{os.path.basename(command[0])} failed with code {result.returncode}, see {log}: "
                           + " | ".join(tail))
    return time.time() - start


def icarus(sources, top, build, name, timeout):
    """Compile and run a bench in Icarus, and return the simulation log's lines."""
    image = os.path.join(build, f"{name}.vvp")
    compile_time = run(["iverilog", "-g2012", "-o", image, "-s", top] + sources,
                       os.path.join(build, f"{name}_compile.log"), timeout)
    log = os.path.join(build, f"{name}_sim.log")
    simulate_time = run(["vvp", "-n", image], log, timeout)
    with open(log) as handle:
        return handle.read().splitlines(), compile_time, simulate_time
