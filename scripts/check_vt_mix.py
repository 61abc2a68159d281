#!/usr/bin/env python3
"""Fail when SLVT cells exceed their share of the standard cells in a placed DEF.

Usage: check_vt_mix.py DEF LIMIT_PCT

Fillers, tap cells and decaps are physical only and are not counted, and neither are
macros, which have no threshold voltage.
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_masters(path):
    counts = {}
    declared = None
    seen = 0
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                seen += 1
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    return declared, seen, counts


def main():
    if len(sys.argv) != 3:
        print("usage: check_vt_mix.py DEF LIMIT_PCT")
        return 2
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        declared, seen, counts = count_masters(path)
    except OSError as error:
        print(f"FAIL vt mix: cannot read {path} ({error})")
        return 1
    if declared is None or seen != declared or seen == 0:
        print(f"FAIL vt mix: {path} declares {declared} components, {seen} were read")
        return 1

    by_threshold = {"RVT": 0, "LVT": 0, "SLVT": 0}
    macros = 0
    unknown = set()
    for master, count in counts.items():
        if PHYSICAL.match(master):
            continue
        match = THRESHOLD.search(master)
        if match:
            by_threshold[NAMES[match.group(1)]] += count
        elif master.startswith("fake"):
            macros += count
        else:
            unknown.add(master)
    if unknown:
        print(f"FAIL vt mix: masters of no known threshold voltage: {', '.join(sorted(unknown))}")
        return 1

    total = sum(by_threshold.values())
    share = 100.0 * by_threshold["SLVT"] / total
    mix = ", ".join(f"{name} {count} ({100.0 * count / total:.1f} %)" for name, count in by_threshold.items())
    print(f"{total} standard cells and {macros} macros in {path}: {mix}")
    verdict = "pass" if share <= limit else "FAIL"
    print(f"{verdict} vt mix: SLVT {share:.1f} % of cells (at most {limit:g} %)")
    return 0 if share <= limit else 1


if __name__ == "__main__":
    sys.exit(main())
