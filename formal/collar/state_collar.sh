#!/bin/sh
# usage: formal/collar/state_collar.sh WORK_DIR [0|1] [induction|pdr|bmc]
# Proves that bist_we stuck at 0 in '~bist_we' of the read enable of the arbiter's state B
# collar changes no output of the fetch BIST controller and the arbiter, nor the macro write
# pins, from registers at zero on, for any inputs and any macro read data. Only u_state_b is
# mutated, u_state_a keeps the wrapper as read. With 1 the operand is stuck at 1 instead, so
# that BIST never reads the macro, which is a real difference, and the proof must fail.
# The controller runs over the fetch group's 256 rows unless STATE_COLLAR_DEPTH is set. The
# bmc task only looks for a counterexample, with the functional inputs held quiet, and never
# passes.

set -u

work=$1
value=${2:-0}
task=${3:-induction}
depth=${STATE_COLLAR_DEPTH:-256}
case $task in
  bmc) steps=${STATE_COLLAR_STEPS:-20} ;;
  *) steps=${STATE_COLLAR_STEPS:-3} ;;
esac
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

case $value in
  0|1) ;;
  *) echo "state_collar: stuck value must be 0 or 1"; exit 2 ;;
esac
case $task in
  induction|pdr|bmc) ;;
  *) echo "state_collar: task must be induction, pdr or bmc"; exit 2 ;;
esac

command -v sby > /dev/null || { echo "state_collar: sby not found"; exit 1; }
command -v yosys > /dev/null || { echo "state_collar: yosys not found"; exit 1; }
mkdir -p "$work" || exit 1

# each changed line must be found exactly once
check_once() {
  count=$(grep -cF "$1" "$2")
  if [ "$count" != 1 ]; then
    echo "state_collar: '$1' found $count times in $2, expected once"
    exit 1
  fi
}

check_once "assign macro_ren = bist_en ? bist_hit & ~bist_we : ren;" "$root/rtl/mem_rf_128x64.v"
check_once "module mem_rf_128x64 (" "$root/rtl/mem_rf_128x64.v"
check_once "module arbiter #(" "$root/rtl/arbiter.v"
check_once "mem_rf_128x64 u_state_b (" "$root/rtl/arbiter.v"
check_once "module state_collar_slice (" "$here/state_collar_slice.sv"
check_once "  arbiter #(" "$here/state_collar_slice.sv"

sed -e "s/bist_hit & ~bist_we : ren;/bist_hit \& ~1'b$value : ren;/" \
    -e "s/^module mem_rf_128x64 (/module mem_rf_128x64_mutant (/" \
  "$root/rtl/mem_rf_128x64.v" > "$work/mem_rf_128x64_mutant.v"
sed -e "s/^module arbiter #(/module arbiter_mutant #(/" \
    -e "s/mem_rf_128x64 u_state_b (/mem_rf_128x64_mutant u_state_b (/" \
  "$root/rtl/arbiter.v" > "$work/arbiter_mutant.v"
sed -e "s/^module state_collar_slice (/module state_collar_slice_mutant (/" \
    -e "s/^  arbiter #(/  arbiter_mutant #(/" \
  "$here/state_collar_slice.sv" > "$work/state_collar_slice_mutant.sv"

# register correspondence: every register of the slice but the read data of state B
yosys -q -p "read_slang --top state_collar_slice $root/rtl/bist_ctrl.v $root/rtl/arbiter.v \
  $root/rtl/mem_rf_128x64.v $here/state_collar_slice.sv $here/fakeregfile_128x64_free.sv; \
  proc; flatten; memory_map; tee -o $work/registers.txt select -list t:\$*dff* %co:+[Q] t:\$*dff* %d w:\$* %d" \
  > "$work/registers.log" 2>&1 || { echo "state_collar: register list failed, see $work/registers.log"; exit 1; }
grep '^state_collar_slice/' "$work/registers.txt" | sed 's|^state_collar_slice/||' | sort |
  grep -vxF "u_arbiter.u_state_b.u_macro.rdata_out" |
  sed 's/.*/    `SAME(&)/' > "$work/state_collar_registers.svh"
registers=$(wc -l < "$work/state_collar_registers.svh")
if [ "$registers" -lt 100 ]; then
  echo "state_collar: only $registers registers listed"
  exit 1
fi

{
  sed -e "s/@DEPTH@/$depth/" -e "s/@STEPS@/$steps/" "$here/state_collar.sby"
  echo
  echo "[files]"
  echo "$root/rtl/bist_ctrl.v"
  echo "$root/rtl/arbiter.v"
  echo "$root/rtl/mem_rf_128x64.v"
  echo "$here/state_collar_slice.sv"
  echo "$here/state_collar_miter.sv"
  echo "$here/fakeregfile_128x64_free.sv"
  echo "$work/mem_rf_128x64_mutant.v"
  echo "$work/arbiter_mutant.v"
  echo "$work/state_collar_slice_mutant.sv"
  echo "$work/state_collar_registers.svh"
} > "$work/state_collar.sby"

cd "$work" && timeout "${COLLAR_TIME_LIMIT:-1800}" sby -f state_collar.sby "$task" > "sby_$task.log" 2>&1
status=$?
tail -3 "sby_$task.log"
if [ "$task" = bmc ]; then
  if grep -q "DONE (FAIL" "sby_$task.log"; then
    echo "state_collar: FAIL, counterexample (stuck at $value, bmc, depth $depth)"
  else
    echo "state_collar: FAIL, no counterexample (stuck at $value, bmc of $steps steps, depth $depth, sby exit $status)"
  fi
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "DONE (PASS" "sby_$task.log"; then
  echo "state_collar: FAIL (stuck at $value, $task, depth $depth, sby exit $status)"
  exit 1
fi
echo "state_collar: PASS (stuck at $value, $task, depth $depth, $registers registers matched)"
