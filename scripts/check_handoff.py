#!/usr/bin/env python3
"""Check of a hand-off folder against its manifest and its layout, with every netlist read back in sta."""

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat_session
import handoff

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/handoff"
SESSION_TCL = ROOT / "scripts/check_handoff.tcl"
READBACK_CORNER = "SS"
TOLERANCE_UM = 0.0005


class CheckError(Exception):
    pass


# Manifest and files

def read_manifest(folder):
    path = folder / handoff.MANIFEST
    if not path.is_file():
        raise CheckError(f"missing {path}")
    try:
        manifest = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    for key in ("levels", "files", "commit", "tools", "signoff"):
        if key not in manifest:
            raise CheckError(f"{path} has no '{key}'")
    return manifest


def check_files(folder, manifest):
    failures = []
    listed = {entry["path"]: entry for entry in manifest["files"]}
    expected = list(handoff.common_files())
    for level, facts in manifest["levels"].items():
        expected += handoff.expected_files(level, facts["role"])
    failures += [f"{path}: not in the manifest" for path, _, _ in expected if path not in listed]
    for path, entry in listed.items():
        full = folder / path
        if not full.is_file():
            failures.append(f"{path}: missing")
            continue
        size = full.stat().st_size
        if size == 0:
            failures.append(f"{path}: empty")
        elif size != entry.get("size"):
            failures.append(f"{path}: {size} bytes, the manifest has {entry.get('size')}")
        elif handoff.sha256(full) != entry.get("sha256"):
            failures.append(f"{path}: checksum differs from the manifest")
    print(f"{len(listed)} files listed, {len(expected)} expected, {len(failures)} failures")
    return failures


def entries(manifest, level, kind, **attributes):
    return [entry for entry in manifest["files"] if entry["level"] == level and entry["kind"] == kind
            and all(entry.get(key) == value for key, value in attributes.items())]


# Sign-off

def check_provenance(manifest):
    """Every source that a sign-off read, compared with the checksum that its report gives."""
    failures = []
    inputs = {}
    if not manifest["signoff"]:
        return ["the manifest names no sign-off run"]
    for level, run in manifest["signoff"].items():
        report = Path(run.get("report", ""))
        if not report.is_file():
            failures.append(f"sign-off report of {level} is missing: {report}")
            continue
        if handoff.sha256(report) != run.get("report_sha256"):
            failures.append(f"sign-off report of {level} changed since the hand-off was written")
        try:
            inputs[level] = json.loads(report.read_text())["inputs"]
        except (json.JSONDecodeError, KeyError, TypeError):
            failures.append(f"sign-off report of {level} has no input list")
            continue
        print(f"sign-off of {level}: {run.get('verdict')}, report of {run.get('report_modified')}")
    sources = {(entry["path"], source["path"]): source for entry in manifest["files"]
               for source in entry.get("sources", [])}
    sources.update({(f"{level} layout", facts["layout_source"]["path"]): facts["layout_source"]
                    for level, facts in manifest["levels"].items() if "layout_source" in facts})
    compared = 0
    for (path, origin), source in sorted(sources.items()):
        key = source.get("signoff_key")
        for level, listed in inputs.items():
            if key is None or key not in listed:
                continue
            compared += 1
            if listed[key] != source.get("sha256"):
                failures.append(f"{path}: {origin} is not the file that the sign-off of {level} read as {key}")
    print(f"{compared} sources compared with the sign-off's inputs, {len(failures)} failures")
    return failures


# Layout views

def def_die(path):
    """Design name and die box (um) from a DEF's header."""
    design = units = None
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["DESIGN"] and len(fields) >= 2:
                design = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if design is None or units is None or len(points) < 2:
                    raise CheckError(f"{path}: DESIGN, UNITS or DIEAREA not read")
                xs, ys = [x for x, _ in points], [y for _, y in points]
                return design, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif fields[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise CheckError(f"{path}: no DIEAREA before the components")


def lef_size(path, macro):
    text = path.read_text(errors="replace")
    block = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block[1], re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    return float(size[1]), float(size[2])


def gds_facts(path, partitions):
    """Top cell names, the top's box (um), and for each partition whether its cell holds shapes."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("klayout's Python module is missing, so the GDS cannot be read")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: not read as GDS ({error})")
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
    filled = {}
    for name in partitions:
        cell = layout.cell(name)
        filled[name] = bool(cell) and not cell.bbox().empty() and any(
            not cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes())
    return tops, ((box.left, box.bottom, box.right, box.top) if box else None), filled


def near(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def check_layout(folder, manifest):
    failures = []
    for level, facts in manifest["levels"].items():
        try:
            failures += check_level_layout(folder, manifest, level, facts)
        except CheckError as error:
            failures.append(str(error))
    return failures


def check_level_layout(folder, manifest, level, facts):
    """The GDS top cell and box, and the LEF size, against the die of the level's final layout."""
    failures = []
    layout = Path(facts["layout"])
    if not layout.is_file():
        return [f"{level}: layout {layout} is missing"]
    if handoff.sha256(layout) != facts.get("layout_sha256"):
        failures.append(f"{level}: layout {layout} changed since the hand-off was written")
    design, die = def_die(layout)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"{level}: layout {design}, die {width:g} x {height:g} um")
    if design != level:
        failures.append(f"{level}: the layout's DESIGN is {design}")
    present = [entry for entry in manifest["files"] if entry["level"] == level
               and (folder / entry["path"]).is_file() and (folder / entry["path"]).stat().st_size > 0]

    for entry in [entry for entry in present if entry["kind"] == "gds"]:
        tops, box, filled = gds_facts(folder / entry["path"], facts.get("partitions", []))
        print(f"{entry['path']}: top cell {', '.join(tops) or 'none'}"
              + (f", box {box[2] - box[0]:g} x {box[3] - box[1]:g} um" if box else ""))
        if tops != [design]:
            failures.append(f"{entry['path']}: top cell {', '.join(tops) or 'none'}, the layout is {design}")
        elif not near(box, die):
            failures.append(f"{entry['path']}: box {box} um, the layout's die is {die} um")
        failures += [f"{entry['path']}: partition {name} has no shapes, so it was not merged"
                     for name, full in filled.items() if not full]
        if filled:
            print(f"{entry['path']}: partitions with shapes: "
                  + (", ".join(name for name, full in filled.items() if full) or "none"))

    for entry in [entry for entry in present if entry["kind"] == "spares"]:
        failures += check_spares(folder / entry["path"], layout, entry["path"])

    for entry in [entry for entry in present if entry["kind"] == "lef"]:
        size = lef_size(folder / entry["path"], level)
        print(f"{entry['path']}: SIZE {size[0]:g} BY {size[1]:g}")
        if not near(size, (width, height)):
            failures.append(f"{entry['path']}: SIZE {size[0]:g} BY {size[1]:g}, "
                            f"the layout's die is {width:g} x {height:g} um")
    return failures


def check_spares(table, layout, label):
    """The spares table against the spare cells of the layout: the same instances, masters, places
    and nets driven."""
    try:
        placed = handoff.spare_cells(layout)
    except handoff.HandoffError as error:
        return [f"{label}: {error}"]
    with open(table, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != handoff.SPARES_HEADER:
        return [f"{label}: header is not {','.join(handoff.SPARES_HEADER)}"]
    failures = []
    listed = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            group, cell, instance, master, x, y, used_by = row
            listed[instance] = (int(group), cell, master, float(x), float(y), used_by)
        except ValueError:
            failures.append(f"{label}: line {number} not understood: {','.join(row)}")
            continue
        if instance != f"spare_{group}_{cell}":
            failures.append(f"{label}: line {number} names {instance}, not spare_{group}_{cell}")
    if not listed and not placed:
        failures.append(f"{label}: neither the table nor the layout holds a spare cell")
    for instance in sorted(set(placed) - set(listed)):
        failures.append(f"{label}: {instance} is in the layout, not in the table")
    for instance in sorted(set(listed) - set(placed)):
        failures.append(f"{label}: {instance} is in the table, not in the layout")
    for instance in sorted(set(listed) & set(placed)):
        group, cell, master, x, y, used_by = listed[instance]
        spare = placed[instance]
        if master != spare.master:
            failures.append(f"{label}: {instance} is {master}, the layout has {spare.master}")
        if not near((x, y), (spare.x, spare.y)):
            failures.append(f"{label}: {instance} at ({x:g}, {y:g}) um, the layout has ({spare.x:g}, {spare.y:g})")
        if used_by == spare.used_by:
            continue
        if not used_by:
            failures.append(f"{label}: {instance} is free in the table, the layout has it driving {spare.used_by}")
        elif not spare.used_by:
            failures.append(f"{label}: {instance} is free in the layout, the table has it driving {used_by}")
        else:
            failures.append(f"{label}: {instance} drives {used_by} in the table, {spare.used_by} in the layout")
    groups = len({facts[0] for facts in listed.values()})
    used = sum(1 for facts in listed.values() if facts[5])
    print(f"{label}: {len(listed)} spare cells in {groups} groups, {used} used, {len(placed)} in the layout")
    for line in handoff.spares_summary(placed)[1:]:
        print(f"{label}: {line}")
    return failures


# check_setup report

CHECK_HEADER = re.compile(r"^Warning: There (?:is|are) (\d+) (.+)\.$")
CHECK_KINDS = [
    (re.compile(r"unconstrained endpoints?"), "unconstrained endpoints", False),
    (re.compile(r"unclocked register/latch pins?"), "unclocked register clock pins", True),
    (re.compile(r"input ports? missing set_input_delay"), "inputs without input delay", False),
    (re.compile(r"output ports? missing set_output_delay"), "outputs without output delay", False),
    (re.compile(r"register/latch pins? with multiple clocks"), "register pins with several clocks", False),
    (re.compile(r"generated clocks? that (?:is|are) not connected to a clock source"),
     "generated clocks cut from their source", False),
]


def parse_check_setup(text):
    """{kind: names} from a check_setup -verbose report framed by marker lines; any other line is an error."""
    lines = text.splitlines()
    if not lines or lines[0] != "== check_setup":
        raise CheckError("check_setup report does not start with its marker")
    if lines[-1] != "== end":
        raise CheckError("check_setup report is cut short")
    found = {}
    current = None
    expected = 0
    for line in lines[1:-1]:
        header = CHECK_HEADER.match(line)
        if header:
            if current is not None and len(found[current]) != expected:
                raise CheckError(f"check_setup lists {len(found[current])} {current}, its count is {expected}")
            kind = next((name for pattern, name, _ in CHECK_KINDS if pattern.fullmatch(header[2])), None)
            if kind is None:
                raise CheckError(f"check_setup line not understood: {line}")
            current, expected = kind, int(header[1])
            found[current] = []
        elif line.startswith("  ") and line.strip() and current is not None:
            found[current].append(line.strip())
        else:
            raise CheckError(f"check_setup line not understood: {line}")
    if current is not None and len(found[current]) != expected:
        raise CheckError(f"check_setup lists {len(found[current])} {current}, its count is {expected}")
    return found


# Paths to the unconstrained endpoints

ENDPOINT_LIMIT = 500
START_LIMIT = 100
NUMBER = r"-?(?:\d+\.\d+|INF)"
PATH_ROW = re.compile(rf"\s*(?:{NUMBER}\s+)?{NUMBER}\s+(?:(?P<edge>[v^])\s+)?(?P<text>\S.*?)")
PATH_PIN = re.compile(r"\S+ \([^()\s]+\)")
PATH_STEPS = [re.compile(pattern) for pattern in (
    r"clock \S+ \((?:rise|fall) edge\)", r"clock network delay \((?:ideal|propagated)\)",
    r"clock reconvergence pessimism", r"clock source latency", r"(?:inter-)?clock uncertainty",
    r"(?:input|output) external delay", r"(?:max|min)_delay",
    r"library (?:setup|hold|recovery|removal) time", r"(?:data check|clock gating) (?:setup|hold) time",
    r"time (?:borrowed from|given to) (?:startpoint|endpoint)", r"data (?:arrival|required) time")]
CLOCK_EDGE = re.compile(r"clock \S+ \((?:rise|fall) edge\)")


def path_kind(lines, side):
    """How one report_checks report times its path: 'max_delay', 'min_delay', 'clock', 'unconstrained'
    or 'none'. Every line must fit its place in the report."""
    lines = [line.rstrip() for line in lines]
    while lines and not lines[-1]:
        lines.pop()
    if lines == ["No paths found."]:
        return "none"
    position = 0

    def take(pattern):
        nonlocal position
        if position >= len(lines):
            raise CheckError("path report cut short")
        match = re.fullmatch(pattern, lines[position])
        if not match:
            raise CheckError(f"path report line not understood: {lines[position]!r}")
        position += 1
        return match

    def step():
        row = take(PATH_ROW)
        text = row["text"]
        known = any(pattern.fullmatch(text) for pattern in PATH_STEPS)
        if not (known or (row["edge"] and PATH_PIN.fullmatch(text))):
            raise CheckError(f"path report line not understood: {lines[position - 1]!r}")
        return text

    take(r"Startpoint: \S+ \(.+\)")
    take(r"Endpoint: \S+ \(.+\)")
    take(r"Path Group: .+")
    take(rf"Path Type: {side}")
    take(r"")
    take(r"\s+Delay\s+Time\s+Description")
    take(r"-+")
    while step() != "data arrival time":
        pass
    if position < len(lines) and re.fullmatch(r"-+", lines[position]):
        take(r"-+")
        take(r"\(Path is unconstrained\)")
        kind = "unconstrained"
    else:
        take(r"")
        required = []
        while (text := step()) != "data required time":
            required.append(text)
        take(r"-+")
        for expected in ("data required time", "data arrival time"):
            if step() != expected:
                raise CheckError(f"path report line not understood: {lines[position - 1]!r}")
        take(r"-+")
        take(rf"\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)")
        other = "min_delay" if side == "max" else "max_delay"
        if f"{side}_delay" in required:
            kind = f"{side}_delay"
        elif other in required or not any(CLOCK_EDGE.fullmatch(text) for text in required):
            raise CheckError(f"path report of {side} side has no {side}_delay or clock edge in its required time")
        else:
            kind = "clock"
    if position != len(lines):
        raise CheckError(f"path report line not understood: {lines[position]!r}")
    return kind


def parse_endpoint_paths(text):
    """{endpoint: (startpoint count or None, {startpoint: {side: kind}})} from the session's path file."""
    lines = text.splitlines()
    if not lines or lines[0] != "== endpoint paths":
        raise CheckError("path file does not start with its marker")
    if lines[-1] != "== end":
        raise CheckError("path file is cut short")
    endpoints = {}
    current = None
    block = None

    def finish():
        if block is not None:
            start, side, report = block
            current[1].setdefault(start, {})[side] = path_kind(report, side)

    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] == "== endpoint" and len(fields) == 3 and (fields[2] == "missing" or fields[2].isdigit()):
            finish()
            block = None
            current = (None if fields[2] == "missing" else int(fields[2]), {})
            endpoints[fields[1]] = current
        elif fields[0] == "== path" and len(fields) == 3 and fields[2] in ("max", "min") and current:
            finish()
            block = (fields[1], fields[2], [])
        elif block is not None and not line.startswith("=="):
            block[2].append(line)
        else:
            raise CheckError(f"path file line not understood: {line}")
    finish()
    return endpoints


SIDE_WORDS = {"max_delay": "set_max_delay", "min_delay": "set_min_delay", "clock": "timed on a clock",
              "unconstrained": "unconstrained", "none": "no path"}
HOLD = {"min_delay": "set_min_delay", "none": "set_false_path -hold", "clock": "a clock"}


def classify(name, endpoint, clock_ports):
    """Class and detail of one endpoint that check_setup lists as unconstrained. The class is
    'max_delay' or 'clock port', which pass, or 'one-sided' or 'unconstrained', which fail."""
    if name in clock_ports:
        return "clock port", f"carries {clock_ports[name]}"
    if endpoint is None:
        return "unconstrained", "paths not reported"
    count, starts = endpoint
    if count is None:
        return "unconstrained", "pin not found in sta"
    if count > START_LIMIT:
        return "unconstrained", f"{count} startpoints, more than the {START_LIMIT} that are reported"
    if len(starts) != count or any(set(sides) != {"max", "min"} for sides in starts.values()):
        return "unconstrained", "paths of some startpoints not reported"
    open_starts = [start for start, sides in starts.items() if "unconstrained" in sides.values()]
    one_sided = [start for start in open_starts if starts[start] == {"max": "max_delay", "min": "unconstrained"}]
    bounded = [start for start, sides in starts.items() if sides["max"] == "max_delay"]
    if len(open_starts) > len(one_sided):
        start = next(start for start in open_starts if start not in one_sided)
        more = f" and {len(open_starts) - 1} more startpoints" if len(open_starts) > 1 else ""
        return "unconstrained", (f"from {start}{more}, setup {SIDE_WORDS[starts[start]['max']]}, "
                                 f"hold {SIDE_WORDS[starts[start]['min']]}")
    if one_sided:
        return "one-sided", f"hold unconstrained from {one_sided[0]}"
    if not bounded:
        return "unconstrained", "no path bounded by set_max_delay" + ("" if count else ", no startpoint")
    # The max side shows that the path exists, so a min side without any path
    # was cut by a hold-only false path.
    return "max_delay", "hold by " + " and ".join(sorted({HOLD[starts[start]["min"]] for start in bounded}))


CLASS_NAMES = {"max_delay": "bounded by set_max_delay", "clock port": "clock output port",
               "one-sided": "set_max_delay without a hold bound", "unconstrained": "unbounded"}


# Read-back in sta

def run_session(label, netlist, top, libraries, sdc, out, timeout):
    """One sta session: its summary lines, the check_setup findings, its clock ports and the paths
    to every unconstrained endpoint."""
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    if shutil.which("sta") is None:
        raise CheckError("sta is not on PATH")
    tcl_list = flat_session.tcl_list
    (out / "run.tcl").write_text("\n".join([
        f"set handoff_libraries {tcl_list(libraries)}",
        f"set handoff_netlist {{{netlist}}}",
        f"set handoff_top {top}",
        f"set handoff_sdc {{{sdc}}}",
        f"set handoff_out {{{out}}}",
        f"set handoff_endpoint_limit {ENDPOINT_LIMIT}",
        f"set handoff_start_limit {START_LIMIT}",
        f"source {{{SESSION_TCL}}}",
    ]) + "\n")
    environment = {name: value for name, value in os.environ.items() if name != "SFH_TIMING_VIEW"}
    started = time.monotonic()
    log_path = out / "session.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(out / "run.tcl")],
                                    stdout=log, stderr=subprocess.STDOUT, cwd=out, env=environment,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: sta timed out after {timeout} s (log {log_path})")
    seconds = time.monotonic() - started

    rows = {}
    clock_ports = {}
    problems = []
    for line in log_path.read_text(errors="replace").splitlines():
        if line.startswith("HANDOFF\t"):
            fields = line.split("\t")[1:]
            if fields[0] == "clock_port" and len(fields) == 3:
                clock_ports[fields[1]] = fields[2]
            else:
                rows[fields[0]] = fields[1:]
        elif line.startswith(("Error", "Warning")):
            problems.append(line)
    if status != 0 or problems:
        first = f", first message: {problems[0]}" if problems else ""
        raise CheckError(f"{label}: sta exited with {status}{first} (log {log_path})")
    if "done" not in rows:
        raise CheckError(f"{label}: the session stopped before its end (log {log_path})")
    for name in ("check_setup.txt", "endpoint_paths.txt"):
        if not (out / name).is_file():
            raise CheckError(f"{label}: no {name}")
    found = parse_check_setup((out / "check_setup.txt").read_text())
    try:
        paths = parse_endpoint_paths((out / "endpoint_paths.txt").read_text())
    except CheckError as error:
        raise CheckError(f"{label}: {error} ({out / 'endpoint_paths.txt'})")
    return rows, found, clock_ports, paths, seconds


def readback_sessions(folder, manifest):
    sessions = []
    for level, facts in manifest["levels"].items():
        netlists = entries(manifest, level, "netlist", stage="final")
        if len(netlists) != 1:
            sessions.append((f"{level}", None))
            continue
        blocks = []
        for partition in facts.get("partitions", []):
            blocks += [folder / entry["path"] for entry in entries(manifest, partition, "liberty",
                                                                   corner=READBACK_CORNER)]
        expected_blocks = len(facts.get("partitions", []))
        for sdc in entries(manifest, level, "sdc"):
            settings = (folder / netlists[0]["path"], level, blocks, folder / sdc["path"], expected_blocks)
            sessions.append((f"{level} {sdc['mode']}", settings))
    return sessions


def check_readback(folder, manifest, work, jobs, timeout, tallies):
    failures = []
    libraries = flat_session.corner_libraries(READBACK_CORNER)
    missing = [path for path in libraries if not Path(path).is_file()]
    if missing:
        return [f"missing library {missing[0]}"]

    def one(session):
        label, settings = session
        if settings is None:
            return label, CheckError(f"{label}: no single final netlist in the manifest")
        netlist, top, blocks, sdc, partitions = settings
        absent = [str(path) for path in [netlist, sdc] + blocks if not path.is_file() or path.stat().st_size == 0]
        if absent or len(blocks) != partitions:
            return label, CheckError(f"{label}: cannot read back without "
                                     + (", ".join(absent) or "the partition's view"))
        try:
            return label, run_session(label, netlist, top, libraries + [str(path) for path in blocks], sdc,
                                      work / label.replace(" ", "-"), timeout)
        except (CheckError, OSError) as error:
            return label, error

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(one, readback_sessions(folder, manifest)))

    for label, result in results:
        if isinstance(result, Exception):
            failures.append(str(result))
            print(f"{label}: not read back")
            continue
        rows, found, clock_ports, paths, seconds = result
        if any(key not in rows for key in ("instances", "endpoints", "listed")):
            failures.append(f"{label}: the session's summary lacks a line")
            continue
        instances, unlinked = int(rows["instances"][0]), int(rows["instances"][1])
        endpoints = int(rows["endpoints"][0])
        counts = ", ".join(f"{len(names)} {kind}" for kind, names in found.items()) or "nothing flagged"
        print(f"{label}: {instances:,} instances, {endpoints:,} endpoints, {seconds:.0f} s; check_setup: {counts}")
        if unlinked:
            failures.append(f"{label}: {unlinked} instances without a Liberty cell: "
                            + ", ".join(rows["instances"][2:5]))
        if endpoints <= 0:
            failures.append(f"{label}: no timing endpoint")
        failures += [f"{label}: {len(found[kind])} {kind}" for _, kind, fatal in CHECK_KINDS
                     if fatal and found.get(kind)]

        unconstrained = found.get("unconstrained endpoints", [])
        if len(unconstrained) != int(rows["listed"][0]):
            failures.append(f"{label}: check_setup lists {len(unconstrained)} unconstrained endpoints, "
                            f"the session {rows['listed'][0]}")
        classes = {name: classify(name, paths.get(name), clock_ports) for name in unconstrained}
        groups = {}
        for name, found_class in classes.items():
            groups.setdefault(found_class, []).append(name)
        for (kind, detail), names in sorted(groups.items()):
            shown = ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
            print(f"  {len(names)} {CLASS_NAMES[kind]}, {detail}: {shown}")
        if unconstrained:
            listing = work / label.replace(" ", "-") / "unconstrained.txt"
            listing.write_text("".join(f"{name}\t{CLASS_NAMES[kind]}\t{detail}\n"
                                       for name, (kind, detail) in classes.items()))
            print(f"  every unconstrained endpoint: {listing}")
        tally = {kind: sum(1 for found_kind, _ in classes.values() if found_kind == kind) for kind in CLASS_NAMES}
        tallies.append((label, tally))
        if tally["one-sided"]:
            failures.append(f"{label}: {tally['one-sided']} endpoints bounded by set_max_delay without a hold bound")
        if tally["unconstrained"]:
            failures.append(f"{label}: {tally['unconstrained']} unconstrained endpoints")
        for name in found.get("unclocked register clock pins", [])[:12]:
            print(f"  unclocked: {name}")

    if tallies:
        print("endpoints that check_setup lists as unconstrained:")
    for label, tally in tallies:
        print(f"  {label}: " + ", ".join(f"{count} {CLASS_NAMES[kind]}" for kind, count in tally.items()))
    return failures


# Whole check

def check(folder, work, jobs, timeout, tallies=None):
    """Failures of a hand-off folder, each a line of text. The classes of the endpoints that
    check_setup lists as unconstrained go into tallies, one (label, counts) per session."""
    started = time.monotonic()
    try:
        manifest = read_manifest(folder)
    except CheckError as error:
        return [str(error)]
    failures = []
    print(f"== files of {folder}")
    failures += check_files(folder, manifest)
    print("== sign-off")
    failures += check_provenance(manifest)
    print("== layout views")
    try:
        failures += check_layout(folder, manifest)
    except (CheckError, OSError) as error:
        failures.append(str(error))
    print(f"== read-back in sta at {READBACK_CORNER}")
    try:
        failures += check_readback(folder, manifest, work, jobs, timeout, [] if tallies is None else tallies)
    except (CheckError, flat_session.SessionError, OSError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"hand-off check {'FAILED' if failures else 'passed'} in {time.monotonic() - started:.0f} s")
    return failures


# Self-test

CASE = "handoff_case"
# The case's layout after a metal-only change, with two spares used
LAYOUT = CASES / f"{CASE}.eco.def"
GDS_KEY = f"build/{CASE}/layout/final.gds"
STAND_IN = "stand-in for the self-test, not read by the check\n"


def write_gds(path, top_cell, width, height):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(top_cell)
    cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, width, height))
    layout.write(str(path))


def refresh(folder, path):
    """The manifest entry of one file, made to agree with the file again."""
    manifest = read_manifest(folder)
    for entry in manifest["files"]:
        if entry["path"] == path:
            entry["size"] = (folder / path).stat().st_size
            entry["sha256"] = handoff.sha256(folder / path)
    (folder / handoff.MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")


def write_report(folder, gds_checksum):
    """A sign-off report of the small case that lists its GDS, and the manifest's run that points to it."""
    report = folder / "signoff_report.json"
    report.write_text(json.dumps({"verdict": "OPEN", "inputs": {GDS_KEY: gds_checksum}}) + "\n")
    return {CASE: {"report": str(report), "report_sha256": handoff.sha256(report), "verdict": "OPEN",
                   "report_modified": "self-test"}}


def case_folder(folder):
    """A hand-off of the small case, as a partition, whose every check passes."""
    if folder.exists():
        shutil.rmtree(folder)
    (folder / CASE).mkdir(parents=True)
    layout = LAYOUT
    _, die = def_die(layout)
    for path, kind, attributes in handoff.expected_files(CASE, "partition") + handoff.common_files():
        target = folder / path
        if kind == "netlist":
            shutil.copyfile(CASES / f"{CASE}.v", target)
        elif kind == "sdc":
            shutil.copyfile(CASES / f"{CASE}.{attributes['mode']}.sdc", target)
        elif kind == "lef":
            shutil.copyfile(CASES / f"{CASE}.lef", target)
        elif kind == "gds":
            write_gds(target, CASE, die[2] - die[0], die[3] - die[1])
        elif kind == "spares":
            handoff.write_spares_table(target, layout)
        else:
            target.write_text(STAND_IN)
    files = [{**handoff.file_entry(folder, path, kind, attributes), "level": CASE}
             for path, kind, attributes in handoff.expected_files(CASE, "partition")]
    files += [{**handoff.file_entry(folder, path, kind, attributes), "level": None}
              for path, kind, attributes in handoff.common_files()]
    gds = next(entry for entry in files if entry["kind"] == "gds")
    gds["sources"] = [{"path": str(folder / gds["path"]), "sha256": gds["sha256"], "signoff_key": GDS_KEY}]
    manifest = {"design": CASE, "commit": "self-test", "tools": {}, "signoff": write_report(folder, gds["sha256"]),
                "levels": {CASE: {"role": "partition", "layout": str(layout), "layout_sha256": handoff.sha256(layout),
                                  "partitions": []}},
                "files": files}
    (folder / handoff.MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")
    return folder


def missing_netlist(folder):
    (folder / f"{CASE}/{CASE}.final.v").unlink()


def empty_sdc(folder):
    (folder / f"{CASE}/{CASE}.shift.sdc").write_text("")
    refresh(folder, f"{CASE}/{CASE}.shift.sdc")


def changed_lef(folder):
    with open(folder / f"{CASE}/{CASE}.lef", "a") as stream:
        stream.write("\n")


def wrong_top_cell(folder):
    _, die = def_die(LAYOUT)
    write_gds(folder / f"{CASE}/{CASE}.gds", "handoff_other", die[2] - die[0], die[3] - die[1])
    refresh(folder, f"{CASE}/{CASE}.gds")


def lef_size_off(folder):
    path = folder / f"{CASE}/{CASE}.lef"
    text, count = re.subn(r"SIZE\s+([\d.]+)\s+BY", lambda match: f"SIZE {float(match[1]) + 0.054:g} BY",
                          path.read_text())
    if count != 1:
        raise CheckError(f"{path}: no single SIZE to change")
    path.write_text(text)
    refresh(folder, f"{CASE}/{CASE}.lef")


def other_signed_off_gds(folder):
    manifest = read_manifest(folder)
    manifest["signoff"] = write_report(folder, "0" * 64)
    (folder / handoff.MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")


def edit_spares(edit):
    """An edit of the spares table's rows, as lists of fields below the header."""
    def change(folder):
        path = folder / f"{CASE}/{CASE}.spares.csv"
        with open(path, newline="") as stream:
            header, *rows = list(csv.reader(stream))
        with open(path, "w", newline="") as stream:
            csv.writer(stream).writerows([header] + edit(rows))
        refresh(folder, f"{CASE}/{CASE}.spares.csv")
    return change


def spare_moved(rows):
    return [row[:4] + [f"{float(row[4]) + 0.54:.3f}"] + row[5:] if row[2] == "spare_0_nand2x1_0" else row
            for row in rows]


def spare_dropped(rows):
    return [row for row in rows if row[2] != "spare_0_invx2_1"]


def spare_freed(rows):
    return [row[:6] + [""] if row[2] == "spare_0_nand2x1_0" else row for row in rows]


def spare_taken(rows):
    return [row[:6] + ["u_fix/eco_other"] if row[2] == "spare_0_invx2_1" else row for row in rows]


def other_layout(make):
    """An edit that points the manifest to another layout, which make writes from the case's."""
    def change(folder):
        path = folder / "layout.def"
        path.write_text(make(LAYOUT.read_text()))
        manifest = read_manifest(folder)
        manifest["levels"][CASE].update(layout=str(path), layout_sha256=handoff.sha256(path))
        (folder / handoff.MANIFEST).write_text(json.dumps(manifest, indent=1) + "\n")
    return change


def without_nets(text):
    start, end = text.index("NETS "), text.index("END NETS\n") + len("END NETS\n")
    return text[:start] + text[end:]


def input_moved(text):
    """spare_0_invx2_0's input taken off the tie net and put on rst_n, with its output left open."""
    pin = "( spare_0_invx2_0 A ) "
    if text.count(pin) != 1:
        raise CheckError(f"{LAYOUT}: {pin} is not on one net")
    text = text.replace(pin, "")
    return text.replace("( r_reset D ) ", "( r_reset D ) " + pin, 1)


def missing_spares(folder):
    (folder / f"{CASE}/{CASE}.spares.csv").unlink()


def unclocked_register(folder):
    shutil.copyfile(CASES / f"{CASE}.unclocked.sdc", folder / f"{CASE}/{CASE}.func.sdc")
    refresh(folder, f"{CASE}/{CASE}.func.sdc")


def drop_func_lines(pattern):
    """An edit that takes the lines matching pattern out of the func SDC."""
    def edit(folder):
        path = folder / f"{CASE}/{CASE}.func.sdc"
        lines = path.read_text().splitlines(keepends=True)
        kept = [line for line in lines if not re.search(pattern, line)]
        if len(kept) == len(lines):
            raise CheckError(f"{path}: no line matches {pattern}")
        path.write_text("".join(kept))
        refresh(folder, f"{CASE}/{CASE}.func.sdc")
    return edit


SELF_TEST_CASES = [
    ("the final netlist missing", missing_netlist, [f"{CASE}.final.v: missing"]),
    ("an empty shift SDC", empty_sdc, [f"{CASE}.shift.sdc: empty"]),
    ("the LEF changed after the manifest", changed_lef, ["the manifest has"]),
    ("a GDS other than the one the sign-off read", other_signed_off_gds,
     [f"is not the file that the sign-off of {CASE} read as {GDS_KEY}"]),
    ("a GDS whose top cell is handoff_other", wrong_top_cell, ["top cell handoff_other"]),
    ("a LEF 0.054 um too wide", lef_size_off, ["SIZE 10.854 BY 8.64"]),
    ("the spares table missing", missing_spares, [f"{CASE}.spares.csv: missing"]),
    ("a spare cell 0.54 um east of its place in the table", edit_spares(spare_moved),
     ["spare_0_nand2x1_0 at (2.484, 4.32) um, the layout has (1.944, 4.32)"]),
    ("a spare cell of the layout left out of the table", edit_spares(spare_dropped),
     ["spare_0_invx2_1 is in the layout, not in the table"]),
    ("a used spare listed as free", edit_spares(spare_freed),
     ["spare_0_nand2x1_0 is free in the table, the layout has it driving u_fix/eco_hold[0]"]),
    ("a free spare listed as used", edit_spares(spare_taken),
     ["spare_0_invx2_1 is free in the layout, the table has it driving u_fix/eco_other"]),
    ("a layout without its NETS section", other_layout(without_nets), ["layout.def: no NETS section"]),
    ("a spare with an input off the tie net and its output open", other_layout(input_moved),
     ["spare_0_invx2_0 drives no net but has A on rst_n, not on spare_0_low"]),
    ("a register whose clock the SDC leaves out", unclocked_register,
     ["1 unclocked register clock pins", "2 unconstrained endpoints"]),
    ("rst_n without its set_max_delay and hold false path", drop_func_lines(r"get_ports rst_n\]"),
     ["handoff_case func: 2 unconstrained endpoints"]),
    ("lnk_rst_n with set_max_delay and without set_min_delay", drop_func_lines(r"^set_min_delay"),
     ["handoff_case func: 1 endpoints bounded by set_max_delay without a hold bound"]),
    ("clk_fwd without its generated clock", drop_func_lines(r"^create_generated_clock"),
     ["handoff_case func: 1 unconstrained endpoints"]),
]

# Endpoints of each mode of the clean case that check_setup lists and the check accepts
CLEAN_TALLY = {"max_delay": 2, "clock port": 1, "one-sided": 0, "unconstrained": 0}

MAX_DELAY_REPORT = """Startpoint: rst_n (input port)
Endpoint: r_reset (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

  Delay    Time   Description
---------------------------------------------------------
   0.00    0.00 ^ input external delay
   0.00    0.00 ^ rst_n (in)
   0.00    0.00 ^ r_reset/D (DFFHQNx1_ASAP7_75t_R)
           0.00   data arrival time

 500.00  500.00   max_delay
   0.00  500.00   clock reconvergence pessimism
 -24.68  475.32   library setup time
         475.32   data required time
---------------------------------------------------------
         475.32   data required time
          -0.00   data arrival time
---------------------------------------------------------
         475.32   slack (MET)
"""


def path_file(report, side="max"):
    return f"== endpoint paths\n== endpoint\tr_reset/D\t1\n== path\trst_n\t{side}\n{report}== end\n"


REPORT_CASES = [
    ("a report with a line of its own", parse_check_setup,
     "== check_setup\nWarning: There is 1 unclocked register/latch pin.\n  r_other/CLK\nsomething else\n== end\n",
     "not understood"),
    ("a report cut short", parse_check_setup,
     "== check_setup\nWarning: There are 2 unconstrained endpoints.\n  q_other\n", "cut short"),
    ("a count that the list does not match", parse_check_setup,
     "== check_setup\nWarning: There are 2 unconstrained endpoints.\n  q_other\n== end\n", "its count is 2"),
    ("a path report with a line of its own", parse_endpoint_paths,
     path_file(MAX_DELAY_REPORT.replace("   0.00  500.00   clock reconvergence pessimism",
                                        "   0.00  500.00   something else")), "not understood"),
    ("a path report without its slack", parse_endpoint_paths,
     path_file(MAX_DELAY_REPORT.rsplit("\n", 2)[0] + "\n"), "path report cut short"),
    ("a hold report with a max_delay required time", parse_endpoint_paths,
     path_file(MAX_DELAY_REPORT.replace("Path Type: max", "Path Type: min"), "min"), "no min_delay"),
    ("a path file cut short", parse_endpoint_paths, path_file(MAX_DELAY_REPORT)[:-len("== end\n")], "cut short"),
]


def self_test(work, jobs, timeout):
    base = work / "self_test"
    caught = True
    try:
        print("== clean case, which must pass")
        good = case_folder(base / "clean")
        tallies = []
        failures = check(good, good / "sessions", jobs, timeout, tallies)
        if failures:
            print("clean case FAILED, so the broken cases would prove nothing")
            return False
    except (CheckError, OSError, ImportError) as error:
        print(f"FAIL self-test cannot start: {error}")
        return False
    for label, tally in tallies:
        hit = tally == CLEAN_TALLY
        print(f"clean case, {label}: " + ("the max-delay bounded endpoints and the clock port counted" if hit
                                          else f"NOT COUNTED as {CLEAN_TALLY}"))
        caught = caught and hit
    if len(tallies) != 2:
        print(f"clean case read back {len(tallies)} sessions, not 2")
        caught = False

    for label, parser, text, expected in REPORT_CASES:
        try:
            parser(text)
            hit = False
        except CheckError as error:
            hit = expected in str(error)
        print(f"report case, {label}: " + ("caught" if hit else f"NOT CAUGHT, no error with '{expected}'"))
        caught = caught and hit

    for number, (label, edit, expected) in enumerate(SELF_TEST_CASES):
        print(f"== broken case: {label}, must fail with {' and '.join(repr(text) for text in expected)}")
        folder = case_folder(base / f"case_{number}")
        try:
            edit(folder)
        except (CheckError, OSError) as error:
            print(f"FAIL case cannot be made: {error}")
            caught = False
            continue
        failures = check(folder, folder / "sessions", jobs, timeout)
        hit = all(any(text in failure for failure in failures) for text in expected)
        print(f"broken case, {label}: " + ("caught" if hit else "NOT CAUGHT"))
        caught = caught and hit
    print("self-test " + ("passed: every broken input failed" if caught else "FAILED: a broken input was not caught"))
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, help="hand-off folder with its manifest")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sta sessions")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one sta session")
    parser.add_argument("--self-test", action="store_true", help="a small clean case and broken copies of it")
    arguments = parser.parse_args()
    work = arguments.work.absolute()
    if arguments.self_test:
        return 0 if self_test(work, arguments.jobs, arguments.timeout) else 1
    if arguments.handoff is None:
        parser.error("--handoff is needed without --self-test")
    return 1 if check(arguments.handoff.absolute(), work, arguments.jobs, arguments.timeout) else 0


if __name__ == "__main__":
    sys.exit(main())
