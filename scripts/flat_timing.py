#!/usr/bin/env python3
"""Flat timing of the top with every partition instance as its routed netlist and parasitics."""

import argparse
import sys
from pathlib import Path

import flat_session
from flat_session import ROOT, SessionError

CASES = ROOT / "tests/cases/flat_timing"


def verdicts(session):
    """Misses of one session, each a line of text."""
    misses = flat_session.soundness(session)
    timing = session.rows("timing")
    if not timing:
        misses.append("no timed endpoint")
    for side, scope, clock, failing, wns, tns, endpoint, start in timing:
        if float(wns) < 0:
            check = "setup" if side == "max" else "hold"
            where = "across the boundary" if scope == "crossing" else "on all paths"
            misses.append(f"{check} {clock} {where}: WNS {float(wns):.1f} ps, TNS {float(tns):.1f} ps, "
                          f"{failing} failing endpoints, worst {start} -> {endpoint}")
    return misses


def summarize(session):
    """Worst slack, total negative slack and failing endpoints per check and scope."""
    figures = {}
    for side, scope, clock, failing, wns, tns, endpoint, start in session.rows("timing"):
        check = "setup" if side == "max" else "hold"
        key = (check, scope)
        wns, tns, failing = float(wns), float(tns), int(failing)
        if key in figures:
            old_wns, old_tns, old_failing = figures[key]
            figures[key] = (min(wns, old_wns), old_tns + tns, old_failing + failing)
        else:
            figures[key] = (wns, tns, failing)
    return figures


def table(session):
    """Per capture clock: setup and hold on all paths, then across the boundary."""
    rows = {}
    for side, scope, clock, failing, wns, tns, endpoint, start in session.rows("timing"):
        rows.setdefault((scope, clock), {})[side] = (float(wns), float(tns), int(failing))
    lines = [f"  {'paths':9} {'clock':15} {'setup WNS':>10} {'TNS':>10} {'fail':>6}   {'hold WNS':>10} {'TNS':>10} {'fail':>6}"]
    for (scope, clock) in sorted(rows, key=lambda key: (key[0] != "all", key[1])):
        cells = []
        for side in ("max", "min"):
            if side in rows[(scope, clock)]:
                wns, tns, failing = rows[(scope, clock)][side]
                cells.append(f"{wns:10.1f} {tns:10.1f} {failing:6d}")
            else:
                cells.append(f"{'-':>10} {'-':>10} {'-':>6}")
        lines.append(f"  {scope:9} {clock:15} {cells[0]}   {cells[1]}")
    return lines


def report(level, results, build):
    """Print every session's table, figures and misses, and write them to the report."""
    lines = []
    passed = True
    for (corner, mode), session in results:
        lines.append(f"== {level} {corner} {mode}")
        if isinstance(session, SessionError):
            lines.append(f"FAIL {session}")
            passed = False
            continue
        kept = ", kept from an earlier run of the same inputs" if session.reused else ""
        lines.append(f"  session {session.seconds:.0f} s{kept}, {session.folder}")
        blocks = session.rows("blocks")
        if blocks and int(blocks[0][0]):
            lines.append(f"  partition instances: {' '.join(blocks[0][1:])}")
        lines.extend(table(session))
        for (check, scope), (wns, tns, failing) in sorted(summarize(session).items()):
            prefix = f"flat_{level}_{corner}_{mode}_{check}" + ("_crossing" if scope == "crossing" else "")
            lines.append(f"FIGURE {prefix}_wns_ps {wns:.1f}")
            lines.append(f"FIGURE {prefix}_tns_ps {tns:.1f}")
            lines.append(f"FIGURE {prefix}_failing_endpoints {failing}")
        lines.append(f"FIGURE flat_{level}_{corner}_{mode}_session_s {session.seconds:.0f}")
        for miss in verdicts(session):
            lines.append(f"FAIL {miss}")
            passed = False
    lines.append(f"flat timing of {level} " + ("passed" if passed else "FAILED"))
    text = "\n".join(lines)
    print(text)
    build.mkdir(parents=True, exist_ok=True)
    (build / f"{level}.txt").write_text(text + "\n")
    return passed


def check(level, design, corners, modes, build, threads, jobs, timeout, fresh):
    results = flat_session.run_all(level, design, corners, modes, build, threads, jobs, timeout, fresh)
    return report(level, results, build)


# Self-test
# A small top with two instances of a one-register block (tests/cases/flat_timing).
# Every case but the first must fail, and for the reason its name gives.
def case_design(**changes):
    design = flat_session.Design(
        top="pair_top",
        netlists=[CASES / "pair_block.v", CASES / "pair_top.v"],
        top_spef={corner: CASES / "pair_top.spef" for corner in flat_session.CORNERS},
        sdc={mode: CASES / "pair_top.sdc" for mode in flat_session.MODES},
        block="pair_block",
        block_spef={corner: CASES / "pair_block.spef" for corner in flat_session.CORNERS})
    for name, value in changes.items():
        setattr(design, name, value)
    return design


SELF_TEST_CASES = [
    ("clean", case_design(), None),
    ("block parasitics left out", case_design(block_spef={}), "loaded drivers without parasitics"),
    ("block input net left out of its SPEF",
     case_design(block_spef={corner: CASES / "pair_block.no_input_net.spef" for corner in flat_session.CORNERS}),
     "lacks one level's parasitics"),
    ("block netlist left out", case_design(netlists=[CASES / "pair_top.v"]), "unlinked instances"),
    ("block output driven twice", case_design(netlists=[CASES / "pair_block.two_drivers.v", CASES / "pair_top.v"]),
     "nets with several drivers"),
    ("clock period too short", case_design(sdc={mode: CASES / "pair_top.short_period.sdc" for mode in flat_session.MODES}),
     "setup"),
    ("hold margin too large", case_design(sdc={mode: CASES / "pair_top.hold_margin.sdc" for mode in flat_session.MODES}),
     "hold"),
    ("netlist missing", case_design(netlists=[CASES / "pair_block.v", CASES / "pair_never_written.v"]), "missing input"),
]


def self_test(build, threads):
    passed = True
    for name, design, expected in SELF_TEST_CASES:
        print(f"== self-test: {name}")
        try:
            session = flat_session.run(name.replace(" ", "_"), design, "SS", "func", build, threads, 300, fresh=True)
            misses = verdicts(session)
        except SessionError as error:
            misses = [str(error)]
        for miss in misses:
            print(f"  {miss}")
        if expected is None:
            good = not misses
        else:
            good = any(expected in miss for miss in misses)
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
    parser.add_argument("--modes", nargs="+", choices=flat_session.MODES, default=flat_session.MODES)
    parser.add_argument("--build", type=Path, default=ROOT / "build/flat")
    parser.add_argument("--threads", type=int, default=2, help="sta threads per session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per session")
    parser.add_argument("--fresh", action="store_true", help="rerun sessions whose inputs have not changed")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases/flat_timing")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test(arguments.build / "self_test", arguments.threads) else 1
    design = flat_session.level_design(arguments.level, arguments.source_build.resolve(), arguments.source)
    flat_session.override(design, arguments)
    passed = check(arguments.level, design, arguments.corners, arguments.modes, arguments.build,
                   arguments.threads, arguments.jobs, arguments.timeout, arguments.fresh)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
