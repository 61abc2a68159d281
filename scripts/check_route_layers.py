#!/usr/bin/env python3
"""Fail when a routed DEF uses a layer that the layer plan keeps for others.

Usage: check_route_layers.py DEF TECH_LEF TOP_SIGNAL_LAYER SUPPLY_LAYER...

Every wire and via of a signal net must stay at or below TOP_SIGNAL_LAYER; each supply net
(USE POWER or GROUND) must have wires on every SUPPLY_LAYER and its pins on the last one.
"""
import re
import sys


def routing_layers(tech_lef):
    layers = []
    vias = {}
    layer = None
    via = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and via is None and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer is not None and words[1] == "ROUTING":
            layers.append(layer)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[:1] == ["VIA"] and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif via is not None and words[:1] == ["LAYER"]:
            vias[via].add(words[1].rstrip(";"))
        elif via is not None and words == ["END", via]:
            via = None
    return layers, vias


def def_sections(path):
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                    section = words[0]
                    yield section, "declared", int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, "statement", statement
                statement = []


def main():
    if len(sys.argv) < 5:
        print("usage: check_route_layers.py DEF TECH_LEF TOP_SIGNAL_LAYER SUPPLY_LAYER...")
        return 2
    def_path, tech_lef, top_signal = sys.argv[1:4]
    supply_layers = sys.argv[4:]
    try:
        layers, vias = routing_layers(tech_lef)
    except OSError as error:
        print(f"FAIL route layers: cannot read {tech_lef} ({error})")
        return 1
    if top_signal not in layers or any(layer not in layers for layer in supply_layers):
        print(f"FAIL route layers: {top_signal} or {' '.join(supply_layers)} is no routing layer of {tech_lef}")
        return 1
    allowed = set(layers[:layers.index(top_signal) + 1])

    declared = {}
    counted = {"NETS": 0, "SPECIALNETS": 0}
    signal_faults = {}
    supply_wires = {}
    supply_pins = {}
    unrouted = 0
    try:
        for section, kind, value in def_sections(def_path):
            if kind == "declared":
                declared[section] = value
                continue
            words = value
            if section == "VIAS":
                vias[words[1]] = {word for word in words if re.fullmatch(r"M\d+", word)}
            elif section == "PINS":
                text = " ".join(words)
                if re.search(r"\+ USE (POWER|GROUND)", text):
                    net = re.search(r"\+ NET (\S+)", text).group(1)
                    supply_pins.setdefault(net, set()).update(re.findall(r"\+ LAYER (\S+)", text))
            elif section in ("NETS", "SPECIALNETS"):
                counted[section] += 1
                name = words[1]
                used = set()
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                        used.add(words[index + 1])
                    elif word in vias:
                        used.update(vias[word])
                text = " ".join(words)
                if section == "SPECIALNETS" and re.search(r"\+ USE (POWER|GROUND)", text):
                    supply_wires[name] = used
                elif section == "NETS":
                    terminals = text.split("+", 1)[0].count("(")
                    if terminals > 1 and not used & set(layers):
                        unrouted += 1
                    outside = (used & set(layers)) - allowed
                    if outside:
                        signal_faults[name] = sorted(outside)
    except (OSError, AttributeError, IndexError) as error:
        print(f"FAIL route layers: cannot read {def_path} ({error})")
        return 1

    failed = 0
    for section in ("NETS", "SPECIALNETS", "PINS"):
        if section not in declared:
            print(f"FAIL route layers: no {section} section in {def_path}")
            failed += 1
    for section, count in counted.items():
        if section in declared and count != declared[section]:
            print(f"FAIL route layers: {section} declares {declared[section]}, {count} were read")
            failed += 1

    verdict = "FAIL" if signal_faults or unrouted else "pass"
    examples = ", ".join(f"{name} on {'/'.join(found)}" for name, found in list(signal_faults.items())[:5])
    print(f"{verdict} route layers: {counted['NETS']} signal nets at or below {top_signal} "
          f"({len(signal_faults)} above{': ' + examples if examples else ''}; "
          f"{unrouted} with two or more terminals and no wire)")
    failed += bool(signal_faults) + bool(unrouted)

    if not supply_wires:
        print("FAIL route layers: no supply net in SPECIALNETS")
        failed += 1
    for net, used in sorted(supply_wires.items()):
        missing = [layer for layer in supply_layers if layer not in used]
        pins = supply_pins.get(net, set())
        good = not missing and pins == {supply_layers[-1]}
        print(f"{'pass' if good else 'FAIL'} route layers: {net} wires on {' '.join(sorted(used & set(layers)))}, "
              f"pins on {' '.join(sorted(pins)) or 'none'} (needs {' '.join(supply_layers)}, pins on {supply_layers[-1]})")
        failed += not good
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
