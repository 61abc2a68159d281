#!/bin/sh
# usage: formal/collar/collar_induction.sh WORK_DIR [0|1]
# The proof of collar.sh by k-induction, at the completion group's full 2,048 rows. The
# miter asserts the register correspondence that makes it inductive, so the controller's
# address and state need not be explored. With 0 the operand is stuck at 0 instead, which
# is a real difference, and the proof must fail.

set -u

work=$1
value=${2:-1}
depth=${COLLAR_DEPTH:-2048}
steps=${COLLAR_STEPS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
site="compare_valid <= bist_check & bist_read;"

case $value in
  0|1) ;;
  *) echo "collar_induction: stuck value must be 0 or 1"; exit 2 ;;
esac

command -v sby > /dev/null || { echo "collar_induction: sby not found"; exit 1; }
mkdir -p "$work" || exit 1

# each changed line must be found exactly once
check_once() {
  count=$(grep -cF "$1" "$2")
  if [ "$count" != 1 ]; then
    echo "collar_induction: '$1' found $count times in $2, expected once"
    exit 1
  fi
}

check_once "$site" "$root/rtl/mem_ram_2048x39.v"
check_once "module mem_ram_2048x39 (" "$root/rtl/mem_ram_2048x39.v"
check_once "module collar_slice (" "$here/collar_slice.sv"
check_once "mem_ram_2048x39 u_collar (" "$here/collar_slice.sv"

sed -e "s/compare_valid <= bist_check & bist_read;/compare_valid <= bist_check \& 1'b$value;/" \
    -e "s/^module mem_ram_2048x39 (/module mem_ram_2048x39_mutant (/" \
  "$root/rtl/mem_ram_2048x39.v" > "$work/mem_ram_2048x39_mutant.v"
sed -e "s/^module collar_slice (/module collar_slice_mutant (/" \
    -e "s/mem_ram_2048x39 u_collar (/mem_ram_2048x39_mutant u_collar (/" \
  "$here/collar_slice.sv" > "$work/collar_slice_mutant.sv"

{
  sed -e "s/@DEPTH@/$depth/" -e "s/@STEPS@/$steps/" "$here/collar_induction.sby"
  echo
  echo "[files]"
  echo "$root/rtl/bist_ctrl.v"
  echo "$root/rtl/mem_ram_2048x39.v"
  echo "$here/collar_slice.sv"
  echo "$here/fakeram7_2048x39_free.sv"
  echo "$here/collar_induction_miter.sv"
  echo "$work/mem_ram_2048x39_mutant.v"
  echo "$work/collar_slice_mutant.sv"
} > "$work/collar_induction.sby"

cd "$work" && timeout "${COLLAR_TIME_LIMIT:-2700}" sby -f collar_induction.sby > sby.log 2>&1
status=$?
tail -3 sby.log
if [ $status -ne 0 ] || ! grep -q "DONE (PASS" sby.log; then
  echo "collar_induction: FAIL (stuck at $value, depth $depth, sby exit $status)"
  exit 1
fi
echo "collar_induction: PASS (stuck at $value, depth $depth)"
