#!/bin/bash
set -euo pipefail

gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
in=$EQUIV_DIR/in
mkdir -p "$in"

# reference of the rtl
# A netlist from layout carries stitched scan chains that the RTL lacks, so its scan outputs come
# off the reference here and off the copy of the netlist below.
options=(--top "$TOP" -G "LANES=$LANES" --findings "$EQUIV_DIR/findings.txt" -o "$in/reference.v")
for lib in $LIBS; do
  options+=(--lib "$lib")
done
for port in ${SCAN_PORTS:-}; do
  options+=(--remove-port "$port")
done
"$gatesyn" ref "${options[@]}" $RTL_FILES > "$EQUIV_DIR/reference.log" 2>&1

# netlist copy
# The lockup latches of the scan chains have no partner in the RTL and feed nothing but scan-in
# pins, which scan_en = 0 masks. They become buffers in the copy, so the chain stays connected.
python3 - "$NETLIST" "$in/routed.v" ${SCAN_PORTS:-} <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in head.group(1).split(",")]
    names = [name for name in names if name != port]
    text = text[:head.start(1)] + ",\n    ".join(names) + text[head.end(1):]
    text = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                  r"\1wire\2%s;" % port, text, count=1, flags=re.M)

if ports:
    lockup = re.compile(r"^(\s*)D[HL]Lx\d+_\S+\s+(scan_lockup_\w+)\s*\(\s*\.CLK\([^)]*\),"
                        r"\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\s*\);", re.M)
    text = lockup.sub(r"\1BUFx2_ASAP7_75t_R \2 (.A(\3),\n    .Y(\4));", text)

open(target, "w").write(text)
PYTHON

cp -r "$STAGES" "$in/stages"

# cell libraries
# The kit's QN flops keep the complement of D as their state (ff IQN), so every register would
# pair with the reference's inverted, and polarity: either lost the pairing on designs of more
# than a few thousand registers. The copies state the same cells with the stored value as the
# state variable, which leaves every pin function as it was.
libraries=()
for lib in $LIBS; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" > "$in/$name" ;;
    *) cp "$lib" "$in/$name" ;;
  esac
  libraries+=("in/$name")
done

python3 - "$in"/*.lib <<'PYTHON'
import re
import sys

for path in sys.argv[1:]:
    text = open(path).read()
    cells = re.split(r"(?=\n\s*cell \()", text)
    for index, cell in enumerate(cells):
        state = re.search(r"ff \(IQN,IQNN\) \{(.*?)\}", cell, re.S)
        if not state or re.search(r"clear|preset", state.group(1)) or cell.count("IQNN") > 1:
            continue
        body = re.sub(r'next_state : "(.*?)";', r'next_state : "!(\1)";', state.group(1))
        cells[index] = cell[:state.start()] + "ff (IQ,IQN) {" + body + "}" + cell[state.end():]
    open(path, "w").write("".join(cells))
PYTHON

# copies of clock gates
# The clock tree builder can give a copy of a clock gate its enable from a duplicate of the enable
# logic (an AND4 for an AND3 into an AND2, say) instead of a buffer of the same net. eqcheck pairs
# the copies of a gate only where their enable and test pins come from the same nets through
# buffers and inverters, and stops with unmatched-registers otherwise. Such pins are moved to the
# net of the source gate in the copy that the RTL is compared with, and a run of its own below
# proves that copy equal to the routed one.
python3 - "$in/routed.v" "$in/netlist.v" "$in"/*.lib > "$EQUIV_DIR/moved_pins.txt" <<'PYTHON'
import collections
import re
import sys

source, target, *libraries = sys.argv[1:]

buffers = {}
gate_pins = {}
for path in libraries:
    for cell in re.split(r"\n\s*cell\s*\(", open(path).read())[1:]:
        name = re.match(r'\s*"?(\w+)', cell).group(1)
        pins = set(re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', cell))
        functions = re.findall(r'function\s*:\s*"\s*\(?\s*(!?)\s*(\w+)\s*\)?\s*"\s*;', cell)
        if len(pins) == 2 and len(functions) == 1 and functions[0][1] in pins:
            inverting, data = functions[0]
            buffers[name] = (data, (pins - {data}).pop(), len(inverting))
        if "clock_gating_integrated_cell" in cell:
            groups = re.split(r"\n\s*pin\s*\(", cell)[1:]
            gate_pins[name] = [re.match(r'\s*"?(\w+)', group).group(1) for group in groups
                               if re.search(r"clock_gate_(enable|test)_pin\s*:\s*true", group)]

text = open(source).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

buffered = {}
gates = {}
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2).strip()
    if cell in buffers:
        pins = dict(connection.findall(match.group(3)))
        data, output, inverting = buffers[cell]
        if pins.get(data) and pins.get(output):
            buffered[pins[output]] = (pins[data], inverting)
    elif cell in gate_pins:
        gates[name] = (match, dict(connection.findall(match.group(3))), gate_pins[cell])

# driving net and polarity
def root(net):
    seen = set()
    inverted = 0
    while net in buffered and net not in seen:
        seen.add(net)
        net, inverting = buffered[net]
        inverted ^= inverting
    return net, inverted

groups = collections.defaultdict(list)
for name in gates:
    flat = re.sub(r"[.\[\]]", "_", name.lstrip("\\"))
    prefix = re.match(r"(clone_\d+_)*", flat).group(0)
    copies = [int(number) for number in re.findall(r"\d+", prefix)]
    groups[flat[len(prefix):]].append((copies, name))

# the source gate sets the net where it is still there, else the net most copies share
edits = collections.defaultdict(list)
for members in groups.values():
    if len(members) < 2:
        continue
    members.sort()
    names = [name for _, name in members]
    for pin in gates[names[0]][2]:
        nets = {name: gates[name][1][pin] for name in names if gates[name][1].get(pin)}
        roots = {name: root(net) for name, net in nets.items()}
        if len(set(roots.values())) < 2:
            continue
        if not members[0][0] and names[0] in roots:
            chosen = roots[names[0]]
        else:
            chosen = collections.Counter(roots.values()).most_common(1)[0][0]
        shared = next(nets[name] for name in roots if roots[name] == chosen)
        for name in roots:
            if roots[name] != chosen:
                edits[name].append((pin, nets[name], shared))
                print(name, pin, nets[name], shared)

pieces = []
end = 0
for name in sorted(edits, key=lambda name: gates[name][0].start()):
    match = gates[name][0]
    body = match.group(0)
    for pin, old, new in edits[name]:
        body = re.sub(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(old)), ".%s(%s)" % (pin, new), body, count=1)
    pieces += [text[end:match.start()], body]
    end = match.end()
pieces.append(text[end:])
open(target, "w").write("".join(pieces))
PYTHON

# cells without pins (fill and taps after layout)
physical=$(grep -oE '^\s*[A-Za-z]\w*\s+\S+\s*\(\s*\)\s*;' "$in/netlist.v" | awk '{print $1}' | sort -u || true)

quoted() {
  local items=
  for item in "$@"; do
    items+="${items:+, }'$item'"
  done
  echo "[$items]"
}

common_keys() {
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "registers: paired"
  echo "clock: $(quoted $CLOCKS)"
  # two asynchronous clocks, so glitches and crossings are left to the crossing check
  echo "control_rule: off"
  if [ -n "$physical" ]; then
    echo "ignored_cells: $(quoted $physical)"
  fi
  echo "budget_wall_s: $BUDGET"
  echo "threads: $THREADS"
}

# routed netlist against the copy with moved pins
# Registers and clock gates keep their names, so every one pairs with itself and no
# cloned_gates is needed. scan_en is left free here.
if [ -s "$EQUIV_DIR/moved_pins.txt" ]; then
  cat "$EQUIV_DIR/moved_pins.txt"
  {
    echo "input_paths:"
    echo "  - ['in/routed.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    common_keys
    echo "report_json: 'moved_pins.json'"
  } > "$EQUIV_DIR/moved_pins.yaml"
  status=0
  (cd "$EQUIV_DIR" && "$eqcheck" --config moved_pins.yaml > moved_pins.log 2>&1) || status=$?
  grep -i verdict "$EQUIV_DIR/moved_pins.log" | tail -1 >&2 || true
  if [ $status -ne 0 ]; then
    echo "moved clock gate pins: routed netlist and copy not proved equal (exit $status)" >&2
    exit 1
  fi
fi

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  common_keys
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "constants: {scan_en: 0}"
  # the clock tree builder copies clock gates, and each copy stands in for its source
  if grep -qE '^\s*ICG\w+\s+clone_' "$in/netlist.v"; then
    echo "cloned_gates: allow"
  fi
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
} > "$EQUIV_DIR/job.yaml"
