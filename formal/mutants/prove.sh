#!/bin/sh
# usage: prove.sh WORK_DIR [CONFIG_TASK...]
# Runs each proof of formal/mutants/expected.txt, or the ones named, and compares the verdict
# with the expected one. Any other verdict (error, unknown, time-out) fails.

set -u

work_dir=$1
shift
mkdir -p "$work_dir"
summary="$work_dir/summary.txt"
: > "$summary"
failed=0

while read -r config task expected; do
  case "$config" in ''|'#'*) continue ;; esac
  if [ $# -gt 0 ]; then
    wanted=0
    for name in "$@"; do
      [ "$name" = "${config}_$task" ] && wanted=1
    done
    [ $wanted = 1 ] || continue
  fi
  run_dir="$work_dir/${config}_$task"
  sby -f -d "$run_dir" "formal/mutants/$config.sby" "$task" > "$work_dir/${config}_$task.log" 2>&1
  verdict=$(cut -d' ' -f1 "$run_dir/status" 2>/dev/null)
  [ -n "$verdict" ] || verdict=NONE
  if [ "$verdict" = "$expected" ]; then
    result=ok
  else
    result=MISMATCH
    failed=1
  fi
  line="$config $task: $verdict, expected $expected, $result"
  echo "$line" | tee -a "$summary"
done < formal/mutants/expected.txt

exit $failed
