#!/usr/bin/env python3
"""Hand-off views of both levels, copied from a signed-off build folder."""

import argparse
import csv
import datetime
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
import time
import typing
from pathlib import Path

import scan_shift

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "sfh_ingress"
TOP = "sainfoin_hd"
ROLES = {PARTITION: "partition", TOP: "top"}
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ["func", "shift"]
HELPERS = "sdc_helpers"
CONDITIONS = "scan_conditions.txt"
MANIFEST = "manifest.json"
MARKER = ".handoff"
CHUNK = 1 << 22


class HandoffError(Exception):
    pass


# File list

def expected_files(level, role):
    """(path, kind, attributes) of every file that a level hands off."""
    files = [(f"{level}/{level}.gds", "gds", {}),
             (f"{level}/{level}.synth.v", "netlist", {"stage": "synth"}),
             (f"{level}/{level}.final.v", "netlist", {"stage": "final"}),
             (f"{level}/{level}.scan.csv", "scan", {}),
             (f"{level}/{level}.spares.csv", "spares", {})]
    if role == "top":
        files.append((f"{level}/{level}.flat.v", "netlist", {"stage": "flat"}))
    else:
        files.append((f"{level}/{level}.lef", "lef", {}))
        files += [(f"{level}/{level}.{corner}.lib", "liberty", {"corner": corner}) for corner in CORNERS]
    files += [(f"{level}/{level}.{corner}.spef", "spef", {"corner": corner}) for corner in CORNERS]
    files += [(f"{level}/{level}.{mode}.sdc", "sdc", {"mode": mode}) for mode in MODES]
    return files


def common_files():
    return [(CONDITIONS, "text", {})]


# Checksums

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_with_checksum(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reading, open(target, "wb") as writing:
        for block in iter(lambda: reading.read(CHUNK), b""):
            digest.update(block)
            writing.write(block)
    return digest.hexdigest()


def file_entry(folder, path, kind, attributes):
    full = folder / path
    entry = {"path": path, "kind": kind, **attributes}
    entry["size"] = full.stat().st_size
    entry["sha256"] = sha256(full)
    return entry


# Sign-off runs

class Signoff:
    """The sign-off reports of both levels, and the inputs each one read."""

    def __init__(self, source):
        self.source = source
        self.runs = {}
        self.inputs = {}
        self.conflicts = []
        for level in ROLES:
            path = source / "signoff" / level / "report.json"
            if not path.is_file():
                raise HandoffError(f"missing sign-off report {path}")
            try:
                report = json.loads(path.read_text())
            except json.JSONDecodeError as error:
                raise HandoffError(f"{path} is not JSON: {error}")
            if "verdict" not in report or "inputs" not in report:
                raise HandoffError(f"{path} has no verdict or no input list")
            written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
            self.runs[level] = {
                "report": str(path),
                "report_sha256": sha256(path),
                "report_modified": written.isoformat(timespec="seconds"),
                **{key: report.get(key) for key in ("name", "top", "version", "verdict", "release", "not_run")},
            }
            self.inputs[level] = report["inputs"]

    def key(self, path):
        """A file's name as the sign-off lists its inputs: from the project's root, build/ for the build."""
        path = Path(path).resolve()
        for base, prefix in ((self.source.resolve(), "build/"), (ROOT, "")):
            if path.is_relative_to(base):
                return prefix + str(path.relative_to(base))
        return None

    def entry(self, path, checksum=None):
        """A source file's checksum, the sign-off inputs of the same content, and its name among them."""
        checksum = checksum or sha256(path)
        entry = {"path": str(path), "sha256": checksum,
                 "signed_off_as": [f"{level}: {name}" for level, inputs in self.inputs.items()
                                   for name, value in inputs.items() if value == checksum]}
        key = self.key(path)
        if any(key in inputs for inputs in self.inputs.values()):
            entry["signoff_key"] = key
        self.conflicts += [f"{path} is not the file that the sign-off of {level} read as {key}"
                           for level, inputs in self.inputs.items() if inputs.get(key, checksum) != checksum]
        return entry


# Constraints

SOURCE_LINE = re.compile(r"^(\s*)source\s+(\S+)\s*$")


def fold_sdc(path, helpers, depth=0):
    """SDC lines with every project file it sources folded in, and other sourced files shipped beside it."""
    if depth > 8:
        raise HandoffError(f"{path}: sources nest too deep")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE_LINE.match(line)
        if not match:
            lines.append(line)
            continue
        indent, target = match.groups()
        sourced = Path(target)
        if sourced.is_absolute():
            if not sourced.is_file():
                raise HandoffError(f"{path} sources {sourced}, which does not exist")
            helpers[sourced] = f"{HELPERS}/{sourced.name}"
            lines.append(f"{indent}source [file join [file dirname [info script]] .. {HELPERS} {sourced.name}]")
            continue
        if not (ROOT / sourced).is_file():
            raise HandoffError(f"{path} sources {target}, which does not exist")
        lines.append(f"{indent}# {target}, folded in")
        lines += fold_sdc(ROOT / sourced, helpers, depth + 1)
        lines.append(f"{indent}# end of {target}")
    return lines


def sdc_sources(path):
    found = [path]
    for line in path.read_text().splitlines():
        match = SOURCE_LINE.match(line)
        if match and not Path(match[2]).is_absolute():
            found += sdc_sources(ROOT / match[2])
    return found


# Scan chains

def split_name(chain, name, part_index):
    """(partition instance, register) of a traced register name; the instance is empty at the level itself."""
    if chain.partition:
        instance = chain.partition[0]
        inner = name[len(instance) + 1:]
        if name.startswith(instance + "/") and inner in part_index:
            return instance, inner
    return "", name


def register_clocks(level, chain, top_index, part_index):
    """The clock port behind each register of a chain, at the level's own ports."""
    clocks = []
    for flop in chain.flops:
        instance, register = split_name(chain, flop.name, part_index)
        if instance:
            context = ((level, top_index[instance]),)
            clocks.append(level.partition.pin_root(part_index[register], "CLK", True, context))
        elif register in top_index:
            clocks.append(level.pin_root(top_index[register], "CLK", True, ()))
        else:
            raise HandoffError(f"chain {chain.number}: register {flop.name} not found in the netlist")
    bad = sorted({clock for clock in clocks if ":" in clock})
    if bad:
        raise HandoffError(f"chain {chain.number}: a register clock is not traced to a port ({bad[0]})")
    return clocks


def write_scan_table(path, level_name, netlist, partition_netlist, report, partition_report):
    """Trace every chain and write one row per register, from scan_in to scan_out."""
    level, _ = scan_shift.load_level(level_name, netlist, partition_netlist)
    try:
        chains, failures = scan_shift.trace_level(level_name, level, report, partition_report)
    except scan_shift.TraceError as error:
        raise HandoffError(f"scan trace of {level_name}: {error}")
    if failures:
        raise HandoffError(f"scan trace of {level_name}: " + "; ".join(failures[:5]))
    top_index = {name: index for index, name in enumerate(level.netlist.names)}
    part_index = ({name: index for index, name in enumerate(level.partition.netlist.names)}
                  if level.partition else {})

    rows = []
    summary = []
    for chain in chains:
        clocks = register_clocks(level, chain, top_index, part_index)
        chain_clock = " ".join(sorted(set(clocks)))
        inverting = "yes" if chain.inversions % 2 else "no"
        for position, (flop, clock) in enumerate(zip(chain.flops, clocks), start=1):
            partition, register = split_name(chain, flop.name, part_index)
            rows.append([chain.number, f"scan_in[{chain.number}]", f"scan_out[{chain.number}]", len(chain.flops),
                         chain_clock, inverting, position, partition, register, clock])
        summary.append((chain.number, len(chain.flops), chain_clock))
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["chain", "scan_in", "scan_out", "length", "clock", "inverting", "position", "partition",
                         "register", "register_clock"])
        writer.writerows(rows)
    return summary


# Spare cells

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
SPARES_HEADER = ["group", "cell", "instance", "master", "x", "y", "used_by"]
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
# Output pins of the kit's cells that can be spares: Y of the gates, H and L
# of the ties, Q and QN of the flops. A spare with any other pin connected and
# no output among these fails below rather than being listed as free.
OUTPUT_PINS = {"Y", "H", "L", "Q", "QN"}


class Spare(typing.NamedTuple):
    group: int
    cell: str
    master: str
    x: float
    y: float
    used_by: str
    constant: bool


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_connections(line, state):
    """Add the ( component pin ) pairs of one NETS line to the open statement.
    Returns False once the statement has reached its first + or its ;."""
    for token in line.split():
        if state["inside"] is not None:
            if token == ")":
                if len(state["inside"]) >= 2 and state["inside"][0] != "PIN":
                    state["pairs"].append(tuple(state["inside"][:2]))
                state["inside"] = None
            else:
                state["inside"].append(token)
        elif token == "(":
            state["inside"] = []
        elif token in ("+", ";"):
            return False
    return True


def read_spares(def_path):
    """Place and pin nets of every spare cell in a DEF, read in one pass over
    COMPONENTS and NETS: ({instance: (group, cell, master, x, y)}, {instance: {pin: net}})."""
    units = None
    cells = {}
    pins = {}
    section = None
    seen = set()
    statement = ""
    net = None
    state = None
    with open(def_path, errors="replace") as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                fields = text.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3].rstrip(";"))
                elif fields[:1] in (["COMPONENTS"], ["NETS"]):
                    section = fields[0]
                    seen.add(section)
                elif fields[:1] == ["SPECIALNETS"]:
                    section = "SPECIALNETS"
                continue
            if text == f"END {section}":
                if net is not None:
                    raise HandoffError(f"{def_path}: net {net} is not closed by END NETS")
                section = None
                if seen == {"COMPONENTS", "NETS"}:
                    break
                continue

            if section == "COMPONENTS":
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                component = COMPONENT.match(statement.strip())
                name = SPARE_NAME.match(component[1]) if component else None
                if name:
                    place = PLACEMENT.search(statement)
                    if units is None or place is None:
                        raise HandoffError(f"{def_path}: spare cell {component[1]} without units or placement")
                    cells[component[1]] = (int(name[1]), name[2], component[2],
                                           int(place[1]) / units, int(place[2]) / units)
                statement = ""

            # Nets: only the connections before the first + are read, and the
            # routing after it is skipped line by line.
            elif section == "NETS":
                if net is None:
                    if not text.startswith("-"):
                        continue
                    fields = text.split(None, 2)
                    if len(fields) < 2:
                        raise HandoffError(f"{def_path}: net statement not understood: {text}")
                    net = fields[1]
                    state = {"inside": None, "pairs": [], "open": True}
                    text = fields[2] if len(fields) > 2 else ""
                if state["open"]:
                    state["open"] = net_connections(text, state)
                if text.endswith(";") and not state["open"]:
                    if net != "MUSTJOIN":
                        for instance, pin in state["pairs"]:
                            if instance.startswith("spare_"):
                                pins.setdefault(instance, {})[pin] = net
                    net = None
    if "COMPONENTS" not in seen:
        raise HandoffError(f"{def_path}: no COMPONENTS section")
    if "NETS" not in seen:
        raise HandoffError(f"{def_path}: no NETS section, so the spares' connections are unknown")
    if section is not None:
        raise HandoffError(f"{def_path}: ends inside its {section} section")
    return cells, pins


def spare_cells(def_path):
    """{instance: Spare} of the spare cells in a DEF, x and y in um.

    used_by is the net that the spare's output drives, empty while it is free.
    A tie cell is free while it drives its group's tie net. A spare that drives
    a net with every input still on the tie net holds a constant (a NAND2 gives
    1). That is a legal way to get a constant in metal alone, so the spare is
    listed as used. constant is set for it, and the hand-off and its check
    print it, because it can also be a change that forgot to move an input."""
    cells, pins = read_spares(def_path)
    spares = {}
    for instance, (group, cell, master, x, y) in cells.items():
        tie = f"spare_{group}_low"
        connected = pins.get(instance, {})
        driven = sorted({net for pin, net in connected.items() if pin in OUTPUT_PINS})
        inputs = {pin: net for pin, net in connected.items() if pin not in OUTPUT_PINS}
        if cell == "tie" and driven in ([], [tie]):
            driven = []
        moved = sorted(pin for pin, net in inputs.items() if net != tie)
        if not driven and moved:
            raise HandoffError(f"{def_path}: {instance} drives no net but has {moved[0]} on "
                               f"{unescape(inputs[moved[0]])}, not on {tie}")
        used_by = " ".join(unescape(net) for net in driven)
        spares[instance] = Spare(group, cell, master, x, y, used_by, bool(driven) and cell != "tie" and not moved)
    return spares


def write_spares_table(path, def_path):
    """One row per spare cell of the layout, by group. Returns the spares."""
    spares = spare_cells(def_path)
    if not spares:
        raise HandoffError(f"{def_path} holds no spare cells")
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(SPARES_HEADER)
        for instance, spare in sorted(spares.items(), key=lambda item: (item[1].group, item[0])):
            writer.writerow([spare.group, spare.cell, instance, spare.master, f"{spare.x:.3f}", f"{spare.y:.3f}",
                             spare.used_by])
    return spares


def spares_summary(spares):
    """Printed lines on the spares of one layout: counts, then any spare that holds a constant."""
    used = [instance for instance, spare in spares.items() if spare.used_by]
    lines = [f"{len({spare.group for spare in spares.values()})} spare groups, {len(spares)} cells, "
             f"{len(used)} used, {len(spares) - len(used)} free"]
    lines += [f"{instance} drives {spare.used_by} with every input on spare_{spare.group}_low, so it holds a constant"
              for instance, spare in sorted(spares.items()) if spare.constant]
    return lines


# Scan conditions

CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", re.M)
CLOCK_PERIOD = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", re.M)
TESTER_DELAY = re.compile(r"^\s*set_(input|output)_delay\s.*\]\s+([\d.]+)\s+\[get_ports\s+[\"{]?scan_(?:in|out)",
                          re.M)


def mode_facts(path):
    text = path.read_text()
    facts = {"case": dict((port, value) for value, port in CASE_ANALYSIS.findall(text)),
             "periods": {float(period) for _, period in CLOCK_PERIOD.findall(text)},
             "delays": {(side, float(delay)) for side, delay in TESTER_DELAY.findall(text)}}
    return facts


def one(values, what):
    if len(values) != 1:
        raise HandoffError(f"{what}: expected one value, found {sorted(values) or 'none'}")
    return next(iter(values))


def scan_conditions(chains_by_level):
    shift = [mode_facts(ROOT / f"constraints/{level}.shift.sdc") for level in ROLES]
    func = [mode_facts(ROOT / f"constraints/{level}.func.sdc") for level in ROLES]
    value = {}
    for mode, facts in (("shift", shift), ("func", func)):
        for port in ("test_mode", "scan_en"):
            value[mode, port] = one({fact["case"].get(port) for fact in facts}, f"{port} in {mode}")
    period = one(set().union(*(fact["periods"] for fact in shift)), "clock period in shift")
    input_delay = one({delay for fact in shift for side, delay in fact["delays"] if side == "input"},
                      "scan_in delay in shift")
    output_delay = one({delay for fact in shift for side, delay in fact["delays"] if side == "output"},
                       "scan_out delay in shift")

    paragraphs = [
        ("Both levels shift under the same conditions. A partition takes test_mode, scan_en and its scan ports "
         "straight from the top, whose scan_in[10p +: 10] and scan_out[10p +: 10] reach partition p."),
        "Shift",
        (f"Every clock port runs at {1e6 / period:g} MHz (period {period:g} ps). The test enable of the three clock "
         "gates is test_mode and scan_en, so the gates are open and clk_fast_gated, clk_div2 and clk_div4 follow "
         "clk_fast. The phase counter of the clock generator is held at 0 while scan_en is 1. scan_in is timed as "
         f"arriving {input_delay:g} ps after the chain clock's mean arrival at its registers, and scan_out as "
         f"needed {output_delay:g} ps before the next one."),
        "Capture",
        ("scan_en falls and test_mode stays 1. With scan_en at 0 the gates follow the phase counter as in "
         "functional operation. The counter starts from 0, so clk_div2 and clk_div4 rise with the first clk_fast "
         "edge after scan_en falls and with every fourth edge after it. test_mode reaches the logic only through "
         "the gates' test enable, so capture is timed by the func constraints. scan_en is held by case analysis "
         "in both modes, and its path to the scan enable pins is timed in neither."),
        "Resets",
        ("The clock generator's phase counter, its fast_enable register, the core reset register and the reset "
         "synchronisers' asynchronous flops stay off the chains. The resets are held released through shift and "
         "capture so that these keep their state. A shift leaves every other register undefined, so functional "
         "operation after a shift starts with every reset."),
    ]
    lines = ["Sainfoin-HD scan conditions", "", textwrap.fill(paragraphs[0], 76), "",
             "port          shift   capture   functional",
             f"test_mode     {value['shift', 'test_mode']}       1         {value['func', 'test_mode']}",
             f"scan_en       {value['shift', 'scan_en']}       0         {value['func', 'scan_en']}",
             "rst_n         1       1         asserted, then released",
             "presetn       1       1         asserted, then released",
             "lnk_rst_n*    1       1         asserted, then released"]
    for heading, text in zip(paragraphs[1::2], paragraphs[2::2]):
        lines += ["", heading, textwrap.fill(text, 76)]
    lines += ["", "Chains (order in LEVEL.scan.csv)", "level         chains  flops    longest  clocks"]
    for level, chains in chains_by_level.items():
        clocks = sorted({clock for _, _, chain_clock in chains for clock in chain_clock.split()})
        lines.append(f"{level:13} {len(chains):<7} {sum(length for _, length, _ in chains):<8} "
                     f"{max(length for _, length, _ in chains):<8} {' '.join(clocks)}")
    return "\n".join(lines) + "\n"


# Build facts

def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        raise HandoffError(f"git rev-parse HEAD failed: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if status.returncode != 0:
        raise HandoffError(f"git status failed: {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def tool_versions(command):
    result = subprocess.run(shlex.split(command), cwd=ROOT, capture_output=True, text=True, timeout=900)
    versions = {}
    for line in result.stdout.splitlines():
        name, _, version = line.strip().partition(" ")
        if name:
            versions[name] = version
    if result.returncode != 0 or not versions:
        unknown = [name for name, version in versions.items() if version == "unknown"]
        raise HandoffError(f"{command} failed (exit {result.returncode})"
                           + (f", no version of {', '.join(unknown)}" if unknown else ""))
    return versions


# Build

def sources_of(source):
    """Every build file that the hand-off copies, by hand-off path."""
    views = source / PARTITION / "layout/views_final"
    copies = {}
    for level in ROLES:
        copies[f"{level}/{level}.gds"] = source / level / "layout/final.gds"
        copies[f"{level}/{level}.synth.v"] = source / level / f"synth/{level}.v"
        copies[f"{level}/{level}.final.v"] = source / "signoff" / level / "layout/final.v"
        for corner in CORNERS:
            copies[f"{level}/{level}.{corner}.spef"] = source / "signoff" / level / f"parasitics/{corner}.spef"
    copies[f"{PARTITION}/{PARTITION}.lef"] = views / f"{PARTITION}.lef"
    for corner, name in CORNERS.items():
        copies[f"{PARTITION}/{PARTITION}.{corner}.lib"] = views / f"{PARTITION}_{name}.lib"
    return copies


def build(source, out, versions_command):
    started = time.monotonic()
    source = source.resolve()
    signoff = Signoff(source)
    copies = sources_of(source)
    layouts = {level: source / level / "layout/final.def" for level in ROLES}
    chain_reports = {level: source / level / "layout/reports/scan_chains.txt" for level in ROLES}
    needed = list(copies.values()) + list(layouts.values()) + list(chain_reports.values())
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise HandoffError("missing in the build: " + ", ".join(missing))

    # The folder is emptied only when an earlier hand-off marked it, so that a
    # mistyped --out cannot take a build folder with it.
    if out.exists() and any(out.iterdir()):
        if not (out / MARKER).is_file():
            raise HandoffError(f"{out} is not empty and holds no {MARKER}, so it is not emptied")
        shutil.rmtree(out)
    for level in ROLES:
        (out / level).mkdir(parents=True)
    (out / MARKER).write_text("hand-off folder, emptied by each hand-off build\n")
    sources = {}

    print(f"== copying from {source}")
    for path, origin in copies.items():
        checksum = copy_with_checksum(origin, out / path)
        sources[path] = [signoff.entry(origin, checksum)]

    print("== constraints")
    helpers = {}
    for level in ROLES:
        for mode in MODES:
            path = f"{level}/{level}.{mode}.sdc"
            origin = ROOT / f"constraints/{level}.{mode}.sdc"
            text = "\n".join(fold_sdc(origin, helpers)) + "\n"
            leftover = [line for line in text.splitlines()
                        if re.search(r"\bconstraints/|^\s*source\s+/", line) and not line.lstrip().startswith("#")]
            if leftover:
                raise HandoffError(f"{path} still reads outside the hand-off: {leftover[0].strip()}")
            (out / path).write_text(text)
            sources[path] = [signoff.entry(file) for file in sdc_sources(origin)]
    for origin, path in helpers.items():
        (out / path).parent.mkdir(exist_ok=True)
        sources[path] = [signoff.entry(origin, copy_with_checksum(origin, out / path))]

    print("== flat netlist")
    flat = f"{TOP}/{TOP}.flat.v"
    texts = [(out / f"{PARTITION}/{PARTITION}.final.v").read_text(), (out / f"{TOP}/{TOP}.final.v").read_text()]
    modules = [name for text in texts for name in re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)]
    if sorted(set(modules)) != sorted(modules) or PARTITION not in modules or TOP not in modules:
        raise HandoffError(f"final netlists define modules {modules}, not {PARTITION} and {TOP} once each")
    (out / flat).write_text(f"// {TOP} final netlist with the {PARTITION} final netlist, for gate-level simulation\n"
                            + texts[0].rstrip("\n") + "\n\n" + texts[1])
    sources[flat] = [sources[f"{PARTITION}/{PARTITION}.final.v"][0], sources[f"{TOP}/{TOP}.final.v"][0]]

    print("== scan chains")
    partition_report = scan_shift.read_report(chain_reports[PARTITION])
    chains = {}
    traced = time.monotonic()
    chains[PARTITION] = write_scan_table(out / f"{PARTITION}/{PARTITION}.scan.csv", PARTITION,
                                         out / f"{PARTITION}/{PARTITION}.final.v", None, partition_report, {})
    # The top is traced through the flat netlist, which must then hold every partition module.
    chains[TOP] = write_scan_table(out / f"{TOP}/{TOP}.scan.csv", TOP, out / flat, out / flat,
                                   scan_shift.read_report(chain_reports[TOP]), partition_report)
    sources[f"{PARTITION}/{PARTITION}.scan.csv"] = [sources[f"{PARTITION}/{PARTITION}.final.v"][0],
                                                   signoff.entry(chain_reports[PARTITION])]
    sources[f"{TOP}/{TOP}.scan.csv"] = sources[flat] + [signoff.entry(chain_reports[level]) for level in ROLES]
    for level in ROLES:
        print(f"{level}: {len(chains[level])} chains, {sum(length for _, length, _ in chains[level])} registers")
    print(f"traced in {time.monotonic() - traced:.0f} s")
    (out / CONDITIONS).write_text(scan_conditions(chains))

    print("== spare cells")
    for level in ROLES:
        path = f"{level}/{level}.spares.csv"
        spares = write_spares_table(out / path, layouts[level])
        sources[path] = [signoff.entry(layouts[level])]
        for line in spares_summary(spares):
            print(f"{level}: {line}")
    sources[CONDITIONS] = [signoff.entry(ROOT / f"constraints/{level}.{mode}.sdc")
                           for level in ROLES for mode in MODES]

    print("== manifest")
    files = []
    for level, role in ROLES.items():
        for path, kind, attributes in expected_files(level, role):
            files.append({**file_entry(out, path, kind, attributes), "level": level, "run": level,
                          "sources": sources[path]})
    for path, kind, attributes in common_files() + [(path, "sdc_helper", {}) for path in helpers.values()]:
        files.append({**file_entry(out, path, kind, attributes), "level": None, "run": list(ROLES),
                      "sources": sources[path]})
    manifest = {
        "design": TOP,
        "commit": commit(),
        "source": str(source),
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "tools": tool_versions(versions_command),
        "signoff": signoff.runs,
        "levels": {},
        "files": files,
        "signoff_conflicts": signoff.conflicts,
    }
    for level, role in ROLES.items():
        layout = signoff.entry(layouts[level])
        manifest["levels"][level] = {"role": role, "layout": str(layouts[level]), "layout_sha256": layout["sha256"],
                                     "layout_source": layout, "partitions": [PARTITION] if role == "top" else []}
    (out / MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")

    print(f"{'size':>14}  file")
    for entry in files:
        print(f"{entry['size']:>14,}  {entry['path']}")
    print(f"{sum(entry['size'] for entry in files):>14,}  in {len(files)} files")
    for level, run in signoff.runs.items():
        print(f"sign-off of {level}: {run['verdict']}, report of {run['report_modified']}")
    for conflict in signoff.conflicts:
        print(f"not as signed off: {conflict}")
    print(f"commit {manifest['commit']}")
    print(f"hand-off written to {out} in {time.monotonic() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, required=True, help="build folder of a signed-off run")
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder, emptied first")
    parser.add_argument("--versions", required=True, help="command that prints 'name version' lines")
    arguments = parser.parse_args()
    try:
        build(arguments.source, arguments.out.absolute(), arguments.versions)
    except (HandoffError, scan_shift.TraceError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        print("hand-off FAILED")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
