#!/bin/sh
# usage: check.sh MODEL WORK_DIR NAME [EXPECTED_MESSAGES SWITCH...]
# Without EXPECTED_MESSAGES the model must pass. With them, the switches are set in a
# copy of the model and the run must fail with one of the messages, separated by '|'.
# Several threads can reach different first errors, hence the alternatives.

set -u

model=$1
work_dir=$2
name=$3
shift 3
expected=""
if [ $# -gt 0 ]; then
  expected=$1
  shift
fi

rumur=${RUMUR:-rumur}
compiler=${MODEL_CC:-cc}
cflags=${MODEL_CFLAGS:--O2 -mcx16}
threads=${MODEL_THREADS:-4}
memory_kb=${MODEL_MEMORY_KB:-4000000}
time_limit=${MODEL_TIME_LIMIT:-300}

fail() {
  echo "FAIL $name: $*" | tee "$work_dir/$name.result"
  exit 1
}

mkdir -p "$work_dir" || exit 1
rm -f "$work_dir/$name.result"

for tool in "$rumur" "$compiler" timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

source_copy=$work_dir/$name.m
cp "$model" "$source_copy" || fail "cannot copy $model"

# switches: FAULT_NAME sets a fault constant, NAME=VALUE sets a size
for switch in "$@"; do
  case $switch in
    *=*)
      constant=${switch%%=*}
      value=${switch#*=}
      pattern="^  $constant: [0-9]*;$"
      replacement="  $constant: $value;"
      ;;
    *)
      pattern="^  $switch: false;$"
      replacement="  $switch: true;"
      ;;
  esac
  [ "$(grep -c "$pattern" "$source_copy")" -eq 1 ] || fail "switch $switch matches no single line"
  sed -i "s/$pattern/$replacement/" "$source_copy"
done

"$rumur" --deadlock-detection stuck --threads "$threads" --output "$work_dir/$name.c" "$source_copy" \
  > "$work_dir/$name.rumur.log" 2>&1 || fail "rumur failed, see $work_dir/$name.rumur.log"
# shellcheck disable=SC2086
"$compiler" $cflags -o "$work_dir/$name" "$work_dir/$name.c" -lpthread \
  > "$work_dir/$name.cc.log" 2>&1 || fail "compile failed, see $work_dir/$name.cc.log"

log=$work_dir/$name.log
start=$(date +%s)
(
  ulimit -v "$memory_kb"
  exec timeout "$time_limit" "$work_dir/$name"
) > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

[ "$status" -ne 124 ] || fail "no verdict within $time_limit s"

if [ -z "$expected" ]; then
  [ "$status" -eq 0 ] || fail "model reports an error (exit $status), see $log"
  grep -q "No error found" "$log" || fail "no verdict in $log"
  echo "PASS $name: no error, ${states:-?} states, $seconds s" | tee "$work_dir/$name.result"
else
  [ "$status" -ne 0 ] || fail "fault not found, ${states:-?} states, $seconds s"
  found=""
  remaining=$expected
  while [ -n "$remaining" ]; do
    message=${remaining%%|*}
    if [ "$message" = "$remaining" ]; then remaining=""; else remaining=${remaining#*|}; fi
    if grep -qF "$message" "$log"; then found=$message; break; fi
  done
  [ -n "$found" ] || fail "failed without '$expected' (exit $status), see $log"
  echo "PASS $name: found '$found', ${states:-?} states, $seconds s" | tee "$work_dir/$name.result"
fi
