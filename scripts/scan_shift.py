#!/usr/bin/env python3
"""Scan chains of a layout netlist, traced and then shifted in the simulator."""

import argparse
import copy
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SRAM_MODELS = [ROOT / "sim/fakeram_256x64.sv", ROOT / "sim/fakeregfile_128x64.sv"]

MAX_FLOPS = 1000
CORE_CLOCKS = {"clk_fast", "clk_div2", "clk_div4"}
PARTITION = "sfh_ingress"
PARTITION_CHAINS = 10

# Chains and own chains by group, from the specification, section Scan
LEVELS = {
    "sfh_ingress": {"chains": 10, "groups": {"lnk_clk0": 2, "lnk_clk1": 2, "core": 6}},
    "sainfoin_hd": {"chains": 58, "groups": {"core": 17, "pclk": 1}},
}
OFF_CHAIN = re.compile(r"(^|[./])u_clkgen[./](phase_q|fast_enable_q|core_reset_q)\b")
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?(\$|$)")

# Cell classes by the kit's names
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

# Shift cycle in ns. scan_in changes at 0, clock group g rises at 1 + 0.5 g
# and falls 3 ns later, and scan_out is sampled at 9.5.
PERIOD = 10.0

# The kit's flop models have no clock-to-output delay. In zero-delay
# simulation a flop behind a deeper clock tree could then take its
# neighbour's new value, so we wrap each model and delay its output by 10 ps.
CLOCK_TO_OUTPUT = 0.01


class TraceError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*[\s\S]*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
BASE_BITS = {"b": 1, "o": 3, "h": 4}


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        width = BASE_BITS[base]
        bits = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
                       for digit in digits)
    length = int(size) if size else len(bits)
    return bits.rjust(length, "0")[-length:]


def span(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, atoms):
        result = []
        for atom in atoms:
            if atom[0] == "const":
                result.extend(("$const", bit) for bit in atom[1])
                continue
            _, name, msb, lsb = atom
            if msb is not None:
                result.extend((name, index) for index in span(msb, lsb))
            elif name in self.ranges:
                result.extend((name, index) for index in span(*self.ranges[name]))
            else:
                result.append((name, None))
        return result


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith(("//", "/*"))]
        self.position = 0

    def error(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise TraceError(f"{self.path}: {message} near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.error(f"expected '{expected}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            self.error("expected a name")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error("expected a number")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            atoms = self.expression()
            while self.peek() == ",":
                self.take()
                atoms += self.expression()
            self.take("}")
            return atoms
        if "'" in token:
            self.take()
            return [("const", constant_bits(token))]
        name = self.name()
        if self.peek() != "[":
            return [("ref", name, None, None)]
        self.take()
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        return [("ref", name, msb, lsb)]

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = Module(self.name())
            if self.peek() == "(":
                self.take()
                while self.peek() != ")":
                    module.ports.append(self.name())
                    if self.peek() == ",":
                        self.take()
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while self.peek() != "endmodule":
            token = self.peek()
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module)
        self.take()

    def declaration(self, module):
        kind = self.take()
        declared = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if declared is not None:
                module.ranges[name] = declared
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def assignment(self, module):
        self.take()
        while True:
            left = self.expression()
            self.take("=")
            module.assigns.append((left, self.expression()))
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def instance(self, module):
        cell_type = self.name()
        if self.peek() == "#":
            self.error("parameters on an instance are not read")
        name = self.name()
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            atoms = self.expression() if self.peek() != ")" else []
            self.take(")")
            pins.append((pin, atoms))
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.cells.append((cell_type, name, pins))


# Pins of cells, macros and the partition

MODULE_TEXT = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
PIN_DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
ANSI_PORT = re.compile(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class Library:
    def __init__(self, netlist_modules):
        self.pins = {}
        self.headers = {}
        self.kit_files = []
        if "FLOW_HOME" not in os.environ:
            raise TraceError("FLOW_HOME is not set, so the kit's cell models cannot be found")
        models = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
        for family in KIT_FAMILIES:
            found = sorted(models.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
            if len(found) != 1:
                raise TraceError(f"no single {family} cell model file in {models}")
            self.kit_files.append(found[0])
        if not (models / "empty.v").is_file():
            raise TraceError(f"missing {models / 'empty.v'}")
        self.kit_files.append(models / "empty.v")

        for path in self.kit_files:
            for name, header, body in MODULE_TEXT.findall(path.read_text()):
                self.pins[name] = {pin.strip(): (direction, None)
                                   for direction, names in PIN_DECLARATION.findall(body) for pin in names.split(",")}
                self.headers[name] = [pin.strip() for pin in header.split(",") if pin.strip()]
        for path in SRAM_MODELS:
            if not path.is_file():
                raise TraceError(f"missing {path}")
            text = path.read_text()
            name = re.search(r"^\s*module\s+(\w+)", text, re.M)[1]
            self.pins[name] = {pin: (direction, (int(msb), int(lsb)) if msb else None)
                               for direction, msb, lsb, pin in ANSI_PORT.findall(text)}
        for name, module in netlist_modules.items():
            self.pins[name] = {port: (module.directions[port], module.ranges.get(port)) for port in module.ports}

    def base(self, cell_type):
        match = VT_SUFFIX.match(cell_type)
        return match[1] if match else cell_type

    def lookup(self, cell_type):
        if cell_type not in self.pins:
            regular = f"{self.base(cell_type)}_ASAP7_75t_R"
            if regular not in self.pins:
                raise TraceError(f"no model for cell {cell_type}")
            self.pins[cell_type] = self.pins[regular]
        return self.pins[cell_type]


# Connectivity of one module

def show(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.names = []
        self.types = []
        self.kinds = []
        self.pin_nets = []
        self.driver = {}
        self.loads = {}
        self.clock_roots = {}
        self.enable_roots = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise TraceError(f"{module.name}: port {port} has no direction")
            for bit in module.bits([("ref", port, None, None)]):
                if direction == "input":
                    self.driver[bit] = ("port", port, bit[1])
                else:
                    self.loads.setdefault(bit, []).append(("port", port, bit[1]))
        for cell_type, name, pins in module.cells:
            self.add_cell(cell_type, name, pins)
        for left, right in module.assigns:
            targets = module.bits(left)
            sources = module.bits(right)
            if len(targets) != len(sources):
                raise TraceError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                self.drive(target, ("assign", source, None))
                self.loads.setdefault(source, []).append(("assign", target, None))

    def drive(self, bit, source):
        if bit in self.driver:
            raise TraceError(f"{self.module.name}: net {show(bit)} has two drivers")
        self.driver[bit] = source

    def add_cell(self, cell_type, name, pins):
        index = len(self.names)
        self.names.append(name)
        self.types.append(cell_type)
        self.kinds.append(self.classify(cell_type))
        definition = self.library.lookup(cell_type)
        nets = {}
        for pin, atoms in pins:
            if pin not in definition:
                raise TraceError(f"{self.module.name}: {cell_type} {name} has no pin {pin}")
            direction, declared = definition[pin]
            bits = self.module.bits(atoms)
            indices = list(span(*declared)) if declared else [None]
            if bits and len(bits) != len(indices):
                raise TraceError(f"{self.module.name}: {name}.{pin} takes {len(indices)} bits, not {len(bits)}")
            for bit, pin_index in zip(bits, indices):
                nets[(pin, pin_index)] = bit
                if direction == "output":
                    self.drive(bit, ("cell", index, (pin, pin_index)))
                else:
                    self.loads.setdefault(bit, []).append(("cell", index, (pin, pin_index)))
        self.pin_nets.append(nets)

    def classify(self, cell_type):
        base = self.library.base(cell_type)
        if FLOP.match(base):
            return "flop" if "SI" in self.library.lookup(cell_type) else "sequential"
        if CLOCK_GATE.match(base):
            return "clock gate"
        if BUFFER.match(base):
            return "buffer"
        if INVERTER.match(base):
            return "inverter"
        if cell_type == PARTITION:
            return "partition"
        return "logic"

    def net(self, index, pin, pin_index=None):
        return self.pin_nets[index].get((pin, pin_index))

    def forward(self, start):
        """Chain stops after a net, through buffers, inverters and assigns, with the inversions on the way."""
        stops = []
        pending = [(start, 0, 0)]
        seen = set()
        while pending:
            net, inversions, depth = pending.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            for kind, item, pin in self.loads.get(net, ()):
                if kind == "assign":
                    pending.append((item, inversions, depth + 1))
                    continue
                if kind == "port":
                    if item == "scan_out":
                        stops.append(("out", pin, inversions))
                    continue
                cell_kind = self.kinds[item]
                if cell_kind in ("buffer", "inverter") and pin[0] == "A" and self.net(item, "Y") is not None:
                    pending.append((self.net(item, "Y"), inversions + (cell_kind == "inverter"), depth + 1))
                elif cell_kind == "flop" and pin[0] == "SI":
                    stops.append(("flop", item, inversions))
                elif cell_kind == "partition" and pin[0] == "scan_in":
                    stops.append(("partition", (item, pin[1]), inversions))
        return stops

    def backward(self, net, through_gates, cache):
        """Port or cell behind a net, through buffers, inverters and, for clocks, clock gates."""
        path = []
        result = ("loop", show(net))
        for _ in range(128):
            if net in cache:
                result = cache[net]
                break
            path.append(net)
            source = self.driver.get(net)
            if source is None:
                result = ("undriven", show(net))
                break
            kind, item, pin = source
            if kind == "port":
                result = ("port", (item, pin))
                break
            if kind == "assign":
                net = item
                continue
            cell_kind = self.kinds[item]
            if cell_kind in ("buffer", "inverter"):
                net = self.net(item, "A")
            elif through_gates and cell_kind == "clock gate" and pin[0] == "GCLK":
                net = self.net(item, "CLK")
            else:
                result = ("cell", f"{self.names[item]} ({self.types[item]})", item)
                break
            if net is None:
                result = ("undriven", self.names[item])
                break
        for visited in path:
            cache[visited] = result
        return result


# Trace

class Flop:
    def __init__(self, name, group, enable, first_stage):
        self.name = name
        self.group = group
        self.enable = enable
        self.first_stage = first_stage


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.inversions = 0
        self.errors = []
        self.problems = []
        self.partition = None


def group_of_port(port):
    return "core" if port in CORE_CLOCKS else port


class Level:
    """A level's netlist, with the partition's below it at the top."""

    def __init__(self, netlist, partition=None):
        self.netlist = netlist
        self.partition = partition

    def root(self, net, through_gates, context):
        """Port of the outermost level behind a net, leaving partitions through their instance pins."""
        netlist = self.netlist
        result = netlist.backward(net, through_gates, netlist.clock_roots if through_gates else netlist.enable_roots)
        if result[0] != "port" or not context:
            return result
        outer, instance = context[-1]
        port, port_index = result[1]
        outer_net = outer.netlist.net(instance, port, port_index)
        if outer_net is None:
            return ("undriven", f"{outer.netlist.names[instance]}.{port}")
        return outer.root(outer_net, through_gates, context[:-1])

    def pin_root(self, index, pin, through_gates, context):
        net = self.netlist.net(index, pin)
        if net is None:
            return f"undriven:{pin}"
        result = self.root(net, through_gates, context)
        return result[1][0] if result[0] == "port" else f"{result[0]}:{result[1]}"

    def local_group(self, index):
        net = self.netlist.net(index, "CLK")
        result = ("undriven",) if net is None else self.netlist.backward(net, True, self.netlist.clock_roots)
        return group_of_port(result[1][0]) if result[0] == "port" else None

    def first_stage(self, index):
        """A synchroniser's first stage: by its register name, or by a D straight from a flop of another group."""
        netlist = self.netlist
        if SYNC_FIRST_STAGE.search(netlist.names[index]):
            return True
        data = netlist.net(index, "D")
        if data is None:
            return False
        source = netlist.backward(data, False, {})
        if source[0] != "cell" or netlist.kinds[source[2]] not in ("flop", "sequential"):
            return False
        own = self.local_group(index)
        other = self.local_group(source[2])
        return own is not None and other is not None and own != other

    def trace(self, number, context=()):
        netlist = self.netlist
        chain = Chain(number)
        net = ("scan_in", number)
        if net not in netlist.driver:
            chain.errors.append(f"no port scan_in[{number}]")
            return chain
        visited = set()
        while True:
            stops = netlist.forward(net)
            if len(stops) != 1:
                after = chain.flops[-1].name if chain.flops else f"scan_in[{number}]"
                chain.errors.append(f"trace does not close: {len(stops)} chain stops after {after}")
                return chain
            kind, item, inversions = stops[0]
            chain.inversions += inversions

            if kind == "out":
                if item != number:
                    chain.errors.append(f"trace does not close: ends at scan_out[{item}]")
                return chain

            if kind == "flop":
                if item in visited:
                    chain.errors.append(f"chain loops at {netlist.names[item]}")
                    return chain
                visited.add(item)
                group = self.pin_root(item, "CLK", True, context)
                chain.flops.append(Flop(netlist.names[item], group_of_port(group),
                                        self.pin_root(item, "SE", False, context), self.first_stage(item)))
                chain.inversions += 1
                net = netlist.net(item, "QN")
                if net is None:
                    chain.errors.append(f"{netlist.names[item]} has no QN connection")
                    return chain
                continue

            # through a partition
            instance, pin_index = item
            instance_name = netlist.names[instance]
            if chain.partition is not None:
                chain.errors.append(f"chain passes a second partition, {instance_name}")
                return chain
            chain.partition = (instance_name, pin_index)
            inner = self.partition.trace(pin_index, context + ((self, instance),))
            chain.errors += [f"in {instance_name}: {error}" for error in inner.errors]
            if inner.errors:
                return chain
            for flop in inner.flops:
                chain.flops.append(Flop(f"{instance_name}/{flop.name}", flop.group, flop.enable, flop.first_stage))
            chain.inversions += inner.inversions
            net = netlist.net(instance, "scan_out", pin_index)
            if net is None:
                chain.errors.append(f"{instance_name}.scan_out[{pin_index}] is not connected")
                return chain


# Flow's chain report

REPORT_LINE = re.compile(r"^chain (\d+) group (\S+) flops (\d+) first (\S+) last (\S+)$")


def read_report(path):
    entries = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            raise TraceError(f"{path}: unreadable line '{line}'")
        number, group, flops, first, last = match.groups()
        groups = sorted({group_of_port(port) for port in group.split(",")})
        entries[int(number)] = {"group": ",".join(groups), "flops": int(flops),
                                "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    return entries


def partition_record(record, part):
    """A partition chain's report line as the top sees it, where the partition's link i is link 2p + i."""
    if record is None:
        return None
    group = re.sub(r"lnk_clk(\d+)", lambda match: f"lnk_clk{2 * part + int(match[1])}", record["group"])
    return dict(record, group=group, first=f"u_part{part}/{record['first']}", last=f"u_part{part}/{record['last']}")


def expected_record(number, report, partition_report, passed_through):
    if number < passed_through:
        part, inner = divmod(number, PARTITION_CHAINS)
        return partition_record(partition_report.get(inner), part)
    return report.get(number)


# Rules

def check_chains(level_name, chains, report, partition_report, scan_flops):
    failures = []
    expected = LEVELS[level_name]
    passed_through = 4 * PARTITION_CHAINS if level_name != PARTITION else 0
    groups = {}
    for chain in chains:
        number = chain.number
        problems = list(chain.errors)
        chain_groups = sorted({flop.group for flop in chain.flops})
        record = expected_record(number, report, partition_report, passed_through)
        if number < passed_through:
            part, inner = divmod(number, PARTITION_CHAINS)
            if not chain.errors and chain.partition != (f"u_part{part}", inner):
                problems.append(f"does not pass u_part{part}.scan_in[{inner}]")
        elif chain.partition is not None:
            problems.append(f"passes {chain.partition[0]}, which only chains below {passed_through} may")

        if not chain.errors:
            if record is None:
                problems.append("no line in the chain report")
            elif chain.flops:
                if record["flops"] != len(chain.flops):
                    problems.append(f"{len(chain.flops)} flops, the report has {record['flops']}")
                if chain.flops[0].name != record["first"]:
                    problems.append(f"first flop {chain.flops[0].name}, the report has {record['first']}")
                if chain.flops[-1].name != record["last"]:
                    problems.append(f"last flop {chain.flops[-1].name}, the report has {record['last']}")
                if record["group"] != ",".join(chain_groups):
                    problems.append(f"group {','.join(chain_groups)}, the report has {record['group']}")
            if not chain.flops:
                problems.append("holds no flop")
            if len(chain.flops) > MAX_FLOPS:
                problems.append(f"{len(chain.flops)} flops, above {MAX_FLOPS}")
            if len(chain_groups) > 1:
                problems.append(f"mixes clock groups {', '.join(chain_groups)}")
            if chain.flops and chain.flops[-1].first_stage:
                problems.append(f"ends on a synchroniser's first stage, {chain.flops[-1].name}")
            enables = sorted({flop.enable for flop in chain.flops if flop.enable != "scan_en"})
            if enables:
                problems.append(f"scan enable not from scan_en: {', '.join(enables)}")
            problems += [f"holds {flop.name}, which stays off the chains"
                         for flop in chain.flops if OFF_CHAIN.search(flop.name)]
        if number >= passed_through and len(chain_groups) == 1:
            groups[chain_groups[0]] = groups.get(chain_groups[0], 0) + 1
        chain.problems = problems
        failures += [f"chain {number}: {problem}" for problem in problems]

    if len(chains) != expected["chains"]:
        failures.append(f"{len(chains)} chains, the specification has {expected['chains']}")
    extra = sorted(set(report) - set(range(passed_through, expected["chains"])))
    if extra:
        failures.append(f"the chain report has chains {extra}, which are not this level's own")
    if groups != expected["groups"]:
        failures.append(f"own chains by group {groups}, the specification has {expected['groups']}")
    off = sorted(scan_flops - {flop.name for chain in chains for flop in chain.flops})
    if off:
        failures.append(f"{len(off)} scan flops on no chain, such as {off[0]}")
    return failures


def scan_flop_names(level):
    netlist = level.netlist
    names = {name for name, kind in zip(netlist.names, netlist.kinds) if kind == "flop"}
    if level.partition is not None:
        inner = scan_flop_names(level.partition)
        for name, kind in zip(netlist.names, netlist.kinds):
            if kind == "partition":
                names |= {f"{name}/{flop}" for flop in inner}
    return names


def load_level(level_name, netlist_path, partition_path):
    modules = Parser(netlist_path).modules()
    if level_name not in modules:
        raise TraceError(f"{netlist_path} has no module {level_name}")
    partition_modules = {}
    if partition_path is not None:
        partition_modules = Parser(partition_path).modules()
        if PARTITION not in partition_modules:
            raise TraceError(f"{partition_path} has no module {PARTITION}")
    library = Library({**partition_modules, **modules})
    partition = Level(Netlist(partition_modules[PARTITION], library)) if partition_path is not None else None
    return Level(Netlist(modules[level_name], library), partition), library


def trace_level(level_name, level, report, partition_report):
    declared = level.netlist.module.ranges.get("scan_in")
    count = abs(declared[0] - declared[1]) + 1 if declared else 0
    chains = [level.trace(number) for number in range(count)]
    return chains, check_chains(level_name, chains, report, partition_report, scan_flop_names(level))


# Simulation

def cell_models(library, types, delay, work):
    """Model files: the kit's, its sequential cells behind delay wrappers, and the other thresholds' names."""
    sequential = next(path for path in library.kit_files if "_SEQ_" in path.name)
    text = sequential.read_text()
    names = [match[0] for match in MODULE_TEXT.findall(text)]

    # The wrappers take the kit's names, so the kit's file is read from a
    # copy in the build folder with every module renamed.
    renamed = work / "kit_sequential.v"
    renamed.write_text(re.sub(r"^(\s*module\s+)(\w+)", r"\1\2_kit", text, flags=re.M))

    lines = ["// Written by scripts/scan_shift.py for the shift simulation", "`timescale 1ns/1ps", ""]
    for name in names:
        ports = library.headers[name]
        lines.append(f"module {name} ({', '.join(ports)});")
        connections = []
        delayed = []
        for port in ports:
            direction = library.pins[name][port][0]
            lines.append(f"  {direction} {port};")
            if direction == "output" and not CLOCK_GATE.match(name):
                lines.append(f"  wire {port}_kit;")
                connections.append(f".{port}({port}_kit)")
                delayed.append(f"  assign #{delay} {port} = {port}_kit;")
            else:
                connections.append(f".{port}({port})")
        lines += [f"  {name}_kit kit ({', '.join(connections)});"] + delayed + ["endmodule", ""]

    for cell_type in sorted(types):
        match = VT_SUFFIX.match(cell_type)
        if not match or match[2] == "R":
            continue
        regular = f"{match[1]}_ASAP7_75t_R"
        ports = library.headers[regular]
        lines.append(f"module {cell_type} ({', '.join(ports)});")
        lines += [f"  {library.pins[regular][port][0]} {port};" for port in ports]
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines += [f"  {regular} base ({connections});", "endmodule", ""]
    models = work / "cells.v"
    models.write_text("\n".join(lines))
    return [path for path in library.kit_files if path != sequential] + [renamed, models]


def clock_groups(module):
    groups = {}
    for port in module.ports:
        if module.directions[port] == "input" and (port in CORE_CLOCKS or re.fullmatch(r"lnk_clk\d+|pclk", port)):
            groups.setdefault(group_of_port(port), []).append(port)
    return [groups[name] for name in sorted(groups, key=lambda name: (name != "core", name))]


def bench(module, chains, cycles, work):
    groups = clock_groups(module)
    slot = {port: number for number, group in enumerate(groups) for port in group}
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{chains - 1}:0] scan_in;",
             f"  wire [{chains - 1}:0] scan_out;",
             f"  reg [{chains - 1}:0] before_edge;"]
    lines += [f"  reg clock_{number};" for number in range(len(groups))]
    lines += ["  integer cycle;", "", f"  {module.name} dut ("]

    # Resets are held released. Chain flops reset through D, which shifting
    # bypasses, and the interface asks nothing of the resets in shift mode.
    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in slot:
            connections.append(f".{port}(clock_{slot[port]})")
        elif module.directions[port] != "input":
            connections.append(f".{port}()")
        elif port in ("test_mode", "scan_en") or re.fullmatch(r"\w*rst_n\d*|presetn", port):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines += [f"    {connection}," for connection in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]

    lines += ["  initial begin", f'    $readmemb("{work / "pattern.txt"}", pattern);']
    lines += [f"    clock_{number} = 1'b0;" for number in range(len(groups))]
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];"]

    # A scan_out that moves within 5 ps of an edge shows flops without the
    # clock-to-output delay, and so a bench open to clock-tree races.
    events = []
    for number in range(len(groups)):
        rise = 1.0 + 0.5 * number
        events.append((rise, [f"before_edge = scan_out;", f"clock_{number} = 1'b1;"]))
        events.append((rise + 0.005, [f'if (scan_out !== before_edge) $display("EARLY %0d {number}", cycle);']))
        events.append((rise + 3.0, [f"clock_{number} = 1'b0;"]))
    events.append((PERIOD - 0.5, ['$display("OUT %0d %b", cycle, scan_out);']))
    now = 0.0
    for moment, actions in sorted(events):
        lines.append(f"      #{round(moment - now, 3):g};")
        lines += [f"      {action}" for action in actions]
        now = moment
    lines += [f"      #{round(PERIOD - now, 3):g};", "    end", f'    $display("DONE {cycles}");', "    $finish;",
              "  end", "", "endmodule", ""]
    path = work / "scan_shift_tb.sv"
    path.write_text("\n".join(lines))
    return path, groups


OUTPUT_LINE = re.compile(r"^OUT (\d+) ([01xzXZ]+)$")
DONE_LINE = re.compile(r"^DONE (\d+)$")
EARLY_LINE = re.compile(r"^EARLY (\d+) (\d+)$")


def simulate(simulator, files, work, chains, cycles, timeout):
    listing = work / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    command = simulator.format(files=shlex.quote(str(listing)), top="scan_shift_tb")
    arguments = shlex.split(command)
    if not arguments or shutil.which(arguments[0]) is None:
        raise TraceError(f"simulator not found: {command}")
    log_path = work / "simulation.log"
    started = time.time()
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise TraceError(f"simulation timed out after {timeout} s")
    log_path.write_text(result.stdout)

    outputs = {}
    done = False
    early = []
    problems = []
    for line in result.stdout.splitlines():
        match = OUTPUT_LINE.match(line)
        if match:
            if len(match[2]) != chains:
                problems.append(f"output line of {len(match[2])} bits: {line}")
            outputs[int(match[1])] = match[2].lower()[::-1]
        elif EARLY_LINE.match(line):
            early.append(line)
        elif DONE_LINE.match(line):
            done = True
        elif re.search(r"\berror\b", line, re.IGNORECASE):
            problems.append(f"simulator: {line}")
    if early:
        problems.append(f"scan_out moved with a clock edge in {len(early)} cycles ({early[0]}), "
                        "so the flops had no clock-to-output delay")
    if result.returncode != 0:
        problems.append(f"simulator exited with {result.returncode}, log in {log_path}")
    if not done:
        problems.append(f"no DONE line, so the bench did not finish, log in {log_path}")
    missing = [cycle for cycle in range(cycles) if cycle not in outputs]
    if missing:
        problems.append(f"{len(missing)} cycles without output, first {missing[0]}")
    if not outputs:
        raise TraceError("; ".join(problems))
    return outputs, problems, time.time() - started


def compare(chain_number, length, inverted, pattern, outputs, cycles):
    """Bits of one chain's scan_out against the input length - 1 cycles before, from cycle length - 1 on."""
    outcome = {"compared": max(cycles - length + 1, 0), "wrong": 0, "unknown": 0, "first_miss": None,
               "first_known": None}
    for cycle in range(cycles):
        bit = outputs[cycle][chain_number] if cycle in outputs else "x"
        if bit in "01" and outcome["first_known"] is None:
            outcome["first_known"] = cycle
        if cycle < length - 1:
            continue
        if bit not in "01":
            outcome["unknown"] += 1
        elif int(bit) == pattern[cycle - length + 1][chain_number] ^ inverted:
            continue
        else:
            outcome["wrong"] += 1
        if outcome["first_miss"] is None:
            outcome["first_miss"] = cycle
    return outcome


def run_simulation(level, library, chains, report, partition_report, netlist_files, simulator, work, timeout, seed,
                   delay):
    """Shift a pattern twice as long as the longest chain through every chain at once."""
    module = level.netlist.module
    count = len(chains)
    passed_through = 4 * PARTITION_CHAINS if level.partition is not None else 0

    # We expect each chain's length from the flow's report rather than from
    # the trace, so a netlist that differs from the flow's record fails here
    # too. The polarity comes from the trace where it closed.
    expectations = []
    for chain in chains:
        record = expected_record(chain.number, report, partition_report, passed_through)
        length = record["flops"] if record else len(chain.flops)
        inverted = chain.inversions % 2 if not chain.errors else length % 2
        expectations.append((length, inverted))
    cycles = 2 * max(length for length, _ in expectations)

    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(count)] for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    types = set(level.netlist.types) | (set(level.partition.netlist.types) if level.partition else set())
    models = cell_models(library, types, delay, work)
    tb, groups = bench(module, count, cycles, work)
    macros = [path for path in SRAM_MODELS if path.stem in types]
    outputs, problems, seconds = simulate(simulator, models + macros + netlist_files + [tb], work, count, cycles,
                                          timeout)
    results = [compare(number, length, inverted, pattern, outputs, cycles)
               for number, (length, inverted) in enumerate(expectations)]
    return expectations, results, problems, seconds, cycles, groups


# One level

def default_path(level_name, stage):
    return ROOT / "build" / level_name / "layout" / f"{stage}.v"


def report_beside(netlist_path):
    return netlist_path.parent / "reports" / "scan_chains.txt"


def copy_inputs(paths, work):
    """Copies of netlists and reports, so that a flow run beside the check cannot change them under it."""
    copies = []
    for path in paths:
        if path is None:
            copies.append(None)
            continue
        if not path.is_file():
            raise TraceError(f"missing {path}")
        target = work / "inputs" / f"{len(copies)}_{path.name}"
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        copies.append(target)
    return copies


def check_level(level_name, netlist_path, partition_path, report_path, partition_report_path, simulator, work,
                timeout, seed, simulate_chains=True, delay=CLOCK_TO_OUTPUT):
    """Trace and shift of one level, printed. Returns the failures."""
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    print(f"== {level_name}: {netlist_path}" + (f" with {partition_path}" if partition_path else ""))
    try:
        netlist_copy, partition_copy, report_copy, partition_report_copy = copy_inputs(
            [netlist_path, partition_path, report_path, partition_report_path], work)
        report = read_report(report_copy)
        partition_report = read_report(partition_report_copy) if partition_report_copy else {}
        level, library = load_level(level_name, netlist_copy, partition_copy)
        chains, failures = trace_level(level_name, level, report, partition_report)
    except TraceError as error:
        print(f"FAIL {error}")
        print(f"scan check of {level_name} FAILED")
        return [str(error)]
    print(f"read and traced in {time.time() - started:.0f} s")

    results = None
    if simulate_chains:
        netlist_files = [path for path in (partition_copy, netlist_copy) if path is not None]
        try:
            expectations, results, problems, seconds, cycles, groups = run_simulation(
                level, library, chains, report, partition_report, netlist_files, simulator, work, timeout, seed,
                delay)
            print(f"simulated {cycles} shift cycles in {seconds:.0f} s, clock groups pulsed in turn: "
                  + "; ".join(", ".join(group) for group in groups))
        except TraceError as error:
            problems = [str(error)]
        failures += problems

    print(f"{'chain':>5} {'flops':>5} {'inv':>4} {'group':<14} {'shift bits':>10} {'first out':>9}  result")
    compared = 0
    for chain in chains:
        groups_seen = ",".join(sorted({flop.group for flop in chain.flops})) or "-"
        line = f"{chain.number:>5} {len(chain.flops):>5} {chain.inversions:>4} {groups_seen:<14}"
        verdict = "trace " + ("FAIL" if chain.problems else "ok")
        if results is not None:
            outcome = results[chain.number]
            length, inverted = expectations[chain.number]
            right = outcome["compared"] - outcome["wrong"] - outcome["unknown"]
            compared += right
            first_known = "-" if outcome["first_known"] is None else outcome["first_known"]
            line += f" {f'{right}/' + str(outcome['compared']):>10} {first_known:>9}"
            misses = []
            if outcome["wrong"] or outcome["unknown"] or not outcome["compared"]:
                misses.append(f"shift {outcome['wrong']} wrong and {outcome['unknown']} unknown of "
                              f"{outcome['compared']} bits, first at cycle {outcome['first_miss']}, for "
                              f"{length} flops {'inverted' if inverted else 'not inverted'}")
            if outcome["first_known"] is not None and outcome["first_known"] < length - 1:
                misses.append(f"scan_out known at cycle {outcome['first_known']}, "
                              f"before {length} flops could flush")
            failures += [f"chain {chain.number}: {miss}" for miss in misses]
            verdict += ", shift " + ("FAIL" if misses else "ok")
        print(f"{line}  {verdict}")
    longest = max((len(chain.flops) for chain in chains), default=0)
    total = (f"total {len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops, longest {longest}")
    if results is not None:
        total += f", {compared} shifted bits right"
    print(f"{total}, {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan check of {level_name} " + ("FAILED" if failures else "passed"))
    return failures


# Self-test

def instance_span(text, name):
    written = re.escape("\\" + name) + r"\s" if re.search(r"[^\w$]", name) else r"\b" + re.escape(name) + r"\s"
    match = re.search(r"\b\w+\s+" + written + r"\s*\(", text)
    if not match:
        raise TraceError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end())


def write_net(bit):
    name, index = bit
    written = "\\" + name + " " if re.search(r"[^\w$]", name) else name
    return written if index is None else f"{written}[{index}]"


def replace_pin(text, name, pin, connection):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()])*\)", f".{pin}({connection})", text[start:end])
    if count != 1:
        raise TraceError(f"pin {pin} of {name} not found once")
    return text[:start] + statement + text[end:]


def broken_partitions(netlist_path, level, chains, work):
    """Partition copies with SI swapped between two chains, and with one SI cut."""
    netlist = level.netlist
    text = netlist_path.read_text()
    first, second, cut = chains[0], chains[-1], chains[len(chains) // 2]
    flop_a = first.flops[len(first.flops) // 2].name
    flop_b = second.flops[len(second.flops) // 3].name
    net_a = netlist.net(netlist.names.index(flop_a), "SI")
    net_b = netlist.net(netlist.names.index(flop_b), "SI")
    swapped = work / "swapped.v"
    swapped.write_text(replace_pin(replace_pin(text, flop_a, "SI", write_net(net_b)), flop_b, "SI", write_net(net_a)))

    flop_c = cut.flops[len(cut.flops) // 2].name
    module_end = text.index(";", text.index("module ")) + 1
    cut_text = text[:module_end] + "\n wire scan_shift_cut;" + text[module_end:]
    cut_path = work / "cut.v"
    cut_path.write_text(replace_pin(cut_text, flop_c, "SI", "scan_shift_cut"))
    return [(f"SI of {flop_a} (chain {first.number}) and {flop_b} (chain {second.number}) swapped",
             swapped, {first.number, second.number}),
            (f"SI of {flop_c} (chain {cut.number}) cut", cut_path, {cut.number})]


def broken_top(netlist_path, level, work):
    """A top copy whose wires to u_part1.scan_in[2] and [7] are swapped."""
    netlist = level.netlist
    instance = netlist.names.index("u_part1")
    bits = {index: netlist.net(instance, "scan_in", index) for index in range(PARTITION_CHAINS)}
    bits[2], bits[7] = bits[7], bits[2]
    connection = "{" + ", ".join(write_net(bits[index]) for index in reversed(range(PARTITION_CHAINS))) + "}"
    path = work / "top_swapped.v"
    path.write_text(replace_pin(netlist_path.read_text(), "u_part1", "scan_in", connection))
    return ("u_part1.scan_in[2] and [7] swapped at the top", path, {12, 17})


def rule_cases(chains, report):
    """Changed copies of the good partition chains, one for each rule, with the failure each must give."""
    core = [chain for chain in chains if chain.flops[0].group == "core"]
    link = [chain for chain in chains if chain.flops[0].group != "core"]
    target = core[0].number
    stage = next(flop for chain in chains for flop in chain.flops if flop.first_stage)
    cases = []

    def changed(label, text, edit):
        copies = copy.deepcopy(chains)
        records = copy.deepcopy(report)
        flops = copies[target].flops
        edit(flops)
        records[target].update(flops=len(flops), first=flops[0].name, last=flops[-1].name)
        cases.append((label, copies, records, text))

    def lengthen(flops):
        spare = [flop for chain in core[1:] for flop in chain.flops]
        flops.extend(spare[:MAX_FLOPS + 1 - len(flops)])

    def mix(flops):
        flops[len(flops) // 2] = copy.deepcopy(link[0].flops[0])

    def end_on_stage(flops):
        flops.append(copy.deepcopy(stage))

    def enable_from_logic(flops):
        flops[1].enable = "cell:scan_enable_logic"

    def phase_counter(flops):
        flops[1].name = "u_clkgen.phase_q[0]$_DFF_P_"

    def core_reset(flops):
        flops[1].name = "u_clkgen.core_reset_q$_DFF_P_"

    changed(f"a chain of {MAX_FLOPS + 1} flops", f"above {MAX_FLOPS}", lengthen)
    changed("a lnk_clk flop in a core chain", "mixes clock groups", mix)
    changed(f"a chain that ends on {stage.name}", "ends on a synchroniser's first stage", end_on_stage)
    changed("a flop whose scan enable comes from logic", "scan enable not from scan_en", enable_from_logic)
    changed("the phase counter on a chain", "which stays off the chains", phase_counter)
    changed("the core reset register on a chain", "which stays off the chains", core_reset)
    return cases


def chains_flagged(failures):
    traced = set()
    shifted = set()
    for failure in failures:
        match = re.match(r"chain (\d+): (shift|scan_out known)?", failure)
        if match:
            (shifted if match[2] else traced).add(int(match[1]))
    return traced, shifted


def self_test(arguments):
    work = arguments.build / "self_test"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    partition_path = arguments.partition_netlist or default_path(PARTITION, arguments.stage)
    top_path = arguments.netlist or default_path("sainfoin_hd", arguments.stage)
    try:
        partition_copy, partition_report, top_copy, top_report = copy_inputs(
            [partition_path, report_beside(partition_path), top_path, report_beside(top_path)], work)
        report = read_report(partition_report)
        level, _ = load_level(PARTITION, partition_copy, None)
        chains, failures = trace_level(PARTITION, level, report, {})
        if failures:
            raise TraceError("the good partition fails the trace: " + "; ".join(failures[:3]))
        top_level, _ = load_level("sainfoin_hd", top_copy, partition_copy)
        _, failures = trace_level("sainfoin_hd", top_level, read_report(top_report), report)
        if failures:
            raise TraceError("the good top fails the trace: " + "; ".join(failures[:3]))
        runs = [(label, PARTITION, path, None, partition_report, None, affected)
                for label, path, affected in broken_partitions(partition_copy, level, chains, work)]
        label, path, affected = broken_top(top_copy, top_level, work)
        runs.append((label, "sainfoin_hd", path, partition_copy, top_report, partition_report, affected))
    except (TraceError, ValueError) as error:
        print(f"FAIL self-test cannot start: {error}")
        return False

    caught = True
    for label, changed_chains, changed_report, text in rule_cases(chains, report):
        found = check_chains(PARTITION, changed_chains, changed_report, {}, scan_flop_names(level))
        hit = any(text in failure for failure in found)
        print(f"rule case, {label}: " + ("caught" if hit else f"NOT CAUGHT, no failure with '{text}'"))
        caught = caught and hit

    # The first-stage rule by D alone, on a stage1 register under another name
    netlist = level.netlist
    index = next(index for index, name in enumerate(netlist.names)
                 if netlist.kinds[index] == "flop" and SYNC_FIRST_STAGE.search(name))
    name = netlist.names[index]
    netlist.names[index] = "renamed"
    hit = level.first_stage(index)
    netlist.names[index] = name
    print(f"rule case, {name} as a first stage by its D alone: " + ("caught" if hit else "NOT CAUGHT"))
    caught = caught and hit

    print("== good partition with flops of no clock-to-output delay, must fail on the edge probe")
    failures = check_level(PARTITION, partition_copy, None, partition_report, None, arguments.simulator,
                           work / "no_delay", arguments.timeout, arguments.seed, delay=0)
    hit = any("moved with a clock edge" in failure for failure in failures)
    print("edge probe " + ("caught it" if hit else "NOT CAUGHT"))
    caught = caught and hit

    # Both halves must flag exactly the chains that the change touched.
    for number, (label, level_name, path, below, level_report, below_report, affected) in enumerate(runs):
        print(f"== broken copy: {label}, must fail in the trace and the shift on chains {sorted(affected)}")
        failures = check_level(level_name, path, below, level_report, below_report, arguments.simulator,
                               work / f"case_{number}", arguments.timeout, arguments.seed)
        traced, shifted = chains_flagged(failures)
        hit = traced == affected and shifted == affected
        print(f"trace flagged chains {sorted(traced)}, shift flagged chains {sorted(shifted)}: "
              + ("caught" if hit else "NOT CAUGHT"))
        caught = caught and hit
    print("self-test " + ("passed: every changed input failed" if caught else "FAILED: a changed input was not caught"))
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), default=PARTITION)
    parser.add_argument("--stage", default="final", help="layout netlist by stage name, such as final or 3_place")
    parser.add_argument("--netlist", type=Path, help="netlist of the level (with --self-test, of the top)")
    parser.add_argument("--partition-netlist", type=Path,
                        help="partition netlist, by default the one of the same name in its layout folder")
    parser.add_argument("--report", type=Path, help="chain report of the level, by default beside its netlist")
    parser.add_argument("--partition-report", type=Path, help="chain report of the partition")
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {files} and {top}")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift pattern")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--self-test", action="store_true", help="changed chains and broken netlists, which must fail")
    arguments = parser.parse_args()
    arguments.build = arguments.build.absolute()

    if arguments.self_test:
        return 0 if self_test(arguments) else 1

    netlist_path = arguments.netlist or default_path(arguments.level, arguments.stage)
    partition_path = None
    partition_report_path = None
    if arguments.level != PARTITION:
        partition_path = arguments.partition_netlist or default_path(PARTITION, netlist_path.stem)
        partition_report_path = arguments.partition_report or report_beside(partition_path)
    report_path = arguments.report or report_beside(netlist_path)
    failures = check_level(arguments.level, netlist_path, partition_path, report_path, partition_report_path,
                           arguments.simulator, arguments.build / arguments.level, arguments.timeout, arguments.seed,
                           simulate_chains=not arguments.trace_only)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
