#!/usr/bin/env python3
"""Line and branch coverage of the RTL over the chip bench, the partition bench and the unit benches."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHIP_BENCH = "chip"
UNIT_BENCHES = "tb/unit/*_tb.sv"
# benches of the partition alone, listed for the sign-off beside the chip bench
PARTITION_CONFIG = "signoff/sfh_ingress.toml"
MIN_PCT = 90.0
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300

# The clock-phase run alone reaches about two thirds of the branches.
SHORT_RUN = "+test=phase"

# The unit benches name their runs in a case statement on +test=NAME.
UNIT_RUN = re.compile(r'^\s*"(\w+)"\s*:\s*test_\w+\s*\(\s*\)\s*;', re.MULTILINE)
FAULT_SWITCH = '$test$plusargs("fault")'

VERILATOR_OPTIONS = ["--binary", "--timing", "--coverage-line", "--coverage-user",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps"]


class CoverageError(Exception):
    pass


@dataclass
class Bench:
    name: str
    top: str
    files: list
    runs: list
    threads: int = 1
    fault_runs: list = field(default_factory=list)
    ends_with_verdict: bool = False


@dataclass
class Run:
    bench: str
    plusargs: list
    log: Path
    data: Path
    verdict: str = "not run"
    seconds: float = 0.0


# benches

def design(source_root):
    return json.loads((source_root / "design.json").read_text())


def design_files(source_root):
    files = [source_root / name for name in design(source_root)["files"]]
    files += sorted((source_root / "sim").glob("*.sv"))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CoverageError("missing source: " + ", ".join(missing))
    return files


def chip_bench(source_root):
    bench = design(source_root)["bench"]
    period = design(source_root)["clocks"][0]["period_ns"]
    files = [source_root / name for name in bench["files"] if not name.startswith("sim/")]
    runs = [entry.split() + [f"+period_ns={period}"] for entry in bench["plusargs"]]
    if not runs:
        raise CoverageError("design.json names no bench runs")
    return Bench(CHIP_BENCH, bench["top"], files, runs, threads=2, ends_with_verdict=True)


def unit_benches(source_root):
    benches = []
    for path in sorted(source_root.glob(UNIT_BENCHES)):
        text = path.read_text()
        names = UNIT_RUN.findall(text)
        if not names:
            raise CoverageError(f"{path.relative_to(source_root)}: no +test=NAME runs found")
        runs = [[f"+test={name}"] for name in names]
        faults = [run + ["+fault"] for run in runs] if FAULT_SWITCH in text else []
        benches.append(Bench(path.stem, path.stem, [path], runs, fault_runs=faults))
    if not benches:
        raise CoverageError(f"no unit benches match {UNIT_BENCHES}")
    return benches


def partition_benches(source_root):
    config = tomllib.loads((source_root / PARTITION_CONFIG).read_text())
    period = design(source_root)["clocks"][0]["period_ns"]
    benches = []
    for entry in config.get("extra_bench", []):
        files = [source_root / name for name in entry["files"]]
        runs = [arguments.split() + [f"+period_ns={period}"] for arguments in entry["plusargs"]]
        if not runs:
            raise CoverageError(f"{PARTITION_CONFIG}: {entry['top']} has no runs")
        benches.append(Bench(entry["top"], entry["top"], files, runs, ends_with_verdict=True))
    if not benches:
        raise CoverageError(f"{PARTITION_CONFIG} lists no partition bench")
    return benches


def all_benches(source_root):
    return [chip_bench(source_root)] + partition_benches(source_root) + unit_benches(source_root)


# builds, each skipped when its inputs and command are unchanged

# Sources are named relative to the checkout, which the coverage points keep.
def build_command(bench, source_root, work, jobs):
    return (["verilator"] + VERILATOR_OPTIONS + ["-j", str(min(bench.threads, jobs)), "--top-module", bench.top,
            "-Mdir", str(work / "obj"), "-o", bench.top]
            + [str(path.relative_to(source_root)) for path in design_files(source_root) + bench.files])


def inputs_digest(command, files):
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256((version + " ".join(command)).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def build_all(benches, source_root, build, jobs):
    if shutil.which("verilator") is None:
        raise CoverageError("verilator is not on PATH")
    waiting = []
    for bench in benches:
        work = build / "benches" / bench.name
        command = build_command(bench, source_root, work, jobs)
        digest = inputs_digest(command, design_files(source_root) + bench.files)
        stamp = work / "inputs.sha256"
        if stamp.is_file() and stamp.read_text() == digest and (work / "obj" / bench.top).is_file():
            print(f"build {bench.name}: unchanged")
            continue
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        waiting.append((bench, work, command, digest))

    # The chip bench first, since it takes longest
    running = []
    failures = []
    while waiting or running:
        in_use = sum(bench.threads for bench, *_ in running)
        while waiting and in_use + min(waiting[0][0].threads, jobs) <= jobs:
            bench, work, command, digest = waiting.pop(0)
            log = open(work / "build.log", "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=source_root)
            running.append((bench, work, digest, process, log, time.monotonic()))
            in_use += bench.threads
        time.sleep(1)
        for entry in list(running):
            bench, work, digest, process, log, started = entry
            elapsed = time.monotonic() - started
            if process.poll() is None and elapsed < BUILD_TIMEOUT:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                failures.append(f"build {bench.name}: timed out after {BUILD_TIMEOUT} s")
            elif process.returncode != 0:
                tail = (work / "build.log").read_text().splitlines()[-15:]
                failures.append(f"build {bench.name}: exit {process.returncode}\n  " + "\n  ".join(tail))
            else:
                (work / "inputs.sha256").write_text(digest)
                print(f"build {bench.name}: {elapsed:.0f} s")
            log.close()
            running.remove(entry)
    if failures:
        raise CoverageError("\n".join(failures))


# runs

def verdict(bench, log_text, status, ends_with_verdict=None):
    lines = [line for line in log_text.splitlines() if not line.startswith("- ")]
    if ends_with_verdict is None:
        ends_with_verdict = bench == CHIP_BENCH
    if ends_with_verdict:
        if "BENCH FAIL" in lines or any("%Error" in line for line in lines):
            return "fail"
        if lines and lines[-1] == "BENCH PASS" and status == 0:
            return "pass"
        return "no verdict"
    if status != 0 or any(line.startswith("FAIL") or "%Error" in line for line in lines):
        return "fail"
    if any(line == "PASS" or line.startswith("PASS ") for line in lines):
        return "pass"
    return "no verdict"


def run_all(benches, source_root, build, out, jobs, pick):
    runs = []
    for bench in benches:
        for plusargs in pick(bench):
            label = "_".join(arg.lstrip("+").split("=")[-1] for arg in plusargs if not arg.startswith("+period"))
            folder = out / "runs" / bench.name
            folder.mkdir(parents=True, exist_ok=True)
            runs.append(Run(bench.name, plusargs, folder / f"{label}.log", folder / f"{label}.dat"))

    pending = list(runs)
    active = []
    while pending or active:
        while pending and len(active) < jobs:
            run = pending.pop(0)
            run.data.unlink(missing_ok=True)
            binary = build / "benches" / run.bench / "obj" / bench_top(benches, run.bench)
            log = open(run.log, "w")
            command = [str(binary)] + run.plusargs + [f"+verilator+coverage+file+{run.data}"]
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=source_root)
            active.append((run, process, log, time.monotonic()))
        time.sleep(0.2)
        for entry in list(active):
            run, process, log, started = entry
            run.seconds = time.monotonic() - started
            if process.poll() is None and run.seconds < RUN_TIMEOUT:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                run.verdict = "timed out"
            else:
                log.flush()
                run.verdict = verdict(run.bench, run.log.read_text(errors="replace"), process.returncode,
                                      bench_of(benches, run.bench).ends_with_verdict)
            log.close()
            active.remove(entry)
    return runs


def bench_of(benches, name):
    return next(bench for bench in benches if bench.name == name)


def bench_top(benches, name):
    return bench_of(benches, name).top


# coverage points

POINT = re.compile(r"^C '(.*)' (\d+)$")


def read_points(path):
    """Points of one coverage file, keyed by source position and kind."""
    if not path.is_file():
        raise CoverageError(f"{path}: no coverage file")
    text = path.read_text(errors="replace")
    if not text.startswith("# SystemC::Coverage"):
        raise CoverageError(f"{path}: not a coverage file")
    points = {}
    for number, line in enumerate(text.splitlines()[1:], start=2):
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unreadable line")
        fields = {}
        for part in match[1].split("\x01"):
            if "\x02" in part:
                key, value = part.split("\x02", 1)
                fields[key] = value
        if not all(key in fields for key in ("f", "l", "t")):
            raise CoverageError(f"{path}:{number}: point without file, line or type")
        key = (fields["f"], int(fields["l"]), fields.get("n", ""), fields["t"], fields.get("o", ""))
        span = fields.get("S", "")
        previous = points.get(key, (span, 0))
        points[key] = (span, previous[1] + int(match[2]))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


def span_lines(span):
    lines = set()
    for part in filter(None, span.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def is_branch(key):
    # if and else arms and ?: arms are branch points; if-chain arms and case
    # items come as line points with their own comment
    return key[3] == "branch" or (key[3] == "line" and key[4] != "block")


@dataclass
class FileCoverage:
    lines: dict = field(default_factory=dict)
    branches: dict = field(default_factory=dict)


def merge(universe_files, other_files):
    """Counts over all files, on the points of the chip bench's build.

    Points are keyed by source position, so the instances of a module and
    the benches that build it count as one.
    """
    universe = {}
    for path in universe_files:
        for key, (span, count) in read_points(path).items():
            if key[0].startswith("rtl/"):
                old = universe.get(key, (span, 0))
                universe[key] = (span, old[1] + count)
    if not universe:
        raise CoverageError("no points in rtl/ from the chip bench")
    ignored = set()
    for path in other_files:
        for key, (span, count) in read_points(path).items():
            if not key[0].startswith("rtl/"):
                continue
            if key in universe:
                universe[key] = (universe[key][0], universe[key][1] + count)
            else:
                ignored.add(key)

    files = {}
    for key, (span, count) in universe.items():
        record = files.setdefault(key[0], FileCoverage())
        if is_branch(key):
            record.branches[(key[1], key[2], key[4])] = count
        for line in span_lines(span):
            record.lines[line] = record.lines.get(line, 0) + count
    return files, len(ignored)


def percent(covered, total):
    return 100.0 * covered / total if total else 100.0


def summarize(files, source_root, out):
    rows = []
    total_lines = covered_lines = total_branches = covered_branches = 0
    for name in sorted(files):
        record = files[name]
        lines = len(record.lines)
        lines_hit = sum(1 for count in record.lines.values() if count)
        branches = len(record.branches)
        branches_hit = sum(1 for count in record.branches.values() if count)
        total_lines += lines
        covered_lines += lines_hit
        total_branches += branches
        covered_branches += branches_hit
        rows.append((name, lines_hit, lines, branches_hit, branches))

    rtl = sorted(str(Path(name)) for name in design(source_root)["files"])
    without_points = [name for name in rtl if name not in files]

    text = [f"{'file':30s} {'lines':>11s} {'%':>6s} {'branches':>11s} {'%':>6s}"]
    for name, lines_hit, lines, branches_hit, branches in rows:
        branch_pct = f"{percent(branches_hit, branches):6.1f}" if branches else f"{'-':>6s}"
        text.append(f"{name:30s} {lines_hit:5d}/{lines:<5d} {percent(lines_hit, lines):6.1f} "
                    f"{branches_hit:5d}/{branches:<5d} {branch_pct}")
    text.append(f"{'total':30s} {covered_lines:5d}/{total_lines:<5d} {percent(covered_lines, total_lines):6.1f} "
                f"{covered_branches:5d}/{total_branches:<5d} {percent(covered_branches, total_branches):6.1f}")
    if without_points:
        text.append("no procedure or branch (not counted): " + ", ".join(Path(name).name for name in without_points))

    uncovered = []
    for name in sorted(files):
        source = (source_root / name).read_text().splitlines()
        record = files[name]
        for line in sorted(line for line, count in record.lines.items() if not count):
            uncovered.append(f"{name}:{line}: line: {source[line - 1].strip()}")
        for (line, column, comment) in sorted(key for key, count in record.branches.items() if not count):
            uncovered.append(f"{name}:{line}: {comment or 'branch'}: {source[line - 1].strip()}")
    (out / "uncovered.txt").write_text("".join(item + "\n" for item in uncovered))
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    return (percent(covered_lines, total_lines), percent(covered_branches, total_branches), text, uncovered)


def annotate(data_files, source_root, out):
    """Merged file and annotated sources from verilator_coverage, for reading."""
    if shutil.which("verilator_coverage") is None:
        raise CoverageError("verilator_coverage is not on PATH")
    merged = out / "merged.dat"
    command = ["verilator_coverage", "--write", str(merged)] + [str(path) for path in data_files]
    if subprocess.run(command, capture_output=True, cwd=source_root).returncode != 0:
        raise CoverageError("verilator_coverage could not merge the coverage files")
    annotated = out / "annotated"
    shutil.rmtree(annotated, ignore_errors=True)
    command = ["verilator_coverage", "--annotate", str(annotated), str(merged)]
    if subprocess.run(command, capture_output=True, cwd=source_root).returncode != 0:
        raise CoverageError("verilator_coverage could not annotate the sources")


def failed_runs(runs):
    """A run that fails fails the check, whether or not its coverage is counted."""
    return [f"run failed: {run.bench} {' '.join(run.plusargs[:1])}" for run in runs if run.verdict == "fail"]


def judge(line_pct, branch_pct, minimum):
    misses = []
    if line_pct < minimum:
        misses.append(f"line coverage {line_pct:.1f}% is under {minimum:.0f}%")
    if branch_pct < minimum:
        misses.append(f"branch coverage {branch_pct:.1f}% is under {minimum:.0f}%")
    return misses


# A unit bench stops on a failure before it writes its coverage file, so a
# failed run without one is left out of the figures, and listed.
def coverage_of(runs, source_root, out):
    broken = [run for run in runs if run.verdict in ("no verdict", "timed out")
              or (run.verdict != "fail" and not run.data.is_file())]
    if broken:
        raise CoverageError("runs without a result or a coverage file: "
                            + ", ".join(f"{run.bench} {' '.join(run.plusargs)} ({run.verdict})" for run in broken))
    measured = [run for run in runs if run.data.is_file()]
    chip = [run.data for run in measured if run.bench == CHIP_BENCH]
    others = [run.data for run in measured if run.bench != CHIP_BENCH]
    if not chip:
        raise CoverageError("no chip bench run")
    files, ignored = merge(chip, others)
    line_pct, branch_pct, table, uncovered = summarize(files, source_root, out)
    return line_pct, branch_pct, table, uncovered, ignored


# main check

def check(source_root, build, jobs, minimum):
    benches = all_benches(source_root)
    build_all(benches, source_root, build, jobs)
    runs = run_all(benches, source_root, build, build, jobs, lambda bench: bench.runs)

    print(f"{'bench':22s} {'run':28s} {'verdict':10s} seconds")
    for run in runs:
        arguments = " ".join(arg for arg in run.plusargs if not arg.startswith("+period"))
        print(f"{run.bench:22s} {arguments:28s} {run.verdict:10s} {run.seconds:6.1f}")
    failed = [run for run in runs if run.verdict == "fail"]

    line_pct, branch_pct, table, uncovered, ignored = coverage_of(runs, source_root, build)
    annotate([run.data for run in runs if run.data.is_file()], source_root, build)
    print()
    print("\n".join(table))
    if ignored:
        print(f"{ignored} points built only by unit benches, with their own parameters, are not counted")
    print(f"{len(uncovered)} uncovered lines and branches in {build / 'uncovered.txt'}")
    for item in uncovered:
        print("  " + item)
    print(f"FIGURE coverage_line_pct {line_pct:.1f}")
    print(f"FIGURE coverage_branch_pct {branch_pct:.1f}")
    for run in failed:
        counted = "counted in the figures" if run.data.is_file() else "no coverage file, left out of the figures"
        print(f"failing run: {run.bench} {' '.join(run.plusargs[:1])} ({counted})")
    return failed_runs(runs) + judge(line_pct, branch_pct, minimum)


# self-test

def self_test(source_root, build, jobs, minimum):
    """Bad inputs that must each be refused."""
    misses = []
    benches = all_benches(source_root)
    chip = benches[0]
    faulty = [bench for bench in benches if bench.fault_runs]
    if not faulty:
        misses.append("no unit bench has +fault runs")
    build_all([chip] + faulty, source_root, build, jobs)

    # one short chip run alone stays under the bar
    picked = [run for run in chip.runs if SHORT_RUN in run]
    if not picked:
        raise CoverageError(f"the chip bench has no {SHORT_RUN} run")
    short = run_all([chip], source_root, build, build / "self_test", 1, lambda bench: picked)
    try:
        line_pct, branch_pct, *_ = coverage_of(short, source_root, build / "self_test")
        found = judge(line_pct, branch_pct, minimum)
        print(f"one short run: lines {line_pct:.1f}%, branches {branch_pct:.1f}%: {'; '.join(found) or 'accepted'}")
        if not found:
            misses.append("a single short run passed the bar")
    except CoverageError as error:
        misses.append(f"the single short run could not be measured: {error}")

    # a run whose coverage file is missing, and one cut short
    broken = Run(short[0].bench, short[0].plusargs, short[0].log, build / "self_test" / "missing.dat", "pass")
    try:
        coverage_of([broken], source_root, build / "self_test")
        misses.append("a missing coverage file was accepted")
    except CoverageError as error:
        print(f"missing coverage file: {error}")
    cut = build / "self_test" / "cut.dat"
    lines = short[0].data.read_text().splitlines()
    cut.write_text("\n".join(lines[: len(lines) // 2]) + "\n" + lines[len(lines) // 2][:20] + "\n")
    broken = Run(short[0].bench, short[0].plusargs, short[0].log, cut, "pass")
    try:
        coverage_of([broken], source_root, build / "self_test")
        misses.append("a coverage file cut short was accepted")
    except CoverageError as error:
        print(f"coverage file cut short: {error}")

    # a failed run fails the check
    failing = Run(short[0].bench, short[0].plusargs, short[0].log, short[0].data, "fail")
    if not failed_runs([failing]):
        misses.append("a failed run was accepted")
    else:
        print(f"failed run: {failed_runs([failing])[0]}")

    # a run that ends without a verdict
    if verdict(CHIP_BENCH, "0.0 ns: run workload\n", 0) != "no verdict":
        misses.append("a chip run without BENCH PASS was taken as a verdict")
    if verdict("partition", "BENCH FAIL\nBENCH PASS\n", 0, True) != "fail":
        misses.append("a partition run with BENCH FAIL was taken as a pass")
    if verdict("unit", "test=x errors 0\n", 0) != "no verdict":
        misses.append("a unit run without PASS was taken as a verdict")

    # each model case fails with its fault forced
    for run in run_all(faulty, source_root, build, build / "self_test", jobs, lambda bench: bench.fault_runs):
        print(f"{run.bench} {' '.join(run.plusargs)}: {run.verdict}")
        if run.verdict != "fail":
            misses.append(f"{run.bench} {' '.join(run.plusargs)} did not fail with its fault forced")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "coverage")
    parser.add_argument("--source", type=Path, default=ROOT, help="checkout to measure (default: this one)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--min-pct", type=float, default=MIN_PCT)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    build = args.build.resolve()
    source_root = args.source.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if args.self_test:
            misses = self_test(source_root, build, args.jobs, args.min_pct)
            for miss in misses:
                print("SELF-TEST MISS: " + miss)
            print("coverage self-test " + ("failed" if misses else "passed"))
            return 1 if misses else 0
        misses = check(source_root, build, args.jobs, args.min_pct)
    except CoverageError as error:
        print(f"COVERAGE ERROR: {error}")
        return 1
    except (OSError, subprocess.SubprocessError) as error:
        print(f"COVERAGE ERROR: {error}")
        return 1
    for miss in misses:
        print("COVERAGE MISS: " + miss)
    print("coverage " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
