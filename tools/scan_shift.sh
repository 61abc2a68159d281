#!/bin/bash
# Scan shift of the final netlist in Poppy, four states, kit cell models without timing.
# Usage, from the repository root: tools/scan_shift.sh NETLIST CHAIN_FILE WORK_DIR
set -u

if [ $# -ne 3 ]; then
  echo "usage: tools/scan_shift.sh NETLIST CHAIN_FILE WORK_DIR" >&2
  exit 1
fi
netlist=$(realpath -e "$1") || { echo "scan_shift: FAIL, no netlist $1"; exit 1; }
chains=$(realpath -e "$2") || { echo "scan_shift: FAIL, no chain file $2"; exit 1; }
work=$3
root=$(pwd)
kit=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
threads=${SIM_THREADS:-4}
simulator=${POPPY:-poppy}

if ! command -v "$simulator" > /dev/null; then
  echo "scan_shift: FAIL, $simulator not found"
  exit 1
fi

# run-time copies of the RVT models for the LVT and SLVT cells
mkdir -p "$work/cells"
models=()
for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
  [ -f "$file" ] || { echo "scan_shift: FAIL, no kit model $file"; exit 1; }
  models+=("$file")
  for vt in L SL; do
    copy="$work/cells/$(basename "$file" .v)_$vt.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
    models+=("$copy")
  done
done

{
  echo "$root/tests/scan/scan_shift_tb.sv"
  printf '%s\n' "${models[@]}"
  ls "$root"/sim/macros/*.v
  echo "$netlist"
} > "$work/files.f"

start=$(date +%s)
"$simulator" sim -nospecify --threads "$threads" -f "$work/files.f" --top scan_shift_tb --seed 1 \
  +chains="$chains" > "$work/scan_shift.log" 2>&1
status=$?
grep -E "^(chain |shifting |SCAN SHIFT)" "$work/scan_shift.log"
echo "scan_shift: $(($(date +%s) - start)) s, log $work/scan_shift.log"

if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"; then
  grep -v "^chain " "$work/scan_shift.log" | tail -n 5
  echo "scan_shift: FAIL (simulator exit $status)"
  exit 1
fi
echo "scan_shift: PASS"
