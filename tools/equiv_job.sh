#!/bin/bash
set -euo pipefail

gatesyn=${GATESYN:-gatesyn}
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
python3 - "$NETLIST" "$in/netlist.v" ${SCAN_PORTS:-} <<'PYTHON'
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

# cells without pins (fill and taps after layout)
physical=$(grep -oE '^\s*[A-Za-z]\w*\s+\S+\s*\(\s*\)\s*;' "$in/netlist.v" | awk '{print $1}' | sort -u || true)

quoted() {
  local items=
  for item in "$@"; do
    items+="${items:+, }'$item'"
  done
  echo "[$items]"
}

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "registers: paired"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $CLOCKS)"
  # two asynchronous clocks, so glitches and crossings are left to the crossing check
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  if [ -n "$physical" ]; then
    echo "ignored_cells: $(quoted $physical)"
  fi
  # the clock tree builder copies clock gates, and each copy stands in for its source
  if grep -qE '^\s*ICG\w+\s+clone_' "$in/netlist.v"; then
    echo "cloned_gates: allow"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $BUDGET"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
} > "$EQUIV_DIR/job.yaml"
