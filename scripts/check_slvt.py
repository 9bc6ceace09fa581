#!/usr/bin/env python3
"""SLVT share of the standard cells in gate netlists, by threshold flavour."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_NETLISTS = [ROOT / "build/sainfoin_hd/synth/sainfoin_hd.v",
                    ROOT / "build/sfh_ingress/synth/sfh_ingress.v"]
LIMIT = 0.35
FLAVOURS = ["R", "L", "SL", "SRAM"]
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}

ASAP7_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "specparam"}
IDENTIFIER = r"(?:[A-Za-z_][\w$]*|\\\S+)"
MODULE_HEAD = re.compile(rf"^module\s+({IDENTIFIER})")
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.DOTALL)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)


def read_modules(path):
    """Instance counts by cell or module name, for each module in the file."""
    text = strip_comments(path.read_text())
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        statements = [statement.strip() for statement in chunk.split(";")]
        statements = [statement for statement in statements if statement]
        if not statements:
            continue
        head = MODULE_HEAD.match(statements[0])
        if not head:
            raise NetlistError(f"{path}: text outside a module: {statements[0][:80]}")
        name = head[1]
        instances = Counter()
        for statement in statements[1:]:
            first_word = statement.split(None, 1)[0]
            if first_word in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}: unparsed statement in {name}: {statement[:80]}")
            instances[match[1]] += 1
        modules[name] = instances
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flatten(name, modules, memo):
    """Standard cells by flavour, physical-only cells and other instances below one module."""
    if name in memo:
        return memo[name]
    flavours = Counter()
    physical = Counter()
    others = Counter()
    for cell, count in modules[name].items():
        if cell in modules:
            sub_flavours, sub_physical, sub_others = flatten(cell, modules, memo)
            for counter, sub in ((flavours, sub_flavours), (physical, sub_physical), (others, sub_others)):
                for key, value in sub.items():
                    counter[key] += value * count
            continue
        match = ASAP7_CELL.search(cell)
        if match:
            if match[1] not in FLAVOURS:
                raise NetlistError(f"cell {cell} has an unknown threshold flavour {match[1]}")
            if PHYSICAL_ONLY.match(cell):
                physical[cell] += count
            else:
                flavours[match[1]] += count
        elif "ASAP7" in cell.upper():
            raise NetlistError(f"cell {cell} looks like a kit cell but has no flavour suffix")
        else:
            others[cell] += count
    memo[name] = (flavours, physical, others)
    return memo[name]


def check_netlist(path, blocks=None):
    """Check every module of one netlist. Blocks read from earlier netlists are
    added into a module that instantiates them, as a further level."""
    print(f"== {path}")
    if not path.is_file():
        print(f"FAIL netlist not found: {path}")
        return False
    try:
        modules = read_modules(path)
        memo = {}
        levels = [(name, flatten(name, modules, memo)) for name in modules]
    except NetlistError as error:
        print(f"FAIL {error}")
        return False
    if blocks is not None:
        blocks.update(memo)
        for name, (flavours, physical, others) in list(levels):
            inside = {cell: count for cell, count in others.items() if cell in blocks and cell not in modules}
            if not inside:
                continue
            combined = Counter(flavours)
            remaining = Counter(others)
            for cell, count in inside.items():
                for flavour, value in blocks[cell][0].items():
                    combined[flavour] += value * count
                del remaining[cell]
            levels.append((f"{name} with blocks", (combined, physical, remaining)))

    passed = True
    print(f"  {'module':24} {'cells':>8} " + " ".join(f"{FLAVOUR_NAMES[f]:>8}" for f in FLAVOURS) + "  SLVT share")
    for name, (flavours, physical, others) in levels:
        total = sum(flavours.values())
        if total == 0:
            if others:
                print(f"  {name:24} no standard cells, only {dict(others)}")
                continue
            print(f"FAIL {name} has no standard cells")
            passed = False
            continue
        share = flavours["SL"] / total
        verdict = "over" if share > LIMIT else "within"
        print(f"  {name:24} {total:>8} " + " ".join(f"{flavours[f]:>8}" for f in FLAVOURS)
              + f"  {share:6.1%} ({verdict} {LIMIT:.0%})")
        if physical:
            print(f"  {'':24} physical-only cells, not counted: {sum(physical.values())}")
        if others:
            listed = ", ".join(f"{cell} x{count}" for cell, count in sorted(others.items()))
            print(f"  {'':24} macros and blocks, not counted: {listed}")
        if share > LIMIT:
            print(f"FAIL {name}: SLVT share {share:.1%} is over {LIMIT:.0%}")
            passed = False
    return passed


# Self-test
# Each case must give the verdict its name says. The last path is never
# written, to see that a missing netlist fails.
SELF_TEST_CASES = [("tests/cases/slvt_under_share.v", True),
                   ("tests/cases/slvt_over_share.v", False),
                   ("tests/cases/slvt_over_share_in_submodule.v", False),
                   ("tests/cases/slvt_unparsed.v", False),
                   ("tests/cases/slvt_never_written.v", False)]


def self_test():
    passed = True
    for case, expected in SELF_TEST_CASES:
        result = check_netlist(ROOT / case)
        if result != expected:
            print(f"self-test: {case} gave {'pass' if result else 'fail'}, expected {'pass' if expected else 'fail'}")
            passed = False
    print("self-test " + ("passed: every case gave its verdict" if passed else "FAILED"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", type=Path, help="gate netlists, a top before the blocks it holds (default: both synthesized levels)")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    # Blocks first, so that a top that instantiates them is also counted whole
    netlists = arguments.netlists or DEFAULT_NETLISTS
    blocks = {}
    results = [check_netlist(path, blocks) for path in reversed(netlists)]
    print("SLVT check " + ("passed" if all(results) else "FAILED"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
