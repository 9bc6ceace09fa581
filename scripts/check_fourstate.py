#!/usr/bin/env python3
"""Control outputs of the top must be known once the resets have acted, from an unknown start."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/fourstate/sfh_fourstate_tb.sv"
TOP = "sfh_fourstate_tb"
OUTPUTS = 8
CONTROLS = (["apb_pready", "apb_pslverr", "arr_phase", "arr_ready"]
            + [f"arr{j}_valid" for j in range(OUTPUTS)]
            + [f"arr{j}_eoe" for j in range(OUTPUTS)]
            + ["arr_clk"])

# scan pins left unknown, then tied to 0 as in functional mode
RUNS = [("scan pins unknown", ""), ("scan pins at 0", "+scan_zero")]

START_LINE = re.compile(r"^START unknown (\d+)$")
RELEASE_LINE = re.compile(r"^RELEASE (\d+)$")
WATCH_LINE = re.compile(r"^WATCH (\d+) (\d+)$")
KNOWN_LINE = re.compile(r"^OUTPUT (\w+) known ([01]+)$")
UNKNOWN_LINE = re.compile(r"^OUTPUT (\w+) unknown (\d+) first (\d+) as ([01xz]+)$")
DATA_LINE = re.compile(r"^DATA (\w+) (known|unknown)$")
SUMMARY_LINE = re.compile(r"^SUMMARY scan (zero|unknown) outputs (\d+) unknown (\d+)$")
BENCH_PREFIX = re.compile(r"^(START|RELEASE|WATCH|OUTPUT|DATA|SUMMARY)\b")


def file_list(source_root, work):
    design = json.loads((ROOT / "design.json").read_text())
    files = [source_root / name for name in design["files"]]
    files += sorted((source_root / "sim").glob("*.sv"))
    files.append(ROOT / BENCH)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise RuntimeError("missing source: " + ", ".join(missing))
    listing = work / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing


def parse(log_text):
    states = {}
    failures = []
    seen = set()
    for line in log_text.splitlines():
        if not BENCH_PREFIX.match(line):
            # The simulator's own lines pass, unless they tell of an error
            if re.search(r"\berror\b", line, re.IGNORECASE):
                failures.append(f"simulator: {line}")
            continue
        match = START_LINE.match(line)
        if match:
            seen.add("START")
            if int(match[1]) == 0:
                failures.append("no control output was unknown at the start, so the run did not start from X")
            continue
        match = RELEASE_LINE.match(line)
        if match:
            seen.add("RELEASE")
            states["RELEASE"] = f"resets released at {match[1]} ps"
            continue
        match = WATCH_LINE.match(line)
        if match:
            seen.add("WATCH")
            states["WATCH"] = f"outputs sampled from {match[1]} ps for {match[2]} clk_fast cycles"
            continue
        match = KNOWN_LINE.match(line)
        if match:
            states[match[1]] = f"known {match[2]}"
            continue
        match = UNKNOWN_LINE.match(line)
        if match:
            states[match[1]] = f"UNKNOWN in {match[2]} samples, first at {match[3]} ps as {match[4]}"
            failures.append(f"{match[1]} unknown after reset")
            continue
        match = DATA_LINE.match(line)
        if match:
            states[match[1]] = f"{match[2]} (data)"
            continue
        match = SUMMARY_LINE.match(line)
        if match:
            seen.add("SUMMARY")
            continue
        failures.append(f"unparsed line: {line}")

    for name in ("START", "RELEASE", "WATCH", "SUMMARY"):
        if name not in seen:
            failures.append(f"no {name} line, so the bench did not finish")
    for name in CONTROLS:
        if name not in states:
            failures.append(f"no state for {name}")
    return states, failures


def run(simulator, listing, plusargs, log_path, timeout):
    command = simulator.format(files=shlex.quote(str(listing)), top=TOP, plusargs=plusargs)
    arguments = shlex.split(command)
    if not arguments or shutil.which(arguments[0]) is None:
        raise RuntimeError(f"simulator not found: {command}")
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"simulation timed out after {timeout} s")
    log_path.write_text(result.stdout)
    return result.returncode, result.stdout


def check(simulator, source_root, work, timeout, runs=RUNS):
    work.mkdir(parents=True, exist_ok=True)
    passed = True
    found = []
    try:
        listing = file_list(source_root, work)
    except RuntimeError as error:
        print(f"FAIL {error}")
        return False, [str(error)]

    for label, plusargs in runs:
        print(f"== {label}")
        log_path = work / ("run_" + ("zero" if plusargs else "unknown") + ".log")
        try:
            status, text = run(simulator, listing, plusargs, log_path, timeout)
        except RuntimeError as error:
            print(f"FAIL {error}")
            passed = False
            found.append(str(error))
            continue
        states, failures = parse(text)
        if status != 0:
            failures.append(f"simulator exited with {status}, log in {log_path}")
        for name in ["RELEASE", "WATCH"] + CONTROLS:
            if name in states:
                print(f"  {name:12} {states[name]}")
        for name, state in states.items():
            if state.endswith("(data)"):
                print(f"  {name:12} {state}")
        for failure in failures:
            print(f"FAIL {failure}")
        passed = passed and not failures
        found += failures
    print("four-state check " + ("passed" if passed else "FAILED"))
    return passed, found


# Self-test
# The broken copy loses the reset of arr_phase, which then toggles from X.
PHASE_RESET = "      arr_phase_q <= 1'b0;\n"


def self_test(simulator, work, timeout):
    broken = work / "broken"
    shutil.rmtree(broken, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", broken / "rtl")
    shutil.copytree(ROOT / "sim", broken / "sim")
    top = broken / "rtl" / "sainfoin_hd.sv"
    text = top.read_text()
    if text.count(PHASE_RESET) != 1:
        print("FAIL self-test: the top no longer has the reset line the broken copy removes")
        return False
    top.write_text(text.replace(PHASE_RESET, ""))

    # Only the run with the scan pins at 0 is made, because the other one can
    # fail on arr_clk whatever the copy holds.
    print("== broken copy without the arr_phase reset, must fail on arr_phase")
    passed, found = check(simulator, broken, work / "broken_run", timeout, runs=RUNS[1:])
    failed = not passed and "arr_phase unknown after reset" in found
    print("self-test " + ("passed: the bad input failed" if failed else "FAILED: the bad input was not caught"))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "fourstate")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--self-test", action="store_true", help="run on a broken copy and expect failure")
    arguments = parser.parse_args()

    if arguments.self_test:
        work = arguments.build.with_name(arguments.build.name + "_self_test")
        return 0 if self_test(arguments.simulator, work, arguments.timeout) else 1
    passed, _ = check(arguments.simulator, ROOT, arguments.build, arguments.timeout)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
