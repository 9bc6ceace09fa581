#!/usr/bin/env python3
"""Sign-off power of one level by report group, unit and cell class."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/power"

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
TOLERANCE = 1e-3

KIT_CELL = re.compile(r"^(.*)_ASAP7_75t_[A-Z]+$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KIT_CLOCK_PIN = "CLK"
CLOCK_NAMES = ("clkbuf", "clock_trunk", "clock_branch")
ENABLE_FLOP = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")

CLASSES = ["SRAM macros (Liberty figure)", "partitions (0 here, own report above)", "clock tree buffers",
           "clock gates (ICG*)", "flip-flops (SDF*, DFF*)", "hold muxes", "spare cells (spare_*)",
           "fill, decap and tap", "other logic"]
SRAM, PARTITION, CLOCK_TREE, CLOCK_GATE, FLOP, HOLD_MUX, SPARE, FILL, OTHER = CLASSES


class PowerError(Exception):
    pass


def agree(first, second):
    return abs(first - second) <= TOLERANCE * max(abs(first), abs(second)) + 1e-12


def percent_apart(first, second):
    if first == second:
        return 0.0
    return 100.0 * abs(first - second) / max(abs(first), abs(second))


def kit_base(cell):
    match = KIT_CELL.match(cell)
    return match[1] if match else None


def is_buffer(base):
    return base is not None and base.startswith(("BUF", "INV", "HB", "CKINV"))


def is_inverter(base):
    return base is not None and base.startswith(("INV", "CKINV"))


def is_flop(base):
    return base is not None and base.startswith(("SDF", "DFF"))


def leaf_name(name):
    return name.rsplit("/", 1)[-1]


# Inputs

def read_instances(path):
    """Rows of (instance, cell, internal, switching, leakage, total) in mW."""
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                raise PowerError(f"{path}: no column {column} in the header {header}")
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[where[0]] or not fields[where[1]]:
                raise PowerError(f"{path} line {number}: cannot read {line.strip()[:100]!r}")
            try:
                figures = [float(fields[index]) * 1e3 for index in where[2:]]
            except ValueError:
                raise PowerError(f"{path} line {number}: not a number in {line.strip()[:100]!r}") from None
            if not all(math.isfinite(value) for value in figures):
                raise PowerError(f"{path} line {number}: not finite in {line.strip()[:100]!r}")
            if not agree(sum(figures[:3]), figures[3]):
                raise PowerError(f"{path} line {number}: total {figures[3]:.6g} mW is not the sum of its parts")
            rows.append((fields[where[0]], fields[where[1]], *figures))
    if not rows:
        raise PowerError(f"{path}: no instances")
    names = collections.Counter(row[0] for row in rows)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        raise PowerError(f"{path}: {len(twice)} instances listed more than once, first {twice[0]}")
    return rows


def read_report(path):
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    for figure in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]:
        if not isinstance(figures.get(figure), (int, float)):
            raise PowerError(f"{path}: no figure {figure}")
    if "top" not in report:
        raise PowerError(f"{path}: no top name")
    return report


def read_liberty_pins(paths):
    """{cell: {pin or bus: (direction, is_clock)}} from the given Liberty files."""
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    cells = {}
    for path in paths:
        if not path.is_file():
            raise PowerError(f"{path}: missing")
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL)
        stack = []
        for match in token.finditer(text):
            if match[1]:
                stack.append([match[1], match[2].strip().strip('"'), {}])
            elif match[0] == "}":
                if not stack:
                    raise PowerError(f"{path}: unbalanced braces")
                kind, name, attributes = stack.pop()
                if kind in ("pin", "bus") and stack and stack[-1][0] in ("cell", "bus"):
                    cell = next((group[1] for group in reversed(stack) if group[0] == "cell"), None)
                    parent = stack[-1]
                    direction = attributes.get("direction", parent[2].get("direction"))
                    clock = attributes.get("clock", parent[2].get("clock", "false"))
                    if cell is not None and direction:
                        cells.setdefault(cell, {})[name] = (direction, clock == "true")
            elif stack:
                stack[-1][2][match[3]] = match[4].strip('"')
        if stack:
            raise PowerError(f"{path}: unbalanced braces")
    return cells


def def_statements(stream, first_line):
    """Statements of a DEF section, each from '- ' to ';', up to its END line."""
    fields = first_line.split()
    expected = int(fields[1]) if len(fields) > 1 and fields[1].isdigit() else None
    count = 0
    statement = []
    for line in stream:
        text = line.strip()
        if not statement:
            if text.startswith("END "):
                if expected is not None and count != expected:
                    raise PowerError(f"{fields[0]} holds {count} statements, its header says {expected}")
                return
            if not text:
                continue
            if not text.startswith("- "):
                raise PowerError(f"unparsed line in {fields[0]}: {text[:100]}")
        statement.append(text)
        if text.endswith(";"):
            count += 1
            yield statement
            statement = []
    raise PowerError(f"{fields[0]} has no END")


def read_def(path):
    """Components, port directions and the pins on every net."""
    if not path.is_file():
        raise PowerError(f"{path}: missing")
    components = {}
    ports = {}
    nets = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "COMPONENTS":
                for statement in def_statements(stream, line):
                    fields = statement[0].split()
                    if len(fields) < 3:
                        raise PowerError(f"{path}: unparsed component {statement[0][:100]}")
                    components[fields[1].replace("\\", "")] = fields[2]
            elif word == "PINS":
                for statement in def_statements(stream, line):
                    text = " ".join(statement)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                    if not direction:
                        raise PowerError(f"{path}: pin without a direction: {text[:100]}")
                    ports[text.split()[1].replace("\\", "")] = direction[1]
            elif word == "NETS":
                for statement in def_statements(stream, line):
                    name = statement[0].split()[1]
                    head = []
                    for text in statement:
                        cut = re.search(r"(^|\s)\+\s|;", text)
                        head.append(text[:cut.start()] if cut else text)
                        if cut:
                            break
                    head = " ".join(head)[2 + len(name):]
                    pins = CONNECTION.findall(head)
                    if len(pins) != head.count("(") or "*" in head:
                        raise PowerError(f"{path}: unparsed connections of net {name}: {head[:100]}")
                    nets[name.replace("\\", "")] = [(instance.replace("\\", ""), pin.replace("\\", ""))
                                                    for instance, pin in pins]
    if not components or not nets:
        raise PowerError(f"{path}: no COMPONENTS or no NETS section")
    return components, ports, nets


# Netlist from the DEF

class Netlist:
    def __init__(self, components, ports, nets, liberty):
        self.cells = components
        self.net_of = {}
        self.pins_of = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.undriven = 0
        for net, pins in nets.items():
            drivers = []
            for instance, pin in pins:
                if instance == "PIN":
                    if pin not in ports:
                        raise PowerError(f"net {net} names port {pin}, which PINS lacks")
                    output = ports[pin] == "INPUT"
                else:
                    if instance not in components:
                        raise PowerError(f"net {net} names instance {instance}, which COMPONENTS lacks")
                    output = self.is_output(components[instance], pin, liberty)
                    self.net_of[instance, pin] = net
                    self.pins_of[instance].append((pin, net))
                if output:
                    drivers.append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))
            if len(drivers) > 1:
                raise PowerError(f"net {net} has {len(drivers)} drivers: {drivers[:3]}")
            if drivers:
                self.driver[net] = drivers[0]
            elif self.loads[net]:
                self.undriven += 1
        self.liberty = liberty

    @staticmethod
    def is_output(cell, pin, liberty):
        if kit_base(cell) is not None:
            return pin in KIT_OUTPUTS
        return Netlist.macro_pin(cell, pin, liberty)[0] == "output"

    @staticmethod
    def macro_pin(cell, pin, liberty):
        if cell not in liberty:
            raise PowerError(f"no Liberty cell {cell} among the macro views")
        pins = liberty[cell]
        found = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
        if not found:
            raise PowerError(f"Liberty cell {cell} has no pin {pin}")
        return found

    def is_clock_pin(self, instance, pin):
        if instance == "PIN":
            return False
        cell = self.cells[instance]
        if kit_base(cell) is not None:
            return pin == KIT_CLOCK_PIN
        return self.macro_pin(cell, pin, self.liberty)[1]


# Classes

def clock_tree_by_net(netlist, candidates):
    """Buffers and inverters whose output net has loads, all of them clock pins
    or inputs of buffers already found, repeated until nothing is added."""
    found = set()
    while True:
        added = set()
        for instance in candidates - found:
            net = netlist.net_of.get((instance, "Y"))
            loads = netlist.loads.get(net, []) if net else []
            if loads and all(netlist.is_clock_pin(load, pin) or (load in found and pin == "A") for load, pin in loads):
                added.add(instance)
        if not added:
            return found
        found |= added


def hold_muxes(netlist, flops, taken):
    """Combinational cells that drive a flop's D and take that flop's output back,
    directly or through one inverter, and what drives D of the other flops."""
    muxes = {}
    others = {}
    for flop in flops:
        net = netlist.net_of.get((flop, "D"))
        source = netlist.driver.get(net, ("PIN", None))[0] if net else "PIN"
        base = kit_base(netlist.cells.get(source, ""))
        if source == "PIN" or base is None or is_flop(base) or base.startswith("ICG"):
            others[flop] = "another flop, a port or a macro"
            continue
        outputs = {netlist.net_of.get((flop, pin)) for pin in ("QN", "Q")} - {None}
        feedback = set(outputs)
        for output in outputs:
            for load, pin in netlist.loads.get(output, []):
                if load != "PIN" and is_inverter(kit_base(netlist.cells[load])):
                    inverted = netlist.net_of.get((load, "Y"))
                    if inverted:
                        feedback.add(inverted)
        inputs = {net for pin, net in netlist.pins_of[source] if pin not in KIT_OUTPUTS}
        if inputs & feedback and source not in taken:
            muxes.setdefault(source, []).append(flop)
        elif is_inverter(base):
            others[flop] = "an inverter"
        elif is_buffer(base):
            others[flop] = "a buffer"
        else:
            others[flop] = "logic with no direct feedback"
    return muxes, others


def clock_roots(netlist, flops):
    """Flop counts by the net where the clock path stops going back through buffers."""
    memo = {}
    counts = collections.Counter()
    for flop in flops:
        net = netlist.net_of.get((flop, "CLK"))
        if net is None:
            counts["(clock pin not connected)"] += 1
            continue
        start = net
        seen = set()
        while net not in memo:
            seen.add(net)
            source = netlist.driver.get(net)
            if source is None:
                memo[net] = f"{net} (undriven)"
                break
            instance, pin = source
            if instance == "PIN":
                memo[net] = f"port {pin}"
                break
            base = kit_base(netlist.cells[instance])
            above = netlist.net_of.get((instance, "A"))
            if not is_buffer(base) or above is None or above in seen:
                memo[net] = f"{instance} ({base or netlist.cells[instance]})"
                break
            net = above
        root = memo[net]
        for visited in seen:
            memo[visited] = root
        counts[memo[start]] += 1
    return counts


def classify(rows, blocks, netlist):
    """Class of every instance, with the notes on the two rules that need the DEF."""
    classes = {}
    names = {}
    candidates = set()
    flops = []
    for name, cell, *_ in rows:
        base = kit_base(cell)
        leaf = leaf_name(name)
        if base is None:
            classes[name] = PARTITION if cell in blocks else SRAM
        elif base.startswith(("FILLER", "DECAP", "TAPCELL")):
            classes[name] = FILL
        elif leaf.startswith("spare_"):
            classes[name] = SPARE
        elif base.startswith("ICG"):
            classes[name] = CLOCK_GATE
        elif is_flop(base):
            classes[name] = FLOP
            flops.append(name)
        else:
            classes[name] = OTHER
            if is_buffer(base):
                candidates.add(name)
        if leaf.startswith(CLOCK_NAMES):
            names[name] = cell
    notes = {}

    # Clock tree buffers
    by_name = {name for name in names if classes[name] == OTHER}
    if netlist is None:
        chosen = by_name
        notes["clock"] = (f"Clock tree buffers are taken by name ({', '.join(name + '*' for name in CLOCK_NAMES)}), "
                          f"{len(chosen)} cells, because no DEF was given.")
    else:
        chosen = clock_tree_by_net(netlist, candidates)
        notes["clock"] = (f"Clock tree buffers are taken by their nets: a buffer or inverter whose output net has "
                          f"loads and drives only clock pins (CLK, or a macro pin that its Liberty marks as a clock) "
                          f"or inputs of other such buffers ({len(chosen)} cells). The name rule "
                          f"({', '.join(name + '*' for name in CLOCK_NAMES)}) gives {len(by_name)} cells, "
                          f"{len(by_name - chosen)} of them not by the nets, and the nets add "
                          f"{len(chosen - by_name)} that the names miss.")
        named_only = by_name - chosen
        if named_only:
            beyond = sorted({f"port {pin}" if load == "PIN" else f"{load} {pin}" for name in named_only
                             for load, pin in netlist.loads.get(netlist.net_of.get((name, "Y")), [])
                             if load not in chosen and load not in named_only
                             and not netlist.is_clock_pin(load, pin)})
            notes["clock"] += (f" The names without the nets are {', '.join(sorted(named_only))}, whose tree also "
                               f"drives {', '.join(beyond[:5])}{' and more' if len(beyond) > 5 else ''}.")
    for name in chosen:
        classes[name] = CLOCK_TREE

    # Hold muxes
    if netlist is None:
        notes["hold"] = "Hold muxes need the DEF's nets, which were not given, so they stay in other logic."
    else:
        taken = {name for name, kind in classes.items() if kind != OTHER}
        muxes, others = hold_muxes(netlist, flops, taken)
        for name in muxes:
            classes[name] = HOLD_MUX
        fed = sum(len(mux_flops) for mux_flops in muxes.values())
        enabled = [flop for flop in flops if ENABLE_FLOP.search(flop)]
        missed = collections.Counter(others[flop] for flop in enabled if flop in others)
        notes["hold"] = (f"A hold mux is a combinational cell whose output drives a flop's D pin and one of whose "
                         f"inputs is that flop's output, directly or through one inverter. There are {len(muxes)}, "
                         f"feeding {fed} flops. {len(enabled) - sum(missed.values())} of the {len(enabled)} flops "
                         f"whose names mark an enable have one.")
        if missed:
            kinds = [f"{kind} ({count})" for kind, count in missed.most_common()]
            listed = kinds[0] if len(kinds) == 1 else ", ".join(kinds[:-1]) + " or " + kinds[-1]
            notes["hold"] += (f" In the other {sum(missed.values())}, D is driven by {listed}. A mux behind "
                              f"these is not looked for and stays in other logic.")
    return classes, flops, notes


# Units

def first_level(name, is_block):
    head = name.split("/", 1)[0]
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", head)
    if "/" not in name and len(parts) < 2:
        return name if is_block else None
    return parts[0]


def unit_names(raw_units):
    """Folded name of every first-level name: [N] for an index, and N for the
    trailing number of a u_ instance that also appears with another number.
    Generate blocks keep theirs (g_stage2 and g_stage3 are different logic)."""
    folded = {raw: re.sub(r"\[\d+\]", "[N]", raw) for raw in raw_units}
    numbered = collections.defaultdict(set)
    for raw, name in folded.items():
        match = re.match(r"^(u_\w*?)(\d+)$", name)
        if match:
            numbered[match[1]].add(match[2])
    for raw, name in folded.items():
        match = re.match(r"^(u_\w*?)(\d+)$", name)
        if match and len(numbered[match[1]]) > 1:
            folded[raw] = match[1] + "N"
    return folded


# Output

def table(header, rows, right=()):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if index in right else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def mw(value):
    return f"{value:.3f}" if value == 0 or abs(value) >= 0.0005 else f"{value:.2g}"


def level_tables(signoff, def_path=None, partitions=(), macro_mw=None, liberty_paths=None,
                 instances_path=None, report_path=None, started=None):
    """Text of the three tables for one level, and the figures that the self-test compares."""
    signoff = Path(signoff)
    report_path = Path(report_path or signoff / "report.json")
    instances_path = Path(instances_path or signoff / "power/instances.tsv")
    macro_mw = dict(macro_mw or {})
    report = read_report(report_path)
    figures = report["figures"]
    level = report["top"]
    rows = read_instances(instances_path)
    cells = collections.Counter(row[1] for row in rows)

    # Blocks outside the instance table
    blocks = {}
    for path in partitions:
        block = read_report(Path(path))
        if cells[block["top"]] == 0:
            raise PowerError(f"{level} holds no instance of the partition {block['top']} ({path})")
        blocks[block["top"]] = block["figures"]["power_mw"]
    for cell in macro_mw:
        if cells[cell] == 0:
            raise PowerError(f"{level} holds no instance of {cell}, which has an assumed figure")
    extras = [(f"{cell} (own report)", cells[cell], power) for cell, power in blocks.items()]
    extras += [(f"{cell} (assumed)", cells[cell], power) for cell, power in macro_mw.items()]
    outside = sum(count * power for _, count, power in extras)

    # Totals against the report
    sums = [math.fsum(row[index] for row in rows) for index in range(2, 6)]
    for group, value in zip(["internal", "switching", "leakage"], sums):
        if not agree(figures[f"{group}_power_mw"], value):
            raise PowerError(f"{group} power {figures[group + '_power_mw']:.4f} mW of the report does not add up "
                             f"to the instances' {value:.4f} mW")
    group_sum = math.fsum(figures[f"{group}_power_mw"] for group in GROUPS[3:]) + figures.get("pad_power_mw", 0.0)
    if not agree(group_sum, figures["power_mw"]):
        raise PowerError(f"the report's clock, sequential, combinational, macro and pad groups ({group_sum:.4f} mW) "
                         f"do not add up to its total {figures['power_mw']:.4f} mW")
    if not agree(figures["power_mw"], sums[3] + outside):
        held = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()) if kit_base(cell) is None)
        raise PowerError(f"total {figures['power_mw']:.4f} mW of the report does not add up to the instances' "
                         f"{sums[3]:.4f} mW and {outside:.4f} mW given outside them "
                         f"({percent_apart(figures['power_mw'], sums[3] + outside):.2f}% apart). The level holds "
                         f"{held or 'no macro'}, and --partition and --macro-mw give what the table lacks.")

    # Layout
    netlist = None
    def_note = "No DEF was given."
    if def_path is not None:
        def_path = Path(def_path)
        components, ports, nets = read_def(def_path)
        listed = {row[0]: row[1] for row in rows}
        only_def = sorted(set(components) - set(listed))
        only_table = sorted(set(listed) - set(components))
        if only_def or only_table:
            first = (only_table + only_def)[0]
            raise PowerError(f"{def_path}: {len(only_table)} instances of the power table are not in the DEF, "
                             f"and {len(only_def)} of the DEF not in the table (first {first})")
        differ = [name for name, cell in listed.items() if components[name] != cell]
        if differ:
            raise PowerError(f"{def_path}: {len(differ)} instances have another cell than in the power table, "
                             f"first {differ[0]}")
        digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            raise PowerError(f"{def_path} is not the DEF that sign-off read (sha256 {digest[:12]} is not among "
                             f"the report's inputs)")
        if liberty_paths is None:
            liberty_paths = sorted((signoff / "power").glob("*.lib"))
        liberty = read_liberty_pins([Path(path) for path in liberty_paths])
        netlist = Netlist(components, ports, nets, liberty)
        def_note = (f"The DEF ({def_path.name}, sha256 {digest[:12]}) is the one sign-off read, with the same "
                    f"{len(components)} instances and cells as the power table.")
        if netlist.undriven:
            def_note += f" {netlist.undriven} nets with loads have no driver."

    classes, flops, notes = classify(rows, blocks, netlist)
    total = sums[3]
    text = [heading(f"{level} power", "="), "",
            f"Sign-off report {report_path} and power table {instances_path} ({len(rows)} instances). {def_note}", ""]

    # Report groups
    text += [heading("Report groups", "-"), ""]
    group_rows = [["total", mw(figures["power_mw"]), mw(total)]]
    for group, value in zip(["internal", "switching", "leakage"], sums):
        group_rows.append([group, mw(figures[f"{group}_power_mw"]), mw(value)])
    for group in GROUPS[3:] + (["pad"] if "pad_power_mw" in figures else []):
        group_rows.append([group, mw(figures[f"{group}_power_mw"]), ""])
    text += [table(["group", "report mW", "instances mW"], group_rows, right={1, 2}), ""]
    gap = percent_apart(figures["power_mw"], total + outside)
    if extras:
        outside_rows = [["instance table", str(len(rows)), "", mw(total)]]
        outside_rows += [[name, str(count), mw(power), mw(count * power)] for name, count, power in extras]
        outside_rows.append(["sum", "", "", mw(total + outside)])
        text += [table(["part", "count", "mW each", "mW"], outside_rows, right={1, 2, 3}), ""]
        terms = " + ".join(f"{count} x {power:.4g}" for _, count, power in extras)
        sram = math.fsum(row[5] for row in rows if classes[row[0]] == SRAM)
        text += [f"The report's total of {mw(figures['power_mw'])} mW is {mw(total)} mW from the instance table "
                 f"and {mw(outside)} mW outside it ({terms}), {gap:.3f}% from their sum. The instance table's "
                 f"internal, switching and leakage sums are the report's figures, so the partitions' and the "
                 f"assumed SRAM power are in the total and the macro group only.", ""]
        macro_expected = sram + outside
        text += [f"The macro group ({mw(figures['macro_power_mw'])} mW) "
                 + (f"is the SRAMs' Liberty figure of {mw(sram)} mW plus the {mw(outside)} mW outside the table."
                    if agree(figures["macro_power_mw"], macro_expected) else
                    f"differs by {percent_apart(figures['macro_power_mw'], macro_expected):.2f}% from the SRAMs' "
                    f"Liberty figure of {mw(sram)} mW plus the {mw(outside)} mW outside the table."), ""]
    else:
        text += [f"The report's total of {mw(figures['power_mw'])} mW is the instance table's sum, "
                 f"{gap:.3f}% apart.", ""]

    # Units
    raw = {}
    for name, cell, *_ in rows:
        raw[name] = first_level(name, kit_base(cell) is None)
    folded = unit_names({unit for unit in raw.values() if unit})
    units = collections.defaultdict(lambda: [set(), 0, 0, 0.0])
    for name, cell, *_, power in rows:
        unit = folded[raw[name]] if raw[name] else "(no unit in the name)"
        entry = units[unit]
        if raw[name]:
            entry[0].add(raw[name])
        entry[1] += 1
        entry[2] += classes[name] == FLOP
        entry[3] += power
    text += [heading("Units", "-"), ""]
    unit_rows = [[unit, str(len(entry[0])) if entry[0] else "", str(entry[1]), str(entry[2]), mw(entry[3]),
                  f"{100 * entry[3] / total:.1f}"]
                 for unit, entry in sorted(units.items(), key=lambda item: -item[1][3])]
    unit_rows.append(["total", "", str(len(rows)), str(len(flops)), mw(total), "100.0"])
    text += [table(["unit", "copies", "cells", "flops", "mW", "share %"], unit_rows, right={1, 2, 3, 4, 5}), ""]
    text += ["A unit is the first level of an instance's name, with indices folded to N. Cells whose name carries "
             "no hierarchy (the level's own glue, its clock tree, fill and tap cells, and logic that synthesis "
             "flattened and renamed) are in the row without a unit."
             + (" The partitions count 0 mW here, their own figure is in the report groups above." if blocks
                else ""), ""]

    # Cell classes
    counts = collections.Counter()
    power = collections.Counter()
    for name, cell, *_, value in rows:
        counts[classes[name]] += 1
        power[classes[name]] += value
    text += [heading("Cell classes", "-"), ""]
    class_rows = [[kind, str(counts[kind]), mw(power[kind]), f"{100 * power[kind] / total:.1f}"]
                  for kind in CLASSES if counts[kind] or kind not in (PARTITION, SRAM)]
    class_rows.append(["total", str(len(rows)), mw(total), "100.0"])
    text += [table(["class", "cells", "mW", "share %"], class_rows, right={1, 2, 3}), ""]
    text += [notes["clock"], "", notes["hold"], ""]
    text += [f"Against the report's groups, clock tree buffers and clock gates here hold "
             f"{mw(power[CLOCK_TREE] + power[CLOCK_GATE])} mW (clock group {mw(figures['clock_power_mw'])} mW), "
             f"and flip-flops {mw(power[FLOP])} mW (sequential group {mw(figures['sequential_power_mw'])} mW).", ""]
    roots = {}
    if netlist is not None:
        roots = clock_roots(netlist, flops)
        text += ["Flops by clock root: " + ", ".join(f"{root} {count}" for root, count in roots.most_common()) + ".",
                 ""]
    if started is not None:
        text += [f"Read and tabulated in {time.monotonic() - started:.1f} s.", ""]
    results = {"classes": {kind: (counts[kind], round(power[kind], 6)) for kind in CLASSES if counts[kind]},
               "units": {unit: (entry[1], entry[2], round(entry[3], 6)) for unit, entry in units.items()},
               "outside": round(outside, 6), "roots": dict(roots)}
    return "\n".join(text), results


def read_limits(path):
    try:
        import tomllib
    except ImportError:
        raise PowerError("reading a limits file needs Python 3.11 or later") from None
    if not Path(path).is_file():
        raise PowerError(f"{path}: missing")
    limits = tomllib.loads(Path(path).read_text())
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise PowerError(f"{path}: no power.macro_mw")
    return {cell: float(value) for cell, value in figures.items()}


# Self-test

def self_test():
    block = dict(signoff=CASES, report_path=CASES / "power_case.report.json",
                 instances_path=CASES / "power_case.instances.tsv", def_path=CASES / "power_case.def",
                 liberty_paths=[CASES / "power_case_ram.lib"])
    top = dict(signoff=CASES, report_path=CASES / "power_top.report.json",
               instances_path=CASES / "power_top.instances.tsv", partitions=[CASES / "power_case.report.json"],
               macro_mw={"power_case_ram": 0.5})
    expected = {"classes": {SRAM: (1, 0.3), CLOCK_TREE: (2, 0.09), CLOCK_GATE: (1, 0.02), FLOP: (4, 0.4),
                            HOLD_MUX: (2, 0.02), SPARE: (1, 0.0), FILL: (3, 0.0), OTHER: (8, 0.07)},
                "units": {"u_core": (5, 2, 0.225), "u_gate": (1, 0, 0.02), "u_mem": (1, 0, 0.3),
                          "(no unit in the name)": (15, 2, 0.355)},
                "outside": 0.0,
                "roots": {"port clk": 2, "u_gate.u_icg (ICGx1)": 2}}
    cases = [
        ("block", block, None),
        ("block without its DEF", dict(block, def_path=None), None),
        ("top with partitions and assumed SRAM power", top, None),
        ("top without the assumed SRAM power", dict(top, macro_mw={}), "does not add up"),
        ("column missing", dict(block, instances_path=CASES / "power_case.no_leakage.tsv"), "no column leakage_w"),
        ("unparsed line", dict(block, instances_path=CASES / "power_case.unparsed.tsv"), "line 6"),
        ("total off by 0.5%", dict(block, report_path=CASES / "power_case.off_total.report.json"),
         "does not add up"),
        ("table never written", dict(block, instances_path=CASES / "power_case.never_written.tsv"), "missing"),
        ("DEF with a wildcard connection", dict(block, def_path=CASES / "power_case.unparsed.def"),
         "unparsed connections"),
        ("DEF without one instance", dict(block, def_path=CASES / "power_case.missing_cell.def"),
         "not in the DEF"),
        ("DEF of another layout", dict(block, def_path=CASES / "power_case.moved.def"),
         "not the DEF that sign-off read"),
    ]
    passed = True
    for title, options, failure in cases:
        try:
            _, results = level_tables(**options)
            error = None
        except PowerError as caught:
            error = str(caught)
        if failure is None and error is not None:
            print(f"self-test: {title} failed: {error}")
            passed = False
        elif failure is not None and (error is None or failure not in error):
            print(f"self-test: {title} gave {error!r}, expected a failure with {failure!r}")
            passed = False
        elif failure is not None:
            print(f"self-test: {title} fails as it must: {error}")
        elif title == "block":
            if results != expected:
                print(f"self-test: block gave {results}")
                passed = False
            else:
                print("self-test: block gives the expected classes, units and clock roots")
        elif title == "block without its DEF":
            by_name = (results["classes"].get(CLOCK_TREE), results["classes"].get(HOLD_MUX))
            if by_name != ((2, 0.08), None):
                print(f"self-test: block by names gave clock tree and hold muxes {by_name}")
                passed = False
            else:
                print("self-test: block without its DEF takes the clock tree by name and no hold muxes")
        elif title.startswith("top"):
            if results["outside"] != 2.3 or results["units"].get("u_blockN") != (2, 0, 0.0):
                print(f"self-test: top gave {results['outside']} mW outside and units {results['units']}")
                passed = False
            else:
                print("self-test: top adds 2 partitions and one assumed SRAM figure")
    print("self-test " + ("passed" if passed else "FAILED"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", help="a level's sign-off folder (report.json, power/instances.tsv)")
    parser.add_argument("--def", dest="def_path", help="the level's routed DEF, for the rules that need nets")
    parser.add_argument("--partition", action="append", default=[],
                        help="report.json of a partition whose instances the level holds")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="assumed power of one macro, added to its Liberty figure")
    parser.add_argument("--limits", help="limits file whose power.macro_mw gives the assumed macro power")
    parser.add_argument("--liberty", action="append", help="macro Liberty (default: the power folder's *.lib)")
    parser.add_argument("--report", help="report.json other than the folder's")
    parser.add_argument("--instances", help="instances.tsv other than the folder's power/instances.tsv")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/power")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.signoff:
        parser.error("a sign-off folder is needed")
    started = time.monotonic()
    try:
        macro_mw = read_limits(arguments.limits) if arguments.limits else {}
        for item in arguments.macro_mw:
            cell, _, value = item.partition("=")
            try:
                macro_mw[cell] = float(value)
            except ValueError:
                raise PowerError(f"--macro-mw {item}: not CELL=MW") from None
        text, _ = level_tables(arguments.signoff, arguments.def_path, arguments.partition, macro_mw,
                               arguments.liberty, arguments.instances, arguments.report, started=started)
    except PowerError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
