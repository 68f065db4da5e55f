#!/usr/bin/env python3
"""Compare two build folders of the block stage by stage, file by file.

Usage: compare_builds.py BUILD_A BUILD_B

Each stage folder of BUILD_A (synth, floorplan, ..., final, views) is compared
with the one of the same name in BUILD_B: every file but the logs must exist
in both and be equal byte for byte. Logs hold run times, so they are listed
as equal or not and do not count. A report that differs only in lines that
give a run time in seconds on some threads, and a SPEF file that differs
only in the *DATE line of its header, count as equal and are listed. A stage
folder that is missing on either side, a stage without its result (aqp.odb,
or aqp.v, aqp.gds, aqp.lef) or a file on one side only fails the comparison.
Prints one line for each stage and ends with COMPARE PASS or COMPARE FAIL.
"""
import hashlib
import pathlib
import re
import sys

# Run-time lines of the stage reports ("run time  259 s on 1 thread"), and the date that the
# extractor writes into every SPEF header
RUN_TIME = re.compile(rb"^.*\b\d+ s (after start )?on \d+ threads?\b.*$", re.MULTILINE)
SPEF_DATE = re.compile(rb"\A(\*SPEF [^\n]*\n\*DESIGN [^\n]*\n)\*DATE \"[^\"\n]*\"\n")

STAGES = ["synth", "floorplan", "macros", "pins", "taps", "pdn", "scan", "place",
          "stitch", "cts", "groute", "route", "eco", "recover", "final", "views"]

# The file that shows a stage finished (aqp.odb where not named here)
REQUIRED = {"synth": "aqp.v", "final": "aqp.gds", "views": "aqp.lef"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def same_after(folders, name, offsets):
    """True when both files are equal from the given offsets on."""
    hashers = []
    for folder, offset in zip(folders, offsets):
        hasher = hashlib.sha256()
        with open(folder / name, "rb") as handle:
            handle.seek(offset)
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        hashers.append(hasher.hexdigest())
    return hashers[0] == hashers[1]


def spef_date_only(folders, name):
    """True when two SPEF files differ only in the *DATE line of their header."""
    heads = []
    for folder in folders:
        with open(folder / name, "rb") as handle:
            heads.append(SPEF_DATE.match(handle.read(4096)))
    if not all(heads) or heads[0].group(1) != heads[1].group(1):
        return False
    return same_after(folders, name, [head.end() for head in heads])


def files(folder):
    return sorted(p.relative_to(folder).as_posix() for p in folder.rglob("*") if p.is_file())


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    roots = [pathlib.Path(name) for name in sys.argv[1:]]
    failed = False
    first_difference = None
    for stage in STAGES:
        folders = [root / stage for root in roots]
        missing = [str(f) for f in folders if not f.is_dir()]
        if missing:
            print(f"{stage:10s} FAIL missing folder {' '.join(missing)}")
            failed = True
            first_difference = first_difference or stage
            continue
        lists = [files(f) for f in folders]
        if not lists[0] or not lists[1]:
            print(f"{stage:10s} FAIL empty folder")
            failed = True
            first_difference = first_difference or stage
            continue
        result = REQUIRED.get(stage, "aqp.odb")
        absent = [str(f / result) for f in folders if not (f / result).is_file()]
        if absent:
            print(f"{stage:10s} FAIL stage result missing: {' '.join(absent)}")
            failed = True
            first_difference = first_difference or stage
            continue
        only = sorted(set(lists[0]) ^ set(lists[1]))
        same, differ, times, dates, logs_same, logs_differ = [], [], [], [], 0, 0
        for name in sorted(set(lists[0]) & set(lists[1])):
            equal = digest(folders[0] / name) == digest(folders[1] / name)
            if not equal and name.endswith(".rpt"):
                texts = [RUN_TIME.sub(b"", (f / name).read_bytes()) for f in folders]
                if texts[0] == texts[1]:
                    times.append(name)
                    continue
            if not equal and name.endswith(".spef") and spef_date_only(folders, name):
                dates.append(name)
                continue
            if name.endswith(".log"):
                logs_same += equal
                logs_differ += not equal
            elif equal:
                same.append(name)
            else:
                differ.append(name)
        verdict = "FAIL" if (only or differ) else "same"
        line = f"{stage:10s} {verdict} {len(same)} files equal"
        if times:
            line += f"; equal but for run times: {' '.join(times)}"
        if dates:
            line += f"; equal but for the SPEF date: {' '.join(dates)}"
        if differ:
            line += f"; differ: {' '.join(differ)}"
        if only:
            line += f"; on one side only: {' '.join(only)}"
        line += f"; logs equal {logs_same}, differ {logs_differ}"
        print(line)
        if verdict == "FAIL":
            failed = True
            first_difference = first_difference or stage
    if failed:
        print(f"COMPARE FAIL: first stage that differs: {first_difference}")
        return 1
    print("COMPARE PASS: every stage's files equal, logs not judged, run-time lines and SPEF dates as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
