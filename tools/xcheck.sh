#!/bin/bash
# Four-state check of wqs in Poppy: no control output may be X or Z after both resets, with never-written
# queues rung after power-up and after BIST, and only the configured queue may move data.
# Usage, from the repository root: tools/xcheck.sh [--seed N] [+fault=reset|valid|fetch]
# A fault is a deliberately bad input that the check must fail on.
set -u

seed=1
if [ "${1:-}" = "--seed" ]; then
  seed=$2
  shift 2
fi

if ! command -v poppy > /dev/null; then
  echo "xcheck: poppy not found" >&2
  exit 1
fi

root=$(pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/xcheck.XXXXXX")
trap 'rm -rf "$work"' EXIT

{
  echo "$root/model/wqs_model_pkg.sv"
  for file in doorbell_sender axi_read_slave axi_write_slave fc_engine irq_sink ahb_master xcheck_tb; do
    echo "$root/tb/$file.sv"
  done
  ls "$root"/rtl/*.v "$root"/sim/macros/*.v "$root"/sim/cells/*.v
} > "$work/files.f"

poppy sim -f "$work/files.f" --top xcheck_tb --seed "$seed" "$@" 2>&1 | tee "$work/xcheck.log"
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
  echo "xcheck: FAIL (simulator exit $status)"
  exit 1
fi
echo "xcheck: PASS"
