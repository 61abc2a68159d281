#!/usr/bin/env python3
"""Lists every register that bist_en reaches through logic alone and fails unless each is allowed.

bist_en is a static pin. Only its synchronizer's first flop and the collars' read strobes, which
the BIST controller's own access qualifies, may take it without a flop in between.

usage: check_bist_en.py NETLIST.json
"""
import json
import re
import sys

ALLOWED = [
    re.compile(r"(^|\.)u_bist_mode_sync\.meta$"),
    re.compile(r"\.bist_read$"),
]
PORT = "bist_en"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"check_bist_en: expected one top module, found {len(tops)}")
    module = design["modules"][tops[0]]
    if PORT not in module["ports"]:
        sys.exit(f"check_bist_en: no port {PORT} in {tops[0]}")

    # sinks of each bit, and the outputs of each cell
    sinks = {}
    outputs = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction is None:
                sys.exit(f"check_bist_en: cell {name} ({cell['type']}) gives no direction for {port}")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "input":
                    sinks.setdefault(bit, []).append((name, port))
                else:
                    outputs.setdefault(name, []).append(bit)

    # registers are named by the net on their output
    names = {}
    for net, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        for bit in entry["bits"]:
            if not isinstance(bit, str):
                names.setdefault(bit, net)

    def register_name(name):
        cell = module["cells"][name]
        bits = cell["connections"].get("Q", [])
        found = sorted({names[bit] for bit in bits if bit in names})
        return found[0] if found else name

    # walk the logic cone; registers, latches, clock gates and macros end it
    reached = {}
    seen = set()
    frontier = [bit for bit in module["ports"][PORT]["bits"] if not isinstance(bit, str)]
    while frontier:
        bit = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port in sinks.get(bit, []):
            kind = module["cells"][name]["type"]
            if kind.startswith("$") and not re.search(r"dff|dlatch|sr$|mem", kind):
                frontier.extend(outputs.get(name, []))
            else:
                label = register_name(name) if kind.startswith("$") else name
                reached.setdefault((label, kind), set()).add(port)

    registers = {key: ports for key, ports in reached.items() if key[1].startswith("$") or key[1].startswith("ICG")}
    macros = {key: ports for key, ports in reached.items() if key not in registers}
    refused = sorted(key for key in registers if not any(rule.search(key[0]) for rule in ALLOWED))
    allowed = len(registers) - len(refused)

    print(f"{PORT}: {len(registers)} registers reached through logic, {allowed} allowed, "
          f"{len(macros)} macro or cell instances reached")
    for name, kind in refused:
        print(f"refused {name} ({kind}, {','.join(sorted(registers[(name, kind)]))})")
    if not any(re.search(r"u_bist_mode_sync\.meta$", name) for name, _ in registers):
        print(f"refused: no synchronizer flop u_bist_mode_sync.meta takes {PORT}")
        refused.append(("u_bist_mode_sync.meta", "missing"))
    if refused:
        print(f"FAIL: {len(refused)} registers take {PORT} without its synchronizer")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
