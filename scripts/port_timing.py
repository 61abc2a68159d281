"""Port timing of the block's timing model against the block's own timing on the final layout:
the wrapper netlist that holds one instance of the model, and the comparison report."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = (
    ("input_setup", "input setup requirement"),
    ("input_hold", "input hold requirement"),
    ("output_max", "output delay, latest"),
    ("output_min", "output delay, earliest"),
)
LIMIT_PS = 5.0
LIMIT_SHARE = 0.01


def wrapper(netlist, top, out):
    """A module <top>_wrapper with the ports of <top> and one instance of it."""
    text = Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"port timing: no module {top} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", match.group(1), re.M)
    if not declarations:
        sys.exit(f"port timing: no port declarations in module {top}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {top} u_{top} (", f"    {connections});", "endmodule", ""]
    Path(out).write_text("\n".join(lines))


def read_slacks(path):
    """{port: (setup slack, hold slack)} from lines 'port slack_max slack_min'; '-' is no path."""
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"port timing: {path}:{number}: unexpected line: {line}")
        slacks[fields[0]] = tuple(None if value == "-" else float(value) for value in fields[1:])
    if not slacks:
        sys.exit(f"port timing: no ports in {path}")
    return slacks


def read_port_constraints(path):
    """Clock periods and uncertainties, and each port's delays: {port: {(kind, side): (clock, value)}}."""
    text = Path(path).read_text().replace("\\\n", " ")
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
    uncertainty = {}
    for side, value, clock in re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$", text, re.M):
        uncertainty[(clock, side)] = float(value)
    delays = {}
    pattern = (r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)"
               r"(?: -add_delay)? \[get_ports \{(\S+)\}\]$")
    for kind, value, clock, side, port in re.findall(pattern, text, re.M):
        delays.setdefault(port, {})[(kind, side)] = (clock, float(value))
    if not periods or not delays:
        sys.exit(f"port timing: no clocks or port delays in {path}")
    return periods, uncertainty, delays


def port_values(slacks, periods, uncertainty, delays):
    """{(port, class): ps} for every port that has delays of both sides."""
    values = {}
    for port, (setup, hold) in slacks.items():
        found = delays.get(port, {})
        for kind in ("input", "output"):
            if (kind, "max") not in found or (kind, "min") not in found:
                continue
            clock, delay_max = found[(kind, "max")]
            _, delay_min = found[(kind, "min")]
            period = periods[clock]
            if kind == "input":
                values[(port, "input_setup")] = None if setup is None else period - delay_max - setup
                values[(port, "input_hold")] = None if hold is None else delay_min - hold
            else:
                values[(port, "output_max")] = None if setup is None else \
                    period - uncertainty.get((clock, "setup"), 0.0) - delay_max - setup
                values[(port, "output_min")] = None if hold is None else \
                    uncertainty.get((clock, "hold"), 0.0) - delay_min + hold
    return values


def off(flat, model):
    difference = model - flat
    return abs(difference) > LIMIT_PS or abs(difference) > LIMIT_SHARE * abs(flat)


def report(args):
    sections = []
    summary = []
    listed = []
    periods, uncertainty, delays = read_port_constraints(args.sdc)
    for corner, flat_path, model_path in zip(args.corners, args.flat, args.model):
        flat_slacks = read_slacks(flat_path)
        model_slacks = read_slacks(model_path)
        if set(flat_slacks) != set(model_slacks):
            missing = sorted(set(flat_slacks) ^ set(model_slacks))
            sys.exit(f"port timing: {corner}: the two tables list other ports, first {missing[0]}")
        flat = port_values(flat_slacks, periods, uncertainty, delays)
        model = port_values(model_slacks, periods, uncertainty, delays)
        for key, label in CLASSES:
            pairs = [(port, flat[(port, kind)], model[(port, kind)])
                     for port, kind in sorted(flat) if kind == key]
            timed = [(port, a, b) for port, a, b in pairs if a is not None and b is not None]
            one_sided = [port for port, a, b in pairs if (a is None) != (b is None)]
            if not pairs:
                continue
            differences = [b - a for _, a, b in timed]
            worst = max(timed, key=lambda row: abs(row[2] - row[1]), default=None)
            offs = [row for row in timed if off(row[1], row[2])]
            summary.append((corner, label, len(pairs), len(timed),
                            min(differences, default=0.0), max(differences, default=0.0),
                            sum(differences) / len(differences) if differences else 0.0,
                            len(offs), len(one_sided), worst))
            for port, a, b in offs:
                listed.append((corner, label, port, a, b))
            for port in one_sided:
                a, b = flat[(port, key)], model[(port, key)]
                listed.append((corner, label, port, a, b))

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    lines = [
        f"# port timing of {args.top}, timing model against the final layout, mode {args.mode},"
        " generated by make views-compare",
        "# Times in ps from the clock edge at the clock port. Difference is model minus layout; an arc is",
        f"# listed when it differs by more than {LIMIT_PS:.0f} ps or by more than {LIMIT_SHARE:.0%} of the layout's value,",
        "# or is timed on one side only ('-').",
        "",
        f"{'corner':<6}  {'arc class':<24}  {'ports':>5}  {'timed':>5}  {'min diff':>8}  {'max diff':>8}  "
        f"{'mean diff':>9}  {'listed':>6}  {'one side':>8}  worst port",
    ]
    for corner, label, ports, timed, low, high, mean, offs, one_sided, worst in summary:
        worst_text = f"{worst[0]} ({worst[2] - worst[1]:+.1f})" if worst else "-"
        lines.append(f"{corner:<6}  {label:<24}  {ports:>5}  {timed:>5}  {low:>8.1f}  {high:>8.1f}  "
                     f"{mean:>9.1f}  {offs:>6}  {one_sided:>8}  {worst_text}")
    lines += ["", f"{'corner':<6}  {'arc class':<24}  {'port':<24}  {'layout':>8}  {'model':>8}  {'diff':>8}"]
    for corner, label, port, a, b in listed:
        difference = "-" if a is None or b is None else f"{b - a:+.1f}"
        lines.append(f"{corner:<6}  {label:<24}  {port:<24}  {number(a):>8}  {number(b):>8}  {difference:>8}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[5:6 + len(summary)]))
    print(f"port timing: {len(listed)} arcs listed, {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper")
    make_wrapper.add_argument("netlist")
    make_wrapper.add_argument("out")
    make_wrapper.add_argument("--top", default="wqs")
    compare = commands.add_parser("report")
    compare.add_argument("--out", required=True)
    compare.add_argument("--sdc", required=True)
    compare.add_argument("--top", default="wqs")
    compare.add_argument("--mode", default="func")
    compare.add_argument("--corners", nargs="+", required=True)
    compare.add_argument("--flat", nargs="+", required=True)
    compare.add_argument("--model", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args.netlist, args.top, args.out)
    else:
        if not len(args.corners) == len(args.flat) == len(args.model):
            sys.exit("port timing: give one flat and one model table for each corner")
        report(args)


if __name__ == "__main__":
    main()
