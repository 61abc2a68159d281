#!/usr/bin/env python3
"""State clock skew and insertion delay from the final stage's reports.

Usage: check_clock_tree.py FINAL_REPORT_DIR SDC...

Fails when a report or a clock's figure is missing, and when an SDC limits the slew on
clock paths, since the clock-pin slew is not measured here.
"""
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CLOCKS = ("clk", "hclk")
FIGURE = re.compile(r"^\s*(-?[\d.]+)\s+(source latency|target latency|clock uncertainty|CRPR|setup skew)\b")
LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$")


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


def clock_path_slew_limits(sdc_files):
    limits = []
    for path in sdc_files:
        text = Path(path).read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if words[:1] == ["set_max_transition"] and "-clock_path" in words:
                limits.append(f"{path}: {' '.join(words)}")
    return limits


def main():
    if len(sys.argv) < 3:
        print("usage: check_clock_tree.py FINAL_REPORT_DIR SDC...")
        return 2
    report_dir = Path(sys.argv[1])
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

    # clock-pin slew is an own check only where the SDC limits it
    missing = [path for path in sys.argv[2:] if not Path(path).exists()]
    if missing:
        print(f"FAIL constraints missing: {' '.join(missing)}")
        failed += 1
    limits = clock_path_slew_limits([path for path in sys.argv[2:] if Path(path).exists()])
    if limits:
        for limit in limits:
            print(f"FAIL clock-path slew limit set but not measured on the final layout: {limit}")
        failed += 1
    elif not missing:
        print(f"info no set_max_transition -clock_path in {len(sys.argv) - 2} SDC files, so no clock-pin slew check")

    if failed:
        print(f"FAIL clock tree: {failed} faults")
    else:
        print(f"pass clock tree: skew and insertion delay of {' and '.join(CLOCKS)} read for {', '.join(MODES)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
