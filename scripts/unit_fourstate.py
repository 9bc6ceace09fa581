#!/usr/bin/env python3
"""Runs of the OVERFLOW counter's unit bench in the four-state simulator, from registers at X."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/unit/sfh_ingress_overflow_tb.sv"
TOP = "sfh_ingress_overflow_tb"
MODULE = "rtl/sfh_ingress_overflow.sv"
RUNS = ["fourstate", "powerup", "reset", "stopped"]

# Release 1.4's module leaves the copy unknown after reset and slow to clear,
# so both of these runs must fail on it through the bench's own verdict.
BAD_MODULE = "tests/cases/overflow_release_1.4.sv"
BAD_MODULE_FAILS = ["fourstate", "powerup"]

RESULT_LINE = re.compile(r"^test=(\w+) errors (\d+)$")
BENCH_ERROR = re.compile(r"^\d+\.\d+ ns ERROR ")
TOOL_ERROR = re.compile(r"\b(error|fatal)\b", re.IGNORECASE)


def file_list(module, work):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    if ROOT / MODULE not in files:
        raise RuntimeError(f"design.json no longer names {MODULE}")
    files = [module if path == ROOT / MODULE else path for path in files]
    files += sorted((ROOT / "sim").glob("*.sv"))
    files.append(ROOT / BENCH)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError("missing source: " + ", ".join(missing))
    listing = work / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing


def simulate(simulator, listing, name, work, timeout):
    command = simulator.format(files=shlex.quote(str(listing)), top=TOP, plusargs=f"+test={name}")
    arguments = shlex.split(command)
    if not arguments or shutil.which(arguments[0]) is None:
        raise RuntimeError(f"simulator not found: {command}")
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"timed out after {timeout} s")
    (work / f"{name}.log").write_text(result.stdout)
    return result.returncode, result.stdout


# A run passes on its own result line with no errors, PASS, exit 0 and no
# error line of the simulator's. The bench's error lines are its own and
# already counted in the result.
def judge(name, status, text):
    failures = []
    bench_errors = None
    results = 0
    passed_line = False
    for line in text.splitlines():
        if BENCH_ERROR.match(line):
            continue
        if line.startswith("test="):
            match = RESULT_LINE.match(line)
            if not match or match[1] != name:
                failures.append(f"unparsed result line: {line}")
                continue
            results += 1
            bench_errors = int(match[2])
            continue
        if line == "PASS":
            passed_line = True
            continue
        if TOOL_ERROR.search(line):
            failures.append(f"simulator: {line}")

    if results != 1:
        failures.append(f"{results} result lines, expected one")
    elif bench_errors:
        failures.append(f"the bench counted {bench_errors} errors")
    if not passed_line:
        failures.append("no PASS line")
    if status != 0:
        failures.append(f"simulator exited with {status}")
    return bench_errors, failures


def check(simulator, module, work, timeout, runs=RUNS):
    work.mkdir(parents=True, exist_ok=True)
    try:
        listing = file_list(module, work)
    except RuntimeError as error:
        print(f"FAIL {error}")
        return False, {}

    passed = True
    verdicts = {}
    for name in runs:
        try:
            status, text = simulate(simulator, listing, name, work, timeout)
        except RuntimeError as error:
            print(f"{name:10} FAIL {error}")
            passed = False
            verdicts[name] = None
            continue
        bench_errors, failures = judge(name, status, text)
        verdicts[name] = bench_errors
        print(f"{name:10} {'FAIL' if failures else 'pass'}, log in {work / (name + '.log')}")
        for line in [line for line in text.splitlines() if BENCH_ERROR.match(line)][:3]:
            print(f"  {line}")
        for failure in failures:
            print(f"  {failure}")
        passed = passed and not failures
    print("four-state unit runs " + ("passed" if passed else "FAILED"))
    return passed, verdicts


# The check on release 1.4's module must fail, and its fourstate and powerup
# runs must fail through their own error count rather than a broken tool.
def self_test(simulator, work, timeout):
    print(f"== {BAD_MODULE} in place of {MODULE}, must fail")
    passed, verdicts = check(simulator, ROOT / BAD_MODULE, work, timeout)
    missed = [name for name in BAD_MODULE_FAILS if not verdicts.get(name)]
    caught = not passed and not missed
    if missed:
        print("runs that did not fail on their own count: " + ", ".join(missed))
    print("self-test " + ("passed: the bad input failed" if caught else "FAILED: the bad input was not caught"))
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit_fourstate")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--self-test", action="store_true", help=f"run on {BAD_MODULE} and expect failure")
    arguments = parser.parse_args()
    build = arguments.build.resolve()

    if arguments.self_test:
        work = build.with_name(build.name + "_self_test")
        return 0 if self_test(arguments.simulator, work, arguments.timeout) else 1
    passed, _ = check(arguments.simulator, ROOT / MODULE, build, arguments.timeout)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
