#!/usr/bin/env python3
"""Check the clock trees of the final layout: skew, insertion delay and clock-pin slew.

Usage: check_clock_tree.py FINAL_REPORT_DIR MODE_SDC...

Each MODE_SDC is named after its mode (func.sdc, shift.sdc, bist.sdc).
"""
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CLOCKS = ("clk", "hclk")
CORNERS = ("slow", "fast")
KINDS = ("buffer", "gate", "logic", "register", "latch", "macro")
FIGURE = re.compile(r"^\s*(-?[\d.]+)\s+(source latency|target latency|clock uncertainty|CRPR|setup skew)\b")
LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$")
SOURCE = re.compile(r"^source\s+\$constraints/(\S+)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SHOWN = 5


def clock_blocks(text):
    blocks = {}
    name = None
    for line in text.splitlines():
        match = re.match(r"^Clock (\S+)$", line)
        if match:
            name = match.group(1)
            blocks.setdefault(name, [])
        elif name is not None:
            blocks[name].append(line)
    return blocks


def setup_skew(path):
    figures = {}
    for clock, lines in clock_blocks(path.read_text()).items():
        values = {}
        for line in lines:
            match = FIGURE.match(line)
            if match:
                values[match.group(2)] = float(match.group(1))
        if "setup skew" in values:
            figures[clock] = values
    return figures


def insertion_delay(path):
    figures = {}
    for clock, lines in clock_blocks(path.read_text()).items():
        rise = False
        for line in lines:
            if line.strip() == "rise -> rise":
                rise = True
            match = LATENCY.match(line)
            if rise and match:
                figures[clock] = (float(match.group(1)), float(match.group(2)))
                break
    return figures


def sdc_lines(path, faults, seen=None):
    """The commands of an SDC and of the constraint files that it sources, in reading order."""
    seen = set() if seen is None else seen
    if path in seen:
        faults.append(f"{path} is sourced twice")
        return []
    seen.add(path)
    if not path.exists():
        faults.append(f"{path} is missing")
        return []
    lines = []
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "source":
            match = SOURCE.match(" ".join(words))
            if match:
                lines.extend(sdc_lines(path.parent / match.group(1), faults, seen))
            elif not words[1].startswith("/"):
                faults.append(f"{path}: unread source line: {line.strip()}")
            continue
        lines.append((path, words))
    return lines


def clock_path_limits(sdc):
    """Clock-path slew limit of each clock in ps, the last one set winning."""
    faults = []
    limits = {}
    for path, words in sdc_lines(sdc, faults):
        if words[0] != "set_max_transition":
            continue
        flags = [word for word in words[1:] if word.startswith("-") and not NUMBER.match(word)]
        rest = [word for word in words[1:] if word not in flags]
        if "-data_path" in flags and "-clock_path" not in flags:
            continue
        if set(flags) - {"-clock_path", "-data_path"} or not rest or not NUMBER.match(rest[0]):
            faults.append(f"{path}: unread limit: {' '.join(words)}")
            continue
        objects = " ".join(rest[1:])
        if objects == "[all_clocks]":
            names = list(CLOCKS)
        else:
            match = re.match(r"^\[get_clocks\s+\{?([^{}\[\]]+?)\}?\]$", objects)
            if not match:
                if "-clock_path" in flags:
                    faults.append(f"{path}: unread clocks: {' '.join(words)}")
                continue
            names = match.group(1).split()
        for name in names:
            limits[name] = float(rest[0])
    return limits, faults


def read_slews(path, mode):
    """Rows of a clock-tree slew report: (corner, clock, kind, pin, limit, slew), None where absent."""
    lines = path.read_text().splitlines()
    header = f"clock-tree slew, mode {mode}: corner clock kind pin limit_ps slew_ps"
    if not lines or lines[0] != header:
        return [], [f"{path}: first line is not '{header}'"]
    rows = []
    faults = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if (len(fields) != 6 or fields[0] not in CORNERS or fields[1] not in CLOCKS or fields[2] not in KINDS
                or not all(NUMBER.match(value) or value == "none" for value in fields[4:])):
            faults.append(f"{path}:{number}: unread line: {line}")
            continue
        limit, slew = (None if value == "none" else float(value) for value in fields[4:])
        rows.append((fields[0], fields[1], fields[2], fields[3], limit, slew))
    return rows, faults


def check_slews(report_dir, sdc, mode):
    """Clock-pin slew of one mode against its SDC's limits; returns the number of faults."""
    failed = 0
    limits, faults = clock_path_limits(sdc)
    for fault in faults:
        print(f"FAIL {mode}: {fault}")
    failed += len(faults)
    for clock in CLOCKS:
        if clock not in limits:
            print(f"FAIL {mode} {clock}: no set_max_transition -clock_path in {sdc} or the files it sources")
            failed += 1

    path = report_dir / f"clock_slew_{mode}.txt"
    if not path.exists():
        print(f"FAIL {mode}: no clock-tree slew report {path}")
        return failed + 1
    rows, faults = read_slews(path, mode)
    for fault in faults[:SHOWN]:
        print(f"FAIL {mode}: {fault}")
    if faults:
        print(f"FAIL {mode}: {len(faults)} unread lines in {path}")
        failed += 1

    counts = {}
    for corner in CORNERS:
        for clock in CLOCKS:
            chosen = [row for row in rows if row[0] == corner and row[1] == clock]
            counts[(corner, clock)] = len(chosen)
            if not any(row[2] == "register" for row in chosen):
                print(f"FAIL {mode} {corner} {clock}: no register clock pin in {path}")
                failed += 1
                continue
            if clock not in limits:
                continue
            limit = limits[clock]
            unmeasured = [row for row in chosen if row[5] is None]
            over = [row for row in chosen if row[5] is not None and row[5] > min(limit, row[4])]
            unapplied = [row for row in chosen if row[4] is not None and row[4] > limit + 0.05]
            for row in unmeasured[:SHOWN]:
                print(f"FAIL {mode} {corner} {clock}: {row[2]} pin {row[3]} has no slew check")
            for row in over[:SHOWN]:
                print(f"FAIL {mode} {corner} {clock}: {row[2]} pin {row[3]} slew {row[5]:.1f} ps "
                      f"over the limit of {min(limit, row[4]):.1f} ps")
            for row in unapplied[:SHOWN]:
                print(f"FAIL {mode} {corner} {clock}: {row[2]} pin {row[3]} timed against {row[4]:.1f} ps, "
                      f"not the SDC's {limit:.1f} ps")
            if unmeasured or over or unapplied:
                print(f"FAIL {mode} {corner} {clock}: {len(over)} pins over {limit:.1f} ps, "
                      f"{len(unmeasured)} without a slew check, {len(unapplied)} against another limit")
                failed += 1
            for kind in KINDS:
                measured = [row for row in chosen if row[2] == kind and row[5] is not None]
                if measured:
                    worst = max(measured, key=lambda row: row[5])
                    print(f"info {mode} {corner} {clock}: {len(measured)} {kind} pins, "
                          f"worst slew {worst[5]:.1f} ps at {worst[3]}, limit {limit:.1f} ps")
    for clock in CLOCKS:
        if len({counts[(corner, clock)] for corner in CORNERS}) > 1:
            print(f"FAIL {mode} {clock}: the corners list different numbers of pins "
                  f"({', '.join(f'{corner} {counts[(corner, clock)]}' for corner in CORNERS)})")
            failed += 1
    return failed


def main():
    if len(sys.argv) < 3:
        print("usage: check_clock_tree.py FINAL_REPORT_DIR MODE_SDC...")
        return 2
    report_dir = Path(sys.argv[1])
    sdcs = {Path(path).stem: Path(path) for path in sys.argv[2:]}
    failed = 0

    # insertion delay, rising edge at the clock pins
    path = report_dir / "clock_skew.txt"
    delays = insertion_delay(path) if path.exists() else {}
    for clock in CLOCKS:
        if clock in delays:
            low, high = delays[clock]
            print(f"info {clock}: insertion delay {low:.1f} to {high:.1f} ps, spread {high - low:.1f} ps ({path})")
        else:
            print(f"FAIL {clock}: no insertion delay in {path}")
            failed += 1

    # setup skew per mode, with uncertainty and CRPR as the timer counts them
    for mode in MODES:
        path = report_dir / f"clock_skew_{mode}.txt"
        figures = setup_skew(path) if path.exists() else {}
        for clock in CLOCKS:
            if clock not in figures:
                print(f"FAIL {mode} {clock}: no setup skew in {path}")
                failed += 1
                continue
            values = figures[clock]
            print(f"info {mode} {clock}: setup skew {values['setup skew']:.1f} ps "
                  f"(latency {values.get('source latency', 0):.1f} against {-values.get('target latency', 0):.1f} ps, "
                  f"uncertainty {values.get('clock uncertainty', 0):.1f}, CRPR {values.get('CRPR', 0):.1f})")

    # clock-pin slew per mode and corner against the mode's own limit
    for name in sorted(set(sdcs) - set(MODES)):
        print(f"FAIL {sdcs[name]}: not the SDC of a mode ({', '.join(MODES)})")
        failed += 1
    for mode in MODES:
        if mode not in sdcs:
            print(f"FAIL {mode}: no SDC given")
            failed += 1
            continue
        failed += check_slews(report_dir, sdcs[mode], mode)

    if failed:
        print(f"FAIL clock tree: {failed} faults")
    else:
        print(f"pass clock tree: skew, insertion delay and clock-pin slew of {' and '.join(CLOCKS)} "
              f"read for {', '.join(MODES)} at the {' and '.join(CORNERS)} corners")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
