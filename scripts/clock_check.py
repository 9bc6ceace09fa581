#!/usr/bin/env python3
"""Clock insertion delay, skew and crossing-pair arrival of the routed clock trees, flat across the levels."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import flat_session
from flat_session import ROOT, SessionError

CASES = ROOT / "tests/cases"

# Targets of the specification, section Clocks and resets (ps)
# The specification's clk_fast is the gated one, clk_fast_gated here. The
# ungated root feeds only the clock generator's own registers and is held to
# the same target.
INSERTION_TARGETS = {
    "top": {"clk_fast": 350, "clk_fast_gated": 350, "clk_div2": 420, "clk_div4": 420},
    "partitions": {"clk_fast": 595, "clk_fast_gated": 595, "clk_div2": 714, "clk_div4": 714},
}
INSERTION_CORNER = "SS"
LIMITS = {"skew": 80.0, "boundary skew": 100.0, "crossing": 80.0, "crossing between levels": 100.0}
LEVEL_PAIRS = ["top-top", "partition-partition", "top-partition"]
SOURCE_COMMAND = re.compile(r"^source\s+(\S+)\s*$")
DEFINITION = re.compile(r"^(create_clock|create_generated_clock)\s.*-name\s+(\w+)\s")


def defined_clocks(design, mode):
    """Every clock with a source object that the session's constraints create,
    in the order of definition, with the file and line of each."""
    clocks = {}
    files = [Path(design.sdc[mode])] + [Path(overlay) for overlay in design.overlays]
    while files:
        path = files.pop(0)
        if not path.is_absolute():
            path = ROOT / path
        if not path.is_file():
            raise SessionError(f"constraints {path} not found")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = line.rstrip()
            if code.lstrip().startswith("#"):
                continue
            where = f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}:{number}"

            # Sourced constraints of the project; the sign-off helper defines no clock
            sourced = SOURCE_COMMAND.match(code)
            if sourced:
                target = Path(sourced.group(1))
                if not target.is_absolute() or target.is_relative_to(ROOT):
                    files.append(target)
                continue

            # A definition inside a loop or proc, or built from variables, is
            # refused rather than guessed at.
            if "create_clock" not in code and "create_generated_clock" not in code:
                continue
            definition = DEFINITION.match(code + " ")
            if not definition or "$" in code or ";" in code or code.endswith("\\"):
                raise SessionError(f"{where}: clock definition that the check cannot read: {code.strip()}")
            command, name = definition.groups()
            if command == "create_clock" and "[" not in code:
                continue
            clocks.setdefault(name, where)
    return clocks


def arrivals(lines):
    """Mean of early and late arrival per register clock pin and clock, with
    the pin's level; macro pins apart."""
    registers = {}
    macros = {}
    for number, fields in enumerate(lines, 1):
        try:
            pin, level, clock, edge, kind, early, late = fields
            time = (float(early) + float(late)) / 2
        except ValueError:
            raise SessionError(f"clocks.tsv row {number} cannot be read: " + " ".join(fields))
        if kind not in ("register", "macro") or edge not in ("rise", "fall"):
            raise SessionError(f"clocks.tsv row {number} cannot be read: " + " ".join(fields))
        (registers if kind == "register" else macros)[(pin, clock)] = (level, time)
    return registers, macros


def spread(times):
    return min(times), sum(times) / len(times), max(times)


def level_pair(launch_level, capture_level):
    levels = {launch_level == "top", capture_level == "top"}
    if levels == {True}:
        return "top-top"
    if levels == {False}:
        return "partition-partition"
    return "top-partition"


def skew_row(clock, scope, count, times, limit):
    low, mean, high = spread(times)
    verdict = "missed" if high - low > limit else "met"
    return (clock, scope, count, low, mean, high, high - low, limit, verdict)


def measure(session, limits, expected=None):
    """Rows of the skew table, insertion rows, crossing rows, figures and
    misses. expected gives, per level, the clocks that must reach registers
    there."""
    registers, macros = arrivals(session.table("clocks.tsv"))
    defined = defined_clocks(session.design, session.mode)
    expected = expected or {}
    level_name = {"top": session.design.top}
    groups = defaultdict(list)
    for (pin, clock), (level, time) in registers.items():
        groups[(clock, level)].append(time)
    found = {clock for clock, _ in groups}
    clocks = list(defined) + sorted(found - set(defined))
    instances = sorted(({level for _, level in groups} | set(expected)) - {"top"})
    flat = bool(instances)

    rows = []
    figures = {}
    misses = []
    prefix = f"clock_{session.design.top}_{session.corner}"
    if not registers:
        misses.append("no register clock pin found")
    for clock in sorted({clock for names in expected.values() for clock in names} - set(defined)):
        rows.append((clock, "-", "0", None, None, None, None, limits["skew"], "not defined"))
        misses.append(f"{clock} is not defined by the constraints")

    for clock in clocks:
        if clock not in defined:
            misses.append(f"{clock} reaches registers but has no clock definition that the check read")
        levels = [level for level in ["top"] + instances if groups.get((clock, level))]
        if not levels:
            if clock in flat_session.FORWARDED_CLOCKS:
                rows.append((clock, "-", "0", None, None, None, None, None, "forwarded, no register"))
            else:
                rows.append((clock, "-", "0", None, None, None, None, limits["skew"], "no register"))
                misses.append(f"{clock} reaches no register clock pin")
            continue

        # Within each level
        worst_instance = None
        for level in ["top"] + instances:
            times = groups.get((clock, level))
            name = level_name.get(level, level)
            if not times:
                if clock in expected.get(level, []) and clock in defined:
                    rows.append((clock, name, "0", None, None, None, None, limits["skew"], "no register"))
                    misses.append(f"{clock} reaches no register in {name}")
                continue
            row = skew_row(clock, name, str(len(times)), times, limits["skew"])
            rows.append(row)
            if row[-1] == "missed":
                misses.append(f"{clock} skew in {name} {row[6]:.1f} ps over {limits['skew']:.0f} ps")
            if level == "top":
                figures[f"{prefix}_{clock}_top_skew_ps"] = row[6]
            elif worst_instance is None or row[6] > worst_instance:
                worst_instance = row[6]
        if worst_instance is not None:
            figures[f"{prefix}_{clock}_partition_skew_ps"] = worst_instance

        # Across the boundary, the top's registers with each instance's
        # A link clock has no register at the top, so its figure there is the
        # spread of its one instance, still counted from the top's port.
        if not flat:
            continue
        top_times = groups.get((clock, "top"), [])
        worst_boundary = None
        for level in instances:
            times = groups.get((clock, level))
            if not times:
                continue
            row = skew_row(clock, f"top + {level}", f"{len(top_times)}+{len(times)}", top_times + times,
                           limits["boundary skew"])
            rows.append(row)
            if row[-1] == "missed":
                misses.append(f"{clock} skew across the boundary of {level} {row[6]:.1f} ps over "
                              f"{limits['boundary skew']:.0f} ps")
            if worst_boundary is None or row[6] > worst_boundary:
                worst_boundary = row[6]
        if worst_boundary is None:
            rows.append((clock, "top + partitions", f"{len(top_times)}+0", None, None, None, None, None, "top only"))
        else:
            figures[f"{prefix}_{clock}_boundary_skew_ps"] = worst_boundary

    # Insertion per clock and level, all partition instances together
    # Targets apply only with the partitions inside the top, where arrivals
    # count from the top's clock ports, and only at SS.
    insertion = []
    judged = flat and session.corner == INSERTION_CORNER
    for clock in clocks:
        for scope, levels in (("top", ["top"]), ("partitions", instances)):
            times = [time for level in levels for time in groups.get((clock, level), [])]
            if not times:
                continue
            low, mean, high = spread(times)
            target = INSERTION_TARGETS[scope].get(clock) if flat else None
            verdict = "-"
            if judged and target is not None:
                verdict = "missed" if high > target else "met"
            insertion.append((clock, scope, len(times), mean, high, target, verdict))
            figure = "top" if scope == "top" else "partition"
            figures[f"{prefix}_{clock}_{figure}_insertion_mean_ps"] = mean
            figures[f"{prefix}_{clock}_{figure}_insertion_max_ps"] = high
            if verdict == "missed":
                where = "the top's registers" if scope == "top" else "the partitions' registers"
                misses.append(f"{clock} insertion at {where} {high:.1f} ps (greatest, {session.corner}) "
                              f"over the {target} ps target")

    macro_rows = []
    macro_groups = defaultdict(list)
    for (pin, clock), (level, time) in macros.items():
        macro_groups[clock].append(time)
    for clock, times in sorted(macro_groups.items()):
        low, mean, high = spread(times)
        macro_rows.append((clock, "SRAM clock pins", str(len(times)), low, mean, high, high - low, None, "not judged"))

    # Register pairs on crossings, per clock pair and level pair
    crossings = {}
    seen = set()
    for start, capture, launch_clock, capture_clock in session.table("pairs.tsv"):
        launch = registers.get((start, launch_clock))
        captured = registers.get((capture, capture_clock))
        if launch is None or captured is None or (start, capture) in seen:
            continue
        seen.add((start, capture))
        between = launch[0] != captured[0]
        limit = limits["crossing between levels" if between else "crossing"]
        difference = launch[1] - captured[1]
        key = (launch_clock, capture_clock, level_pair(launch[0], captured[0]))
        entry = crossings.setdefault(key, {"pairs": 0, "over": 0, "worst": None})
        entry["pairs"] += 1
        if abs(difference) > limit:
            entry["over"] += 1
        if entry["worst"] is None or abs(difference) - limit > abs(entry["worst"][0]) - entry["worst"][1]:
            entry["worst"] = (difference, limit, start, capture)
    worst_crossing = None
    worst_by_levels = {}
    for (launch_clock, capture_clock, levels), entry in sorted(crossings.items()):
        difference, limit, start, capture = entry["worst"]
        if entry["over"]:
            misses.append(f"{entry['over']} register pairs {launch_clock} -> {capture_clock} ({levels}) apart by more "
                          f"than their limit, worst {difference:.1f} ps against {limit:.0f} ps: {start} -> {capture}")
        if worst_crossing is None or abs(difference) > abs(worst_crossing):
            worst_crossing = difference
        if abs(difference) > worst_by_levels.get(levels, -1.0):
            worst_by_levels[levels] = abs(difference)
    if worst_crossing is not None:
        figures[f"{prefix}_crossing_worst_ps"] = abs(worst_crossing)
    for levels in LEVEL_PAIRS:
        if levels in worst_by_levels:
            figures[f"{prefix}_crossing_{levels.replace('-', '_')}_worst_ps"] = worst_by_levels[levels]
    return rows + macro_rows, insertion, crossings, figures, misses


def crossing_order(key):
    launch_clock, capture_clock, levels = key
    return launch_clock, capture_clock, LEVEL_PAIRS.index(levels)


def judge(session, limits, expected):
    """measure() with the misses that make the session's arrivals untrustworthy."""
    rows, insertion, crossings, figures, misses = measure(session, limits, expected)
    misses = flat_session.soundness(session) + misses
    missing = session.rows("arrivals_missing")
    if not missing or int(missing[0][0]):
        misses.append("register clock pins without a propagated arrival: " + (missing[0][0] if missing else "no count"))
    return rows, insertion, crossings, figures, misses


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(rows, insertion, crossings):
    lines = [f"  {'clock':15} {'registers':22} {'count':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} "
             f"{'limit':>6}  verdict"]
    for clock, scope, count, low, mean, high, skew, limit, verdict in rows:
        lines.append(f"  {clock:15} {scope:22} {count:>9} {number(low):>7} {number(mean):>7} {number(high):>7} "
                     f"{number(skew):>7} {number(limit, 0):>6}  {verdict}")

    lines.append(f"  {'insertion':15} {'level':22} {'count':>9} {'mean':>7} {'max':>7} {'target':>7}  verdict")
    for clock, scope, count, mean, high, target, verdict in insertion:
        target_text = f"{target}" if target is not None else "-"
        lines.append(f"  {clock:15} {scope:22} {count:9d} {mean:7.1f} {high:7.1f} {target_text:>7}  {verdict}")

    if not crossings:
        lines.append("  no register pair on a crossing among the core clocks")
        return lines
    lines.append(f"  {'launch':15} {'capture':15} {'levels':19} {'pairs':>6} {'over':>5} {'worst':>7} "
                 f"{'limit':>6}  registers")
    for key in sorted(crossings, key=crossing_order):
        launch_clock, capture_clock, levels = key
        entry = crossings[key]
        difference, limit, start, capture = entry["worst"]
        lines.append(f"  {launch_clock:15} {capture_clock:15} {levels:19} {entry['pairs']:6d} {entry['over']:5d} "
                     f"{difference:7.1f} {limit:6.0f}  {start} -> {capture}")
    return lines


def report(level, results, build, limits):
    lines = []
    passed = True
    for (corner, mode), session in results:
        lines.append(f"== {level} {corner} {mode}: clock arrival at register clock pins (ps)")
        if isinstance(session, SessionError):
            lines.append(f"FAIL {session}")
            passed = False
            continue
        kept = ", kept from an earlier run of the same inputs" if session.reused else ""
        lines.append(f"  session {session.seconds:.0f} s{kept}, {session.folder}")
        try:
            rows, insertion, crossings, figures, misses = judge(session, limits, flat_session.REGISTER_CLOCKS[level])
        except (SessionError, ValueError) as error:
            lines.append(f"FAIL {error}")
            passed = False
            continue
        lines += table(rows, insertion, crossings)
        if level == flat_session.BLOCK:
            lines.append("  boundary skew not judged: the partition alone")
        for name, value in figures.items():
            lines.append(f"FIGURE {name} {value:.1f}")
        for miss in misses:
            lines.append(f"FAIL {miss}")
            passed = False

    # Insertion targets are set at SS, so a run without SS has not judged them
    corners = {corner for (corner, mode), session in results}
    if level == flat_session.TOP and INSERTION_CORNER not in corners:
        lines.append(f"FAIL insertion targets not judged: no {INSERTION_CORNER} session")
        passed = False
    lines.append(f"clock check of {level} " + ("passed" if passed else "FAILED"))
    text = "\n".join(lines)
    print(text)
    build.mkdir(parents=True, exist_ok=True)
    (build / f"{level}.clocks.txt").write_text(text + "\n")
    return passed


# Self-test
# The flat timing cases' small top (two block instances, a capture register
# behind eight clock buffers) under clock definitions that keep or break the
# limits. Every case but the first must fail, for the reason its name gives.
def case_design(sdc):
    timing_cases = CASES / "flat_timing"
    return flat_session.Design(
        top="pair_top",
        netlists=[timing_cases / "pair_block.v", timing_cases / "pair_top.v"],
        top_spef={corner: timing_cases / "pair_top.spef" for corner in flat_session.CORNERS},
        sdc={mode: sdc for mode in flat_session.MODES},
        block="pair_block",
        block_spef={corner: timing_cases / "pair_block.spef" for corner in flat_session.CORNERS})


def case_clocks(top, blocks):
    return {"top": top, "u_block0": blocks, "u_block1": blocks}


PAIR_CLOCKS = case_clocks(["clk_fast", "clk_div2"], ["clk_fast"])

SELF_TEST_CASES = [
    ("clean", case_design(CASES / "flat_timing/pair_top.sdc"), PAIR_CLOCKS, None),
    ("capture clock late", case_design(CASES / "clocks/pair_top.late_capture.sdc"), PAIR_CLOCKS,
     "apart by more than their limit"),
    ("one clock on both trees", case_design(CASES / "clocks/pair_top.one_clock.sdc"), None, "skew"),
    ("constraints missing", case_design(CASES / "clocks/pair_top.never_written.sdc"), None, "missing input"),
    ("clk_fast insertion over its target", case_design(CASES / "clocks/pair_top.late_trees.sdc"), PAIR_CLOCKS,
     "clk_fast insertion at the top's registers"),
    ("lnk_clk0 tree late at the capture register", case_design(CASES / "clocks/pair_top.late_link.sdc"),
     case_clocks(["lnk_clk0"], ["lnk_clk0"]), "lnk_clk0 skew in pair_top"),
    ("pclk 83 ps late at the capture register", case_design(CASES / "clocks/pair_top.late_pclk.sdc"),
     case_clocks(["pclk"], ["pclk"]), "pclk skew in pair_top"),
    ("link clock without registers", case_design(CASES / "clocks/pair_top.no_registers.sdc"), PAIR_CLOCKS,
     "lnk_clk1 reaches no register clock pin"),
    ("link clock expected but not defined", case_design(CASES / "flat_timing/pair_top.sdc"),
     case_clocks(["clk_fast", "clk_div2"], ["clk_fast", "lnk_clk1"]), "lnk_clk1 is not defined by the constraints"),
    ("clocks defined in a loop", case_design(CASES / "clocks/pair_top.loop_clocks.sdc"), PAIR_CLOCKS,
     "clock definition that the check cannot read"),
]

# Arrival tables, read without a session
TABLE_CASES = [
    ("arrival row cut short", CASES / "clocks/clocks.short_row.tsv", "row 3 cannot be read"),
]


def self_test(build, threads):
    outcomes = []
    for name, design, expected_clocks, expected in SELF_TEST_CASES:
        print(f"== self-test: {name}")
        try:
            session = flat_session.run(name.replace(" ", "_"), design, "SS", "func", build, threads, 300, fresh=True)
            rows, insertion, crossings, figures, misses = judge(session, LIMITS, expected_clocks)
            print("\n".join(table(rows, insertion, crossings)))
        except SessionError as error:
            misses = [str(error)]
        for miss in misses:
            print(f"  miss: {miss}")
        outcomes.append((name, misses, expected))

    for name, path, expected in TABLE_CASES:
        print(f"== self-test: {name}")
        try:
            arrivals([line.split("\t") for line in path.read_text().splitlines() if line])
            misses = []
        except SessionError as error:
            misses = [str(error)]
        for miss in misses:
            print(f"  miss: {miss}")
        outcomes.append((name, misses, expected))

    passed = True
    for name, misses, expected in outcomes:
        good = not misses if expected is None else any(expected in miss for miss in misses)
        if not good:
            print(f"self-test: {name} gave {misses or 'a pass'}, expected " + (f"a miss on {expected}" if expected else "a pass"))
            passed = False
    print("self-test " + ("passed: every case gave its verdict" if passed else "FAILED"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=[flat_session.TOP, flat_session.BLOCK], default=flat_session.TOP,
                        help="the flat top, or the partition alone while the top has no layout")
    parser.add_argument("--from", dest="source_build", type=Path, default=ROOT / "build",
                        help="build folder holding signoff/LEVEL and LEVEL/layout (default build)")
    parser.add_argument("--source", choices=["signoff", "layout"], default="signoff",
                        help="sign-off's netlists and parasitics per corner, or the layout flow's final ones")
    parser.add_argument("--top-netlist", type=Path, help="instead of the chosen source's")
    parser.add_argument("--block-netlist", type=Path, help="instead of the chosen source's")
    parser.add_argument("--top-spef", help="instead of the chosen source's; {corner} stands for SS or FF")
    parser.add_argument("--block-spef", help="instead of the chosen source's; {corner} stands for SS or FF")
    parser.add_argument("--corners", nargs="+", choices=flat_session.CORNERS, default=flat_session.CORNERS)
    parser.add_argument("--build", type=Path, default=ROOT / "build/flat")
    parser.add_argument("--threads", type=int, default=2, help="sta threads per session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per session")
    parser.add_argument("--fresh", action="store_true", help="rerun sessions whose inputs have not changed")
    parser.add_argument("--self-test", action="store_true", help="run on the small cases in tests/cases")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test(arguments.build / "self_test_clocks", arguments.threads) else 1
    design = flat_session.level_design(arguments.level, arguments.source_build.resolve(), arguments.source)
    flat_session.override(design, arguments)
    results = flat_session.run_all(arguments.level, design, arguments.corners, ["func"], arguments.build,
                                   arguments.threads, arguments.jobs, arguments.timeout, arguments.fresh)
    return 0 if report(arguments.level, results, arguments.build, LIMITS) else 1


if __name__ == "__main__":
    sys.exit(main())
