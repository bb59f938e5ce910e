#!/usr/bin/env python3
"""Hold slack at ff per endpoint in two reports of scripts/hold_slacks.tcl, compared on the
worst endpoints of the second one, clock group by clock group."""
import re
import statistics
import sys

GROUP = re.compile(r"^min_delay/hold group (\S+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|\[(INFO|WARNING) [A-Z]+-\d+\] .*)$")


def read(path):
    slacks = {}
    group = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if match := GROUP.match(line):
                group = match.group(1)
            elif match := ENDPOINT.match(line.strip()):
                if group is None:
                    sys.exit(f"{path}: endpoint before any group: {line}")
                slacks[(group, match.group(1))] = float(match.group(4))
            elif not SKIPPED.match(line):
                sys.exit(f"{path}: unparsed line: {line}")
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_difference.py FLOW_REPORT SIGNOFF_REPORT COUNT")
    flow, signoff, count = read(sys.argv[1]), read(sys.argv[2]), int(sys.argv[3])
    print(f"{'group':<14} {'endpoints':>9} {'worst':>8} {'largest':>8} {'median':>8}  endpoint of the largest")
    for group in sorted({key[0] for key in signoff}):
        worst = sorted((slack, name) for (each, name), slack in signoff.items() if each == group)[:count]
        missing = [name for _, name in worst if (group, name) not in flow]
        if missing:
            sys.exit(f"{sys.argv[1]}: {len(missing)} endpoints of {group} missing, first {missing[0]}")
        differences = sorted((flow[(group, name)] - slack, name) for slack, name in worst)
        largest, name = differences[-1]
        median = statistics.median(difference for difference, _ in differences)
        print(f"{group:<14} {len(worst):>9} {worst[0][0]:>8.3f} {largest:>8.3f} {median:>8.3f}  {name}")


main()
