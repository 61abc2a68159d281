#!/usr/bin/env python3
"""Fail on negative flow slack or router markers that signoff/pending does not list.

Usage: check_flow_reports.py PENDING REPORT...

Each report is a stage summary with lines such as
"slow corner: setup WNS -18.0 ps, TNS -37.3 ps; hold WNS 25.0 ps, TNS 0.0 ps",
"shift fast: setup WNS ...", "after setup repair: worst setup slack 36.6 ps, ..."
and "detailed route: 0 violations". A negative slack passes only when PENDING
has a row keyed flow_slack, and router markers only with a row keyed flow_drc.
"""
import re
import sys

SUMMARY = re.compile(r"^(?P<corner>\w+(?: \w+)??)(?: corner)?: setup WNS (?P<setup>-?[\d.]+) ps, TNS -?[\d.]+ ps; "
                     r"hold WNS (?P<hold>-?[\d.]+) ps, TNS -?[\d.]+ ps$")
PLACED = re.compile(r"^after setup repair: worst setup slack (?P<setup>-?[\d.]+) ps")
MARKERS = re.compile(r"^detailed route: (?P<count>\d+) violations$")


def listed(pending_path, key):
    try:
        lines = open(pending_path).read().splitlines()
    except FileNotFoundError:
        return False
    return any(line.split()[:1] == [key] for line in lines if line.strip())


def main():
    if len(sys.argv) < 3:
        print("usage: check_flow_reports.py PENDING REPORT...")
        return 2
    pending = listed(sys.argv[1], "flow_slack")
    pending_markers = listed(sys.argv[1], "flow_drc")
    failed = 0
    for path in sys.argv[2:]:
        try:
            text = open(path).read().splitlines()
        except FileNotFoundError:
            print(f"FAIL {path}: report missing")
            failed += 1
            continue
        figures = []
        for line in text:
            match = SUMMARY.match(line.strip())
            if match:
                figures.append((f"{match['corner']} setup", float(match["setup"])))
                figures.append((f"{match['corner']} hold", float(match["hold"])))
                continue
            match = PLACED.match(line.strip())
            if match:
                figures.append(("placed setup", float(match["setup"])))
                continue
            match = MARKERS.match(line.strip())
            if match:
                count = int(match["count"])
                figures.append(("router markers", None))
                if count == 0:
                    print(f"pass {path}: no router marker")
                elif pending_markers:
                    print(f"open {path}: {count} router markers (listed as flow_drc in {sys.argv[1]})")
                else:
                    print(f"FAIL {path}: {count} router markers")
                    failed += 1
        if not figures:
            print(f"FAIL {path}: no slack line found")
            failed += 1
            continue
        for name, slack in figures:
            if slack is None:
                continue
            if slack >= 0:
                print(f"pass {path}: {name} {slack} ps")
            elif pending:
                print(f"open {path}: {name} {slack} ps (listed as flow_slack in {sys.argv[1]})")
            else:
                print(f"FAIL {path}: {name} {slack} ps")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
