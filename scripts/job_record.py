#!/usr/bin/env python3
"""Run one job of the build and record its start, end and peak memory.

    job_record.py LOG NAME -- COMMAND [ARGUMENT ...]

The command runs as a child; every second the resident memory of the child and all its
descendants is summed from /proc, and the largest sum is the job's peak. When the command ends, one
line goes to the CSV file LOG (created with a header if missing, appended under a lock, so that
jobs side by side can share it): the job's name, start and end in UTC, minutes, peak memory in GB
and exit status. The command's exit status is returned unchanged. A job that cannot be recorded
fails: an unreadable /proc or an unwritable LOG is an error, not a silent skip.
"""
import csv
import datetime
import fcntl
import os
import signal
import subprocess
import sys
import time

FIELDS = ["job", "start", "end", "minutes", "peak_gb", "exit"]
PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    """Resident bytes of root and all its descendants."""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as statm:
                resident = int(statm.read().split()[1]) * PAGE
        except (FileNotFoundError, ProcessLookupError, IndexError):
            continue  # the process ended while it was read
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = resident
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main(argv):
    if len(argv) < 5 or argv[3] != "--":
        sys.exit("usage: job_record.py LOG NAME -- COMMAND [ARGUMENT ...]")
    log, name, command = argv[1], argv[2], argv[4:]
    if not os.path.isdir("/proc/self"):
        sys.exit("job_record: no /proc, so the job's memory cannot be read")
    start = datetime.datetime.now(datetime.timezone.utc)
    child = subprocess.Popen(command)
    # make's interrupt reaches the whole foreground group; pass a terminate on as well
    signal.signal(signal.SIGTERM, lambda number, frame: child.terminate())
    peak = 0
    while child.poll() is None:
        peak = max(peak, tree_rss(child.pid))
        time.sleep(1)
    end = datetime.datetime.now(datetime.timezone.utc)
    row = {
        "job": name,
        "start": start.strftime("%Y-%m-%dT%H:%M:%SZ"),
        "end": end.strftime("%Y-%m-%dT%H:%M:%SZ"),
        "minutes": f"{(end - start).total_seconds() / 60:.1f}",
        "peak_gb": f"{peak / 1e9:.2f}",
        "exit": str(child.returncode),
    }
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "a", newline="") as out:
        fcntl.flock(out, fcntl.LOCK_EX)
        out.seek(0, os.SEEK_END)
        writer = csv.DictWriter(out, fieldnames=FIELDS)
        if out.tell() == 0:
            writer.writeheader()
        writer.writerow(row)
    return child.returncode if child.returncode >= 0 else 128 - child.returncode


if __name__ == "__main__":
    sys.exit(main(sys.argv))
