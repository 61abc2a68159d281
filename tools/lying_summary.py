# summary of the lying-macro trial from laypnr's route logs; exits 1 unless every pin is reached
# usage: lying_summary.py LYING_DIR LOG_DIR ACCESS...
import os
import re
import sys


def read(path):
    if not os.path.exists(path):
        sys.exit(f"lying summary: {path} is missing")
    with open(path) as handle:
        return handle.read()


def main():
    lying_dir, log_dir, *accesses = sys.argv[1:]
    if not accesses:
        sys.exit("lying summary: no candidate given")
    out = []
    passed = True
    for access in accesses:
        result = read(os.path.join(lying_dir, access, "result.txt"))
        log = read(os.path.join(log_dir, f"lying_{access}.log"))
        start = log.find("lying trial: detailed_route")
        if start < 0:
            sys.exit(f"lying summary: no route found in the log of {access}")
        log = log[start:]
        out.append(f"== {access}")
        out.extend("  " + line for line in result.strip().splitlines())
        counts = re.findall(r"Number of violations = (\d+)", log)
        if counts:
            out.append(f"  router passes: {len(counts)}, violations after each: {', '.join(counts)}")
        first = re.search(r"Viol/Layer[^\n]*\n((?:[A-Za-z][^\n]*\n)+)", log)
        if first:
            header = re.search(r"Viol/Layer[^\n]*", log).group(0)
            out.append("  violations of the first pass:")
            out.append("    " + header)
            out.extend("    " + line for line in first.group(1).strip().splitlines())
        stop = re.search(r"DRT-0073\] No access point for (\S+) \(([^)]+)\)\. (\d+) pins have none", log)
        if stop:
            out.append(f"  router stop: DRT-0073, {stop.group(3)} pins without an access point "
                       f"(first {stop.group(1)}, {stop.group(2)})")
            passed = False
        elif "detailed_route stopped" in result:
            out.append("  router stop: not parsed from the log")
            passed = False
        if access in ("edge", "stub"):
            check = read(os.path.join(lying_dir, access, "drawn_check.rpt"))
            kinds = {}
            for kind in re.findall(r"^violation type: (.+)$", check, re.M):
                kinds[kind.strip()] = kinds.get(kind.strip(), 0) + 1
            if not kinds:
                sys.exit(f"lying summary: no violation parsed from the router's check of {access}")
            listed = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
            out.append(f"  router's check of the drawn access, no detailed wire yet: {listed}")
            if any(kind not in ("Open", "DeadEnd") for kind in kinds):
                passed = False
        summary_path = os.path.join(lying_dir, access, "drc", "summary.txt")
        if access in ("edge", "stub"):
            summary = read(summary_path).strip()
            out.append("  rule deck, windows over the pin edges:")
            out.extend("    " + line for line in summary.splitlines())
            for line in summary.splitlines():
                near = re.search(r"within 0\.1 um of a pin or its access via: (\d+)", line)
                if near is None or "did not finish" in line:
                    sys.exit(f"lying summary: unparsed deck line: {line}")
                if int(near.group(1)) > 0:
                    passed = False
        if "pins reached by M4 wire after routing" not in result:
            out.append("  LVS: not run, since detailed routing gave no routed layout")
            passed = False
    verdict = "PASS" if passed else "FAIL"
    out.append(f"lying trial: {verdict}")
    text = "\n".join(out) + "\n"
    with open(os.path.join(lying_dir, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
