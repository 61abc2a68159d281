"""Pin order of each edge of the block, from the final DEF, with the interface of each port
taken from the port tables of the interface document."""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "south", "west")
ALONG = {"north": "west to east", "south": "west to east", "west": "south to north"}


def read_interfaces(document):
    """Port name -> title of the section whose port table lists it."""
    lines = Path(document).read_text().splitlines()
    interfaces = {}
    title = None
    in_ports = False
    for number, line in enumerate(lines):
        underline = lines[number + 1] if number + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"=+", underline) and len(underline) >= len(line.strip()):
            in_ports = line.strip() == "Ports"
            title = None
            continue
        if in_ports and line.strip() and re.fullmatch(r"-+", underline):
            title = line.strip()
            continue
        match = re.match(r"\s*\* - (``\w+``(?:, ``\w+``)*)\s*$", line)
        if in_ports and title and match:
            for port in re.findall(r"``(\w+)``", match.group(1)):
                interfaces[port] = title
    if not interfaces:
        sys.exit(f"pin orders: no port tables found in {document}")
    return interfaces


def read_pins(def_file):
    """Die box in DEF units, units per micron, and every pin with direction, use, layer and
    the centre of its first shape."""
    units = None
    die = None
    pins = []
    entry = None
    in_pins = False
    with open(def_file) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text = line.strip()
                if text.startswith("- "):
                    fields = text.split()
                    entry = {"name": fields[1], "direction": None, "use": None, "layer": None,
                             "shape": None, "origin": None, "orient": None}
                    pins.append(entry)
                if entry is None:
                    continue
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match:
                    entry["direction"] = match.group(1)
                match = re.search(r"\+ USE (\w+)", text)
                if match:
                    entry["use"] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and entry["layer"] is None:
                    entry["layer"] = match.group(1)
                    entry["shape"] = [int(value) for value in match.groups()[1:]]
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match and entry["origin"] is None:
                    entry["origin"] = (int(match.group(1)), int(match.group(2)))
                    entry["orient"] = match.group(3)
    if units is None or die is None or not pins:
        sys.exit(f"pin orders: no units, die area or pins in {def_file}")
    return units, die, pins


def centre(pin):
    if pin["origin"] is None or pin["shape"] is None:
        sys.exit(f"pin orders: pin {pin['name']} is not placed")
    if pin["orient"] != "N":
        sys.exit(f"pin orders: pin {pin['name']} has orientation {pin['orient']}, only N is read")
    x0, y0, x1, y1 = pin["shape"]
    return pin["origin"][0] + (x0 + x1) / 2, pin["origin"][1] + (y0 + y1) / 2


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=lambda edge: (distances[edge], edge))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("interface_document")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="wqs")
    args = parser.parse_args()

    interfaces = read_interfaces(args.interface_document)
    units, die, pins = read_pins(args.def_file)

    by_edge = {edge: [] for edge in EDGES}
    faults = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = centre(pin)
        edge = edge_of(x, y, die)
        port = pin["name"].split("[")[0]
        if port not in interfaces:
            faults.append(f"{pin['name']}: no interface lists port {port}")
            continue
        if edge not in by_edge:
            faults.append(f"{pin['name']}: on the {edge} edge")
            continue
        by_edge[edge].append((pin, x / units, y / units, interfaces[port]))
    if faults:
        sys.exit("pin orders:\n  " + "\n  ".join(faults))

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for edge in EDGES:
        coordinate = 2 if edge == "west" else 1
        rows = sorted(by_edge[edge], key=lambda row: (row[coordinate], row[0]["name"]))
        if not rows:
            sys.exit(f"pin orders: no pins on the {edge} edge")
        name_width = max(len(row[0]["name"]) for row in rows)
        lines = [
            f"# pin order of {args.top}, {edge} edge, {ALONG[edge]}, generated from the final layout by make views",
            f"# {'order':>5}  {'pin':<{name_width}}  {'dir':<6}  {'x_um':>9}  {'y_um':>9}  layer  interface",
        ]
        for order, (pin, x, y, interface) in enumerate(rows, start=1):
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"])
            lines.append(f"  {order:>5}  {pin['name']:<{name_width}}  {direction:<6}  {x:>9.3f}  {y:>9.3f}  "
                         f"{pin['layer']:<5}  {interface}")
        path = out_dir / f"{args.top}_pins_{edge}.txt"
        path.write_text("\n".join(lines) + "\n")
        print(f"pin orders: {edge} {len(rows)} pins, {path}")


if __name__ == "__main__":
    main()
