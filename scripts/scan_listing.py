"""Scan chain listing for the chip's DFT: each chain traced through the final netlist from its
scan_in port to its scan_out port and held to the stitch order that layout recorded."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)[A-Za-z0-9]*_ASAP7")
INVERTER = re.compile(r"^(CKINV|INV)[A-Za-z0-9]*_ASAP7")
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7")
LATCH = re.compile(r"^DLLx\d+_ASAP7")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path, top):
    """Instances {name: (master, {pin: net})} and, for every net, its loads as (instance, pin)."""
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan listing: no module {top} in {path}")
    instances = {}
    loads = defaultdict(list)
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "assign":
            sys.exit(f"scan listing: assign statements are not read: {statement[:80]}")
        if keyword in ("", "input", "output", "inout", "wire"):
            continue
        found = INSTANCE.match(statement)
        if not found:
            continue
        master, name, body = found.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body + " ")}
        instances[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in ("A", "D", "SI"):
                loads[net].append((plain(name), pin))
    return instances, loads


def read_stitch_order(path):
    """chain -> list of (kind, instance, clock) in stitch order."""
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[2] not in ("scan", "lockup"):
            sys.exit(f"scan listing: {path}:{number}: unexpected line: {line}")
        chain, position, kind, name, clock = fields
        chains[int(chain)].append((int(position), kind, name, clock))
    result = {}
    for chain, cells in chains.items():
        cells.sort()
        if [cell[0] for cell in cells] != list(range(len(cells))):
            sys.exit(f"scan listing: chain {chain}: positions are not 0 to {len(cells) - 1}")
        result[chain] = [(kind, name, clock) for _, kind, name, clock in cells]
    return result


def next_stage(net, instances, loads, ports):
    """The scan element that a net reaches through buffers and inverters: (kind, name, inversions)."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            found.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if pin == "SI" and SCAN_CELL.match(master):
                found.append(("scan", name, inversions))
            elif pin == "D" and LATCH.match(master) and name.startswith("scan_lockup_"):
                found.append(("lockup", name, inversions))
            elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace(chain, instances, loads, scan_outs):
    """Elements of one chain from scan_in[chain], with the inversions ahead of each."""
    net = f"scan_in[{chain}]"
    elements = []
    total = 0
    for _ in range(len(instances)):
        found = next_stage(net, instances, loads, scan_outs)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            sys.exit(f"scan listing: chain {chain}: net {net} reaches {names}")
        kind, name, inversions = found[0]
        total += inversions
        if kind == "port":
            return elements, name, total
        master, pins = instances[name]
        elements.append((kind, name, master))
        output = "QN" if kind == "scan" else "Q"
        if output not in pins:
            sys.exit(f"scan listing: chain {chain}: {name} has no {output} connection")
        if kind == "scan":
            total += 1
        net = pins[output]
    sys.exit(f"scan listing: chain {chain}: no end found")


def segments(order):
    """Runs of scan cells of one clock: (clock, first position, last position, cells)."""
    runs = []
    for position, (kind, _, clock) in enumerate(order):
        if kind != "scan":
            continue
        if runs and runs[-1][0] == clock and runs[-1][2] == position - 1:
            runs[-1][2] = position
            runs[-1][3] += 1
        elif runs and runs[-1][0] == clock and order[position - 1][0] == "lockup":
            sys.exit(f"scan listing: a lockup latch between two cells of {clock}")
        else:
            runs.append([clock, position, position, 1])
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("stitch_order")
    parser.add_argument("out")
    parser.add_argument("--top", default="wqs")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist, args.top)
    stitched = read_stitch_order(args.stitch_order)
    if sorted(stitched) != list(range(args.chains)):
        sys.exit(f"scan listing: {args.stitch_order} lists chains {sorted(stitched)}, not 0 to {args.chains - 1}")
    scan_outs = {f"scan_out[{chain}]" for chain in range(args.chains)}

    summary = []
    details = []
    faults = []
    for chain in range(args.chains):
        elements, end, inversions = trace(chain, instances, loads, scan_outs)
        order = stitched[chain]
        traced = [(kind, name) for kind, name, _ in elements]
        recorded = [(kind, name) for kind, name, _ in order]
        if traced != recorded:
            first = next((index for index, pair in enumerate(zip(traced, recorded)) if pair[0] != pair[1]),
                         min(len(traced), len(recorded)))
            faults.append(f"chain {chain}: the netlist and the stitch order part at position {first}")
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end}")
            continue
        length = sum(1 for kind, _, _ in order if kind == "scan")
        runs = segments(order)
        latches = [(position, name, clock, elements[position][2])
                   for position, (kind, name, clock) in enumerate(order) if kind == "lockup"]
        polarity = "inverted" if inversions % 2 else "true"
        segment_text = ", ".join(f"{clock} {first}-{last} ({count})" for clock, first, last, count in runs)
        summary.append(f"  {chain:>5}  {f'scan_in[{chain}]':<12}  {f'scan_out[{chain}]':<13}  {length:>6}  "
                       f"{len(latches):>7}  {polarity:<8}  {segment_text}")
        details.append(f"chain {chain}: {length} cells, {inversions} inversions from scan_in[{chain}] to "
                       f"scan_out[{chain}]")
        for clock, first, last, count in runs:
            first_name = order[first][1]
            last_name = order[last][1]
            details.append(f"  segment {clock} positions {first} to {last}, {count} cells, "
                           f"first {first_name}, last {last_name}")
        for position, name, clock, master in latches:
            details.append(f"  lockup latch {name} ({master}) at position {position}, clocked by {clock}")
    if faults:
        sys.exit("scan listing:\n  " + "\n  ".join(faults))

    lines = [
        f"# scan chains of {args.top}, generated from the final layout by make views",
        "# Positions count from 0 at scan_in. Each scan cell drives the chain from its inverted output (QN),",
        "# so polarity tells whether scan_out shows the value shifted in at scan_in or its complement.",
        "# chain  scan_in       scan_out       length  lockups  polarity  segments: clock positions (cells)",
        *summary,
        "",
        *details,
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    total = sum(sum(1 for kind, _, _ in order if kind == "scan") for order in stitched.values())
    print(f"scan listing: {args.chains} chains, {total} cells, {args.out}")


if __name__ == "__main__":
    main()
