#!/usr/bin/env python3
"""Latency from the FIFO output register to the reorder SRAM write, per link and output."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/latency/sfh_latency_tb.sv"
TOP = "sfh_latency_tb"
LINKS = 8
OUTPUTS = 8
BUDGET = 19
PLANNED = {"A": 17, "B": 18}

LATENCY_LINE = re.compile(r"^LATENCY link (\d+) output (\d+) copy ([AB]) cycles (-?\d+)$")
SUMMARY_LINE = re.compile(r"^SUMMARY writes (\d+) faults (\d+)$")


class CheckError(Exception):
    pass


def sources(source_root):
    design = json.loads((ROOT / "design.json").read_text())
    files = [source_root / name for name in design["files"]]
    files += sorted((source_root / "sim").glob("*.sv"))
    files.append(ROOT / BENCH)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("missing source: " + ", ".join(missing))
    return files


def build_and_run(source_root, work, timeout):
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ps/1ps",
               "--top-module", TOP, "-Mdir", str(work / "obj"), "-o", TOP]
    command += [str(path) for path in sources(source_root)]
    build_log = work / "build.log"
    try:
        with open(build_log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"bench build timed out after {timeout} s")
    if status != 0:
        tail = build_log.read_text().splitlines()[-20:]
        raise CheckError("bench build failed:\n" + "\n".join(tail))

    run_log = work / "run.log"
    try:
        with open(run_log, "w") as log:
            status = subprocess.run([str(work / "obj" / TOP)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"bench run timed out after {timeout} s")
    if status != 0:
        tail = run_log.read_text().splitlines()[-20:]
        raise CheckError(f"bench exited with {status}:\n" + "\n".join(tail))
    return run_log


def parse(run_log):
    figures = {}
    problems = []
    summary = None
    for line in run_log.read_text().splitlines():
        match = LATENCY_LINE.match(line)
        if match:
            link, output, copy, cycles = int(match[1]), int(match[2]), match[3], int(match[4])
            key = (link, output, copy)
            if key in figures:
                problems.append(f"second write for link {link} output {output} copy {copy}")
            figures[key] = cycles
            continue
        match = SUMMARY_LINE.match(line)
        if match:
            summary = (int(match[1]), int(match[2]))
            continue
        if line.startswith("FAULT"):
            problems.append(line)
            continue

        # The simulator's own report lines start with "- "
        if line.startswith("- "):
            continue
        problems.append(f"unparsed line: {line}")

    if summary is None:
        problems.append("no SUMMARY line, so the bench did not finish")
    elif summary[1] != 0:
        problems.append(f"bench counted {summary[1]} faults")
    return figures, problems


def report(figures, problems):
    print(f"Latency in clk_fast cycles, FIFO output register to reorder SRAM write (budget {BUDGET})")
    print("link  " + "  ".join(f"out{j}  " for j in range(OUTPUTS)))
    misses = []
    for link in range(LINKS):
        cells = []
        for output in range(OUTPUTS):
            pair = []
            for copy in "AB":
                cycles = figures.get((link, output, copy))
                if cycles is None:
                    pair.append("--")
                    misses.append(f"no figure for link {link} output {output} copy {copy}")
                else:
                    pair.append(str(cycles))
                    if cycles > BUDGET:
                        misses.append(f"link {link} output {output} copy {copy}: {cycles} cycles, over {BUDGET}")
            cells.append("/".join(pair).ljust(6))
        print(f"{link:<4}  " + "  ".join(cells))

    for copy in "AB":
        seen = sorted({cycles for (_, _, c), cycles in figures.items() if c == copy})
        if seen:
            print(f"copy {copy}: {min(seen)} to {max(seen)} cycles, planned {PLANNED[copy]}")

    failures = problems + misses
    for problem in failures[:12]:
        print("FAIL " + problem)
    if len(failures) > 12:
        print(f"FAIL ... and {len(failures) - 12} more")
    expected = LINKS * OUTPUTS * 2
    print(f"{len(figures)} of {expected} figures, {len(problems) + len(misses)} failures")
    return not problems and not misses


def check(source_root, work, timeout):
    try:
        run_log = build_and_run(source_root, work, timeout)
        figures, problems = parse(run_log)
    except CheckError as error:
        print(f"FAIL {error}")
        return False
    return report(figures, problems)


# Self-test
# The broken copy sees the pair buffer's write pointer four clk_fast cycles
# late, which puts every copy over the budget.
SLOW_BUFFER_FROM = "  assign available = write_pointer != read_pointer;\n"
SLOW_BUFFER_TO = """  pointer_t write_seen [4];

  always_ff @(posedge clk_read) begin
    write_seen[0] <= write_pointer;
    write_seen[1] <= write_seen[0];
    write_seen[2] <= write_seen[1];
    write_seen[3] <= write_seen[2];
  end

  assign available = write_seen[3] != read_pointer;
"""


def self_test(work, timeout):
    broken = work / "broken"
    shutil.rmtree(broken, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", broken / "rtl")
    shutil.copytree(ROOT / "sim", broken / "sim")
    buffer = broken / "rtl" / "sfh_pair_buffer.sv"
    text = buffer.read_text()
    if text.count(SLOW_BUFFER_FROM) != 1:
        print("FAIL self-test: the pair buffer no longer has the line the broken copy replaces")
        return False
    buffer.write_text(text.replace(SLOW_BUFFER_FROM, SLOW_BUFFER_TO))

    print("== broken copy with a slow pair buffer, must fail")
    slow_failed = not check(broken, work / "broken_run", timeout)

    print("== its log with one figure taken out, must fail")
    broken_log = work / "broken_run" / "run.log"
    if not broken_log.is_file():
        print("FAIL self-test: the broken copy left no bench log")
        return False
    partial_log = work / "partial.log"
    lines = broken_log.read_text().splitlines()
    kept = [line for line in lines if not line.startswith("LATENCY link 3 output 5 copy B ")]
    if len(kept) != len(lines) - 1:
        print("FAIL self-test: the broken run has no single figure for link 3 output 5 copy B")
        return False

    # Put the planned figures back, so that only the missing one can fail
    kept = [re.sub(r"copy ([AB]) cycles \d+$", lambda match: f"copy {match[1]} cycles {PLANNED[match[1]]}", line)
            for line in kept]
    partial_log.write_text("\n".join(kept) + "\n")
    figures, problems = parse(partial_log)
    missing_failed = not report(figures, problems)

    passed = slow_failed and missing_failed
    print("self-test " + ("passed: both bad inputs failed" if passed else "FAILED: a bad input passed"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "latency")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each of build and run")
    parser.add_argument("--self-test", action="store_true", help="run on broken inputs and expect failure")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test(arguments.build.with_name(arguments.build.name + "_self_test"), arguments.timeout) else 1
    return 0 if check(ROOT, arguments.build, arguments.timeout) else 1


if __name__ == "__main__":
    sys.exit(main())
