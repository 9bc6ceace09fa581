#!/usr/bin/env python3
"""Checks that a layout rebuilt from a release's commit equals the release's own.

The DEF must match byte for byte. A GDS stream carries the time of writing
in its BGNLIB and BGNSTR records, so its digest is taken over every record
with those dates cleared; everything else must match byte for byte.
"""

import argparse
import hashlib
import struct
import sys
import tempfile
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


class BaseError(Exception):
    pass


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """sha256 over the records, dates of BGNLIB and BGNSTR cleared; the stream must end with ENDLIB."""
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise BaseError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise BaseError(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise BaseError(f"{path}: date record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
            dated += 1
        digest.update(record)
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise BaseError(f"{path}: no ENDLIB record")
    if data[offset:].strip(b"\0"):
        raise BaseError(f"{path}: data after ENDLIB")
    return digest.hexdigest(), dated


def read_sums(path):
    sums = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("def", "gds"):
            raise BaseError(f"{path}: line {number} not understood: {line}")
        sums[fields[0]] = fields[1]
    for kind in ("def", "gds"):
        if kind not in sums:
            raise BaseError(f"{path}: no {kind} line")
    return sums


def write_sums(path, def_path, gds_path, source):
    gds, _ = gds_digest(gds_path)
    Path(path).write_text(
        "# Written by scripts/check_base.py --write from " + source + ".\n"
        "# def: sha256 of the DEF; gds: sha256 of the GDS records, dates of\n"
        "# BGNLIB and BGNSTR cleared\n"
        f"def {def_digest(def_path)}\n"
        f"gds {gds}\n")


def check(def_path, gds_path, sums_path):
    """Failures as strings; empty when the base matches."""
    failures = []
    try:
        sums = read_sums(sums_path)
    except (OSError, BaseError) as error:
        return [str(error)]
    for path in (def_path, gds_path):
        if not Path(path).is_file():
            failures.append(f"{path}: missing")
    if failures:
        return failures
    actual = def_digest(def_path)
    print(f"def {actual} {'equal' if actual == sums['def'] else 'DIFFERENT'}")
    if actual != sums["def"]:
        failures.append(f"{def_path}: sha256 {actual}, the release has {sums['def']}")
    try:
        actual, dated = gds_digest(gds_path)
    except BaseError as error:
        return failures + [str(error)]
    print(f"gds {actual} {'equal' if actual == sums['gds'] else 'DIFFERENT'} ({dated} dated records cleared)")
    if actual != sums["gds"]:
        failures.append(f"{gds_path}: records differ from the release's beyond their dates")
    return failures


# Self-test

def gds_record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def small_gds(date, name=b"TOP\0", ended=True):
    stamp = struct.pack(">12H", *date)
    data = (gds_record(0x0002, struct.pack(">H", 600)) + gds_record(BGNLIB, stamp)
            + gds_record(0x0206, b"LIB\0") + gds_record(BGNSTR, stamp) + gds_record(0x0606, name)
            + gds_record(0x0700))
    if ended:
        data += gds_record(ENDLIB)
    return data


def self_test():
    cases = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        release_date = (2026, 12, 21, 22, 27, 0) * 2
        rebuild_date = (2026, 12, 22, 3, 10, 5) * 2
        (folder / "release.def").write_text("DESIGN top ;\nEND DESIGN\n")
        (folder / "release.gds").write_bytes(small_gds(release_date))
        write_sums(folder / "release.sums", folder / "release.def", folder / "release.gds", "a self-test case")
        variants = {
            "rebuilt, dates only differ": ("DESIGN top ;\nEND DESIGN\n", small_gds(rebuild_date), True),
            "a DEF one byte longer": ("DESIGN top ;\nEND DESIGN\n\n", small_gds(rebuild_date), False),
            "a structure renamed": ("DESIGN top ;\nEND DESIGN\n", small_gds(rebuild_date, b"TOQ\0"), False),
            "a GDS without ENDLIB": ("DESIGN top ;\nEND DESIGN\n", small_gds(rebuild_date, ended=False), False),
            "a GDS cut inside a record": ("DESIGN top ;\nEND DESIGN\n", small_gds(rebuild_date)[:-3], False),
        }
        for label, (def_text, gds_data, passes) in variants.items():
            (folder / "base.def").write_text(def_text)
            (folder / "base.gds").write_bytes(gds_data)
            failures = check(folder / "base.def", folder / "base.gds", folder / "release.sums")
            cases.append((label, passes, not failures, failures))
        failures = check(folder / "absent.def", folder / "base.gds", folder / "release.sums")
        cases.append(("a missing DEF", False, not failures, failures))
        (folder / "broken.sums").write_text("def 00\n")
        failures = check(folder / "base.def", folder / "base.gds", folder / "broken.sums")
        cases.append(("sums without a gds line", False, not failures, failures))
    wrong = 0
    for label, expected, passed, failures in cases:
        verdict = "as expected" if expected == passed else "WRONG"
        wrong += expected != passed
        print(f"self-test: {label}: {'passes' if passed else 'fails'} ({verdict}) {'; '.join(failures)}")
    if wrong:
        print(f"self-test failed: {wrong} cases")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--gds")
    parser.add_argument("--sums")
    parser.add_argument("--write", metavar="SOURCE", help="write the sums of --def and --gds, naming their source")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.def_path and args.gds and args.sums):
        parser.error("--def, --gds and --sums are needed")
    if args.write:
        write_sums(args.sums, args.def_path, args.gds, args.write)
        print(f"wrote {args.sums}")
        return 0
    failures = check(args.def_path, args.gds, args.sums)
    for failure in failures:
        print(f"check-base: {failure}")
    print("check-base " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
