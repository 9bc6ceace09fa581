"""Flat timing sessions in sta over both levels, shared by the flat timing and clock checks."""

import functools
import hashlib
import json
import os
import shutil
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TCL = ROOT / "scripts/flat_timing.tcl"
TOP = "sainfoin_hd"
BLOCK = "sfh_ingress"
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
CORE_CLOCKS = ["clk_fast", "clk_fast_gated", "clk_div2", "clk_div4"]

# Clocks with registers in each level of a session, by the top's names
# Partition p takes clk_fast_gated on its clk_fast port and links 2p and 2p+1
# on its lnk_clk0 and lnk_clk1. The top itself holds no link clock register.
REGISTER_CLOCKS = {
    TOP: {"top": CORE_CLOCKS + ["pclk"],
          **{f"u_part{part}": ["clk_fast_gated", "clk_div2", "clk_div4", f"lnk_clk{2 * part}", f"lnk_clk{2 * part + 1}"]
             for part in range(4)}},
    BLOCK: {"top": ["clk_fast", "clk_div2", "clk_div4", "lnk_clk0", "lnk_clk1"]},
}

# Clocks that leave through a port and reach no register in the chip
FORWARDED_CLOCKS = ["arr_clk"]
SRAM_LIBERTY = ["fakeram_256x64.lib", "fakeregfile_128x64.lib"]


class SessionError(Exception):
    pass


@dataclass
class Design:
    """One flat design: a top netlist with its parasitics, and optionally a block
    whose every instance gets the block's parasitics."""
    top: str
    netlists: list
    top_spef: dict
    sdc: dict
    block: str = ""
    block_spef: dict = field(default_factory=dict)
    overlays: list = field(default_factory=list)

    def inputs(self, corner, mode):
        files = list(self.netlists) + [self.sdc[mode]] + list(self.overlays)
        for spefs in (self.top_spef, self.block_spef):
            if spefs.get(corner):
                files.append(spefs[corner])
        return [Path(path) for path in files]


def level_design(level, build, source):
    """The design of one level from a build folder: sign-off's netlist and
    parasitics per corner, or the layout flow's netlist and its one SPEF."""
    def netlist(name):
        if source == "signoff":
            return build / "signoff" / name / "layout/final.v"
        return build / name / "layout/final.v"

    def spefs(name):
        if source == "signoff":
            return {corner: build / "signoff" / name / f"parasitics/{corner}.spef" for corner in CORNERS}
        return {corner: build / name / "layout/final.spef" for corner in CORNERS}

    sdc = {mode: ROOT / f"constraints/{level}.{mode}.sdc" for mode in MODES}
    if level == BLOCK:
        return Design(top=BLOCK, netlists=[netlist(BLOCK)], top_spef=spefs(BLOCK), sdc=sdc)
    return Design(top=TOP, netlists=[netlist(BLOCK), netlist(TOP)], top_spef=spefs(TOP), sdc=sdc,
                  block=BLOCK, block_spef=spefs(BLOCK), overlays=[ROOT / "scripts/flat_timing.sdc"])


def corner_libraries(corner):
    """The standard-cell Liberty of one corner as the layout settings list it,
    then the SRAMs' only view."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SessionError("FLOW_HOME is not set")
    command = ["make", "--no-print-directory", "-s", "-f", str(ROOT / "flow/settings.mk"),
               "--eval", f"flat-libraries: ; @echo $(call corner_libs,{corner})", "flat-libraries"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise SessionError(f"cannot list the {corner} libraries: {result.stderr.strip()}")
    libraries = result.stdout.split()
    libraries += [str(Path(flow_home) / "platforms/asap7/lib/NLDM" / name) for name in SRAM_LIBERTY]
    if not libraries:
        raise SessionError(f"no {corner} libraries")
    return libraries


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def fingerprint(files):
    """Path, size and time of each input, to tell whether a kept session still holds."""
    lines = []
    for path in files:
        status = Path(path).stat()
        lines.append(f"{path} {status.st_size} {status.st_mtime_ns}")
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


@dataclass
class Session:
    level: str
    corner: str
    mode: str
    folder: Path
    design: Design
    seconds: float = 0.0
    reused: bool = False
    summary: list = field(default_factory=list)

    @property
    def name(self):
        return f"{self.level} {self.corner} {self.mode}"

    def rows(self, kind):
        return [row[1:] for row in self.summary if row[0] == kind]

    def table(self, name):
        path = self.folder / name
        if not path.is_file():
            raise SessionError(f"{self.name}: {path} was not written")
        return [line.split("\t") for line in path.read_text().splitlines() if line]


def run(level, design, corner, mode, build, threads=2, timeout=1200, fresh=False):
    """Run one session, or take the kept one if its inputs have not changed."""
    folder = build.resolve() / level / f"{corner}-{mode}"
    session = Session(level, corner, mode, folder, design)
    missing = [str(path) for path in design.inputs(corner, mode) if not path.is_file()]
    if missing:
        raise SessionError(f"{session.name}: missing input " + ", ".join(missing))
    if shutil.which("sta") is None:
        raise SessionError("sta is not on PATH")

    libraries = corner_libraries(corner)
    missing = [path for path in libraries if not Path(path).is_file()]
    if missing:
        raise SessionError(f"{session.name}: missing library " + ", ".join(missing))
    files = design.inputs(corner, mode) + [Path(path) for path in libraries] + [SESSION_TCL]
    files += sorted((ROOT / "constraints").glob(f"{design.top}.*.sdc"))
    stamp = fingerprint(files)

    stamp_file = folder / "inputs.sha256"
    summary_file = folder / "summary.tsv"
    if not fresh and stamp_file.is_file() and stamp_file.read_text().strip() == stamp and summary_file.is_file():
        session.summary = [line.split("\t") for line in summary_file.read_text().splitlines() if line]
        if session.rows("complete"):
            session.reused = True
            timing = json.loads((folder / "seconds.json").read_text())
            session.seconds = timing["seconds"]
            return session

    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    settings = [
        f"set flat_root {{{ROOT}}}",
        f"set flat_libraries {tcl_list(libraries)}",
        f"set flat_netlists {tcl_list(design.netlists)}",
        f"set flat_top {design.top}",
        f"set flat_top_spef {{{design.top_spef.get(corner, '')}}}",
        f"set flat_block {{{design.block}}}",
        f"set flat_block_spef {{{design.block_spef.get(corner, '')}}}",
        f"set flat_sdc {{{design.sdc[mode]}}}",
        f"set flat_overlays {tcl_list(design.overlays)}",
        f"set flat_core_clocks {tcl_list(CORE_CLOCKS)}",
        f"set flat_out {{{folder}}}",
        f"source {{{SESSION_TCL}}}",
    ]
    (folder / "run.tcl").write_text("\n".join(settings) + "\n")

    start = time.monotonic()
    log_path = folder / "session.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", str(folder / "run.tcl")],
                                    stdout=log, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise SessionError(f"{session.name}: sta timed out after {timeout} s (log {log_path})")
    session.seconds = time.monotonic() - start
    log_lines = log_path.read_text(errors="replace").splitlines()
    errors = [line for line in log_lines if line.startswith("Error")]
    if status != 0 or errors:
        tail = "\n".join((errors or log_lines)[-10:])
        raise SessionError(f"{session.name}: sta exited with {status}:\n{tail}")
    if not summary_file.is_file():
        raise SessionError(f"{session.name}: no summary written (log {log_path})")
    session.summary = [line.split("\t") for line in summary_file.read_text().splitlines() if line]
    if not session.rows("complete"):
        tail = "\n".join(log_lines[-10:])
        raise SessionError(f"{session.name}: session stopped before the end:\n{tail}")

    # A name in a SPEF that the netlist lacks is only a warning in sta.
    spef_warnings = [line for line in log_lines if line.startswith("Warning") and ".spef" in line]
    (folder / "spef_warnings.txt").write_text("\n".join(spef_warnings) + "\n")
    (folder / "seconds.json").write_text(json.dumps({"seconds": session.seconds}))
    stamp_file.write_text(stamp + "\n")
    return session


def run_all(level, design, corners, modes, build, threads, jobs, timeout, fresh):
    """Every corner and mode, a few at a time; a failed session is returned as its error."""
    def one(key):
        corner, mode = key
        try:
            return run(level, design, corner, mode, build, threads, timeout, fresh)
        except (SessionError, OSError) as error:
            return SessionError(str(error))

    keys = [(corner, mode) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(zip(keys, pool.map(one, keys)))


def spef_warnings(session):
    path = session.folder / "spef_warnings.txt"
    return [line for line in path.read_text().splitlines() if line] if path.is_file() else ["warning list missing"]


@functools.lru_cache(maxsize=8)
def spef_nets(path):
    """Each net of a SPEF: its total capacitance, its capacitance to ground
    alone (both in fF), and the ports (*P) and instance pins (*I, as instance
    and pin) that it connects."""
    names = {}
    nets = []
    scale = 1.0
    section = ""
    with open(path, errors="replace") as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                nets.append({"total": float(fields[2]) * scale, "ground": 0.0, "ports": [], "pins": []})
                section = ""
            elif fields[0] in ("*CONN", "*CAP"):
                section = fields[0][1:].lower()
            elif section == "conn" and fields[0] == "*P":
                nets[-1]["ports"].append(names.get(fields[1], fields[1]))
            elif section == "conn" and fields[0] == "*I":
                instance, _, pin = fields[1].rpartition(":")
                nets[-1]["pins"].append((names.get(instance, instance).replace("\\", ""), pin))
            elif fields[0].startswith("*") and fields[0][1:2].isalpha():
                section = ""
            elif section == "map" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "cap" and len(fields) == 3:
                nets[-1]["ground"] += float(fields[2]) * scale
    return nets


def joined_misses(block_pins, top_spef, block_spef):
    """Block pins whose joined net does not carry the wire capacitance of the
    top's net and of the block's port nets on it. sta counts a coupling
    capacitance in some nets and not in others, so the figure must lie between
    the nets' capacitance to ground and their total (with 2% or 0.05 fF to
    spare)."""
    port_nets = {}
    for net in spef_nets(str(block_spef)):
        for port in net["ports"]:
            port_nets[port] = net
    top_nets = {}
    for net in spef_nets(str(top_spef)):
        for pin in net["pins"]:
            top_nets[pin] = net
    instances = {row[0] for row in block_pins}
    misses = []
    for instance, port, measured in block_pins:
        net = top_nets.get((instance, port))
        if net is None or port not in port_nets:
            side = "top" if net is None else "block"
            misses.append(f"{instance}/{port} (not in the {side} SPEF)")
            continue
        inside = [port_nets[pin] for pin_instance, pin in net["pins"] if pin_instance in instances and pin in port_nets]
        least = net["ground"] + sum(other["ground"] for other in inside)
        most = net["total"] + sum(other["total"] for other in inside)
        measured = float(measured)
        if measured < least - max(0.05, 0.02 * least) or measured > most + max(0.05, 0.02 * most):
            misses.append(f"{instance}/{port} ({measured:.2f} fF, not within {least:.2f} to {most:.2f} fF)")
    return misses


def soundness(session):
    """Misses that make a session's figures untrustworthy: unlinked cells,
    nets with several drivers, missing parasitics and SPEF names that the
    netlist lacks."""
    misses = []
    for kind, label in (("unlinked", "unlinked instances"), ("multiple_drivers", "nets with several drivers"),
                        ("unannotated", "loaded drivers without parasitics")):
        rows = session.rows(kind)
        if not rows:
            misses.append(f"no {kind} count in the summary")
            continue
        count = int(rows[0][0])
        if count:
            misses.append(f"{count} {label}: " + ", ".join(rows[0][1:6]))
    warnings = spef_warnings(session)
    if warnings:
        misses.append(f"{len(warnings)} parasitics warnings: " + warnings[0])

    # Loads that a driver's parasitics miss are allowed only across a block pin
    own_level = [row for row in session.table("partial.tsv") if row[1] == row[3] or "?" in (row[1], row[3])]
    if own_level:
        driver, _, load, _ = own_level[0]
        misses.append(f"{len(own_level)} loads outside their driver's parasitics in the same level, first {driver} -> {load}")
    design = session.design
    block_pins = session.table("block_pins.tsv")
    if block_pins:
        if not design.block_spef:
            misses.append(f"{len(block_pins)} block pins and no block SPEF")
        else:
            unjoined = joined_misses(block_pins, design.top_spef[session.corner], design.block_spef[session.corner])
            if unjoined:
                misses.append(f"{len(unjoined)} block pins whose net lacks one level's parasitics, first "
                              + ", ".join(unjoined[:5]))
    return misses


def override(design, arguments):
    """Netlists and parasitics named on the command line replace the build's."""
    if arguments.top_netlist:
        design.netlists[-1] = arguments.top_netlist.resolve()
    if arguments.block_netlist and design.block:
        design.netlists[0] = arguments.block_netlist.resolve()
    if arguments.top_spef:
        design.top_spef = {corner: Path(arguments.top_spef.format(corner=corner)).resolve() for corner in CORNERS}
    if arguments.block_spef and design.block:
        design.block_spef = {corner: Path(arguments.block_spef.format(corner=corner)).resolve() for corner in CORNERS}
