#!/usr/bin/env python3
"""Each level's jobs from the job log that make writes (scripts/job_record.py), as a
reStructuredText table for the run records: synthesis, layout stages, hand-off views and checks by
their minutes and peak memory, and the sign-off run by its start, end, minutes and peak memory.

usage: scripts/job_table.py JOB_LOG [TITLE] > OUT.inc

A job's level comes from its name: build/LEVEL/... for a layout stage, signoff-LEVEL for a sign-off
run, build/views/LEVEL/... for views, the synthesis folders for synthesis. Jobs of no level are
summed under "other". A job that failed is marked. A row that cannot be read stops the script.
"""
import csv
import datetime
import re
import sys

LEVELS = ["prx", "prx_eco", "prx_m1", "prx_eco_m1", "prx_compact", "prx_compact_east", "prx_fast",
          "prx_fast_east"]
SYNTHESIS = {"build/prx/synth/": "prx", "build/m1/synth/": "prx_m1", "build/compact/synth/": "prx_compact",
             "build/fast/synth/": "prx_fast"}
CHECK_PREFIX = {"prx_eco": "eco-", "prx_compact": "compact-", "prx_compact_east": "compact-east-",
                "prx_fast": "fast-", "prx_fast_east": "fast-east-"}
STAGE = re.compile(r"^build/(prx[a-z0-9_]*)/(?:[0-9]_[a-z_]+\.(?:odb|gds)|eco/)")


def fail(message):
    sys.exit(f"job table: {message}")


def when(text):
    return datetime.datetime.strptime(text, "%Y-%m-%dT%H:%M:%SZ")


def classify(name):
    for folder, level in SYNTHESIS.items():
        if name.startswith(folder):
            return level, "synthesis"
    if name.startswith("signoff-") and name[len("signoff-"):] in LEVELS:
        return name[len("signoff-"):], "sign-off"
    match = re.match(r"^build/views/(prx[a-z0-9_]*)/", name)
    if match and match.group(1) in LEVELS:
        return match.group(1), "views"
    match = STAGE.match(name)
    if match and match.group(1) in LEVELS:
        return match.group(1), "layout"
    for level in sorted(LEVELS, key=len, reverse=True):
        if name.endswith(level) or name.startswith(CHECK_PREFIX.get(level, "-")):
            return level, "checks"
    return "other", "checks"


def main(argv):
    if len(argv) not in (2, 3):
        fail("usage: job_table.py JOB_LOG [TITLE]")
    title = argv[2] if len(argv) == 3 else "Jobs of the run by level"
    rows = []
    try:
        with open(argv[1], newline="") as log:
            for row in csv.DictReader(log):
                try:
                    rows.append({"job": row["job"], "start": when(row["start"]), "end": when(row["end"]),
                                 "minutes": float(row["minutes"]), "peak": float(row["peak_gb"]),
                                 "exit": int(row["exit"])})
                except (KeyError, TypeError, ValueError) as error:
                    fail(f"unreadable row {row}: {error}")
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{argv[1]} holds no job")

    parts = {}
    for row in rows:
        level, kind = classify(row["job"])
        parts.setdefault((level, kind), []).append(row)

    def summary(level, kind):
        jobs = parts.get((level, kind), [])
        if not jobs:
            return "none"
        minutes = sum(job["minutes"] for job in jobs)
        peak = max(job["peak"] for job in jobs)
        failed = sum(1 for job in jobs if job["exit"] != 0)
        text = f"{minutes:.1f} min, {peak:.1f} GB"
        if kind == "sign-off":
            text = f"{jobs[0]['start']:%H:%M} to {jobs[-1]['end']:%H:%M}, " + text
        if failed:
            text += f", {failed} failed"
        return text

    first = min(row["start"] for row in rows)
    last = max(row["end"] for row in rows)
    kinds = ["synthesis", "layout", "views", "checks", "sign-off"]
    print(f".. {title}, written by scripts/job_table.py from the job log")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Level")
    for kind in kinds:
        print(f"     - {kind}")
    for level in LEVELS + ["other"]:
        if not any((level, kind) in parts for kind in kinds):
            continue
        print(f"   * - ``{level}``")
        for kind in kinds:
            print(f"     - {summary(level, kind)}")
    print()
    print(f"{len(rows)} jobs from {first:%Y-%m-%d %H:%M} to {last:%H:%M} UTC "
          f"({(last - first).total_seconds() / 60:.0f} minutes); minutes are summed over each "
          f"level's jobs of that kind and memory is the largest job's peak (resident memory of its "
          f"process tree).")


if __name__ == "__main__":
    main(sys.argv)
