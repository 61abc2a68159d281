"""Port timing of the block's timing models against the block's own timing on the final layout:
the wrapper netlist that holds one instance of the model, and the comparison report."""

import argparse
import re
import sys
from pathlib import Path

# class, label, and the sign of a difference (model minus layout) that is optimistic
CLASSES = (
    ("input_setup", "input setup requirement", -1),
    ("input_hold", "input hold requirement", -1),
    ("output_max", "output delay, latest", -1),
    ("output_min", "output delay, earliest", 1),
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


def tolerance(flat):
    return max(LIMIT_PS, LIMIT_SHARE * abs(flat))


def report(args):
    summary = []
    faults = []
    pessimistic = []
    periods, uncertainty, delays = read_port_constraints(args.sdc)
    for corner, flat_path, model_path in zip(args.corners, args.flat, args.model):
        model_name = f"{args.mode}_{corner}"
        flat_slacks = read_slacks(flat_path)
        model_slacks = read_slacks(model_path)
        if set(flat_slacks) != set(model_slacks):
            missing = sorted(set(flat_slacks) ^ set(model_slacks))
            sys.exit(f"port timing: {corner}: the two tables list other ports, first {missing[0]}")
        flat = port_values(flat_slacks, periods, uncertainty, delays)
        model = port_values(model_slacks, periods, uncertainty, delays)
        for key, label, sign in CLASSES:
            pairs = [(port, flat[(port, kind)], model[(port, kind)])
                     for port, kind in sorted(flat) if kind == key]
            if not pairs:
                continue
            timed = [(port, a, b) for port, a, b in pairs if a is not None and b is not None]
            differences = [b - a for _, a, b in timed]
            optimistic = [row for row in timed if sign * (row[2] - row[1]) > tolerance(row[1])]
            extra = [row for row in timed if -sign * (row[2] - row[1]) > tolerance(row[1])]
            # a check that the model drops is optimistic, one that it adds is pessimistic
            optimistic += [row for row in pairs if row[1] is not None and row[2] is None]
            extra += [row for row in pairs if row[1] is None and row[2] is not None]
            worst = max(timed, key=lambda row: sign * (row[2] - row[1]), default=None)
            summary.append((model_name, label, len(pairs), len(timed),
                            min(differences, default=0.0), max(differences, default=0.0),
                            sum(differences) / len(differences) if differences else 0.0,
                            len(optimistic), len(extra), worst))
            faults += [(model_name, label) + row for row in optimistic]
            pessimistic += [(model_name, label) + row for row in extra]

    def number(value):
        return "-" if value is None else f"{value:.1f}"

    def rows(listed):
        result = [f"{'model':<9}  {'arc class':<24}  {'port':<24}  {'layout':>8}  {'model':>8}  {'diff':>8}"]
        for model_name, label, port, a, b in listed:
            difference = "-" if a is None or b is None else f"{b - a:+.1f}"
            result.append(f"{model_name:<9}  {label:<24}  {port:<24}  {number(a):>8}  {number(b):>8}  {difference:>8}")
        return result

    lines = [
        f"# port timing of {args.top}, timing models against the final layout, mode {args.mode},"
        " generated by make views-compare",
        "# Times in ps from the clock edge at the clock port, each model at its own corner. Difference is model",
        "# minus layout. An arc is optimistic where the model asks less than the layout (a smaller setup or hold",
        "# requirement, a smaller latest or a larger earliest output delay), pessimistic where it asks more, and",
        f"# counts beyond the tolerance, the larger of {LIMIT_PS:.0f} ps and {LIMIT_SHARE:.0%} of the layout's value."
        " A check timed",
        "# on the layout alone is optimistic, one timed in the model alone pessimistic.",
        "",
    ]
    for model_name in dict.fromkeys(row[0] for row in summary):
        count = sum(row[7] for row in summary if row[0] == model_name)
        if count:
            classes = ", ".join(f"{row[1]} {row[7]}" for row in summary if row[0] == model_name and row[7])
            lines.append(f"{model_name}: FAIL, {count} {'arc' if count == 1 else 'arcs'} optimistic beyond the tolerance"
                         f" ({classes})")
        else:
            lines.append(f"{model_name}: pass, no arc optimistic beyond the tolerance")
    lines += [
        "",
        f"{'model':<9}  {'arc class':<24}  {'ports':>5}  {'timed':>5}  {'min diff':>8}  {'max diff':>8}  "
        f"{'mean diff':>9}  {'optimistic':>10}  {'pessimistic':>11}  most optimistic port",
    ]
    for model_name, label, ports, timed, low, high, mean, optimistic, extra, worst in summary:
        worst_text = f"{worst[0]} ({worst[2] - worst[1]:+.1f})" if worst else "-"
        lines.append(f"{model_name:<9}  {label:<24}  {ports:>5}  {timed:>5}  {low:>8.1f}  {high:>8.1f}  "
                     f"{mean:>9.1f}  {optimistic:>10}  {extra:>11}  {worst_text}")
    lines += ["", "optimistic beyond the tolerance"] + rows(faults)
    lines += ["", "pessimistic beyond the tolerance"] + rows(pessimistic)

    out = Path(args.out)
    failed = out.with_name(out.name + ".failed")
    text = "\n".join(lines) + "\n"
    summary_end = lines.index("", 7)
    print("\n".join(lines[7:summary_end]))
    if faults:
        failed.write_text(text)
        out.unlink(missing_ok=True)
        print(f"port timing: {len(faults)} {'arc' if len(faults) == 1 else 'arcs'} optimistic beyond the tolerance,"
              f" {failed}")
        sys.exit(1)
    failed.unlink(missing_ok=True)
    out.write_text(text)
    print(f"port timing: no arc optimistic beyond the tolerance, {out}")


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
