#!/bin/sh
# usage: formal/collar/collar.sh WORK_DIR [0|1]
# Proves that bist_read stuck at 1 in 'bist_check & bist_read' of the 2048x39 collar
# changes no output of the completion BIST controller and collar, from reset on, for
# any inputs and any macro read data. With 0 the operand is stuck at 0 instead, which
# is a real difference, and the proof must fail.
# The controller runs over COLLAR_DEPTH rows (default 16) rather than the completion
# group's 2,048, because the proof engine takes 86 s at 64 rows and had not
# finished after 30 minutes at 2,048. The depth sets only the controller's last address.
# collar_induction.sh proves the same miter at 2,048 rows by induction.

set -u

work=$1
value=${2:-1}
depth=${COLLAR_DEPTH:-16}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
site="compare_valid <= bist_check & bist_read;"

case $value in
  0|1) ;;
  *) echo "collar: stuck value must be 0 or 1"; exit 2 ;;
esac

command -v sby > /dev/null || { echo "collar: sby not found"; exit 1; }
mkdir -p "$work" || exit 1

count=$(grep -cF "$site" "$root/rtl/mem_ram_2048x39.v")
if [ "$count" != 1 ]; then
  echo "collar: '$site' found $count times in rtl/mem_ram_2048x39.v, expected once"
  exit 1
fi
sed "s/compare_valid <= bist_check & bist_read;/compare_valid <= bist_check \& 1'b$value;/" \
  "$root/rtl/mem_ram_2048x39.v" > "$work/mem_ram_2048x39_mutant.v"

{
  sed "s/@DEPTH@/$depth/" "$here/collar.sby"
  echo
  echo "[files]"
  echo "$root/rtl/bist_ctrl.v"
  echo "$root/rtl/mem_ram_2048x39.v"
  echo "$here/collar_slice.sv"
  echo "$here/collar_miter.sv"
  echo "$here/fakeram7_2048x39_box.v"
  echo "$work/mem_ram_2048x39_mutant.v"
} > "$work/collar.sby"

cd "$work" && timeout "${COLLAR_TIME_LIMIT:-1800}" sby -f collar.sby > sby.log 2>&1
status=$?
tail -3 sby.log
if [ $status -ne 0 ] || ! grep -q "DONE (PASS" sby.log; then
  echo "collar: FAIL (stuck at $value, depth $depth, sby exit $status)"
  exit 1
fi
echo "collar: PASS (stuck at $value, depth $depth)"
