#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ] || [ -z "${RESET_SIM:-}" ]; then
  echo "usage: RESET_SIM='SIMULATOR COMMAND' tb/reset_xcheck.sh LOG_DIR" >&2
  exit 2
fi
log_dir=$1
orders=${RESET_ORDERS:-together clk_first pclk_first}

# RUNS
# RESET_SIM compiles and runs the bench in four states, with the plusargs
# last. A run passes on its verdict line alone, so a run that cannot start,
# or stops early, fails.
mkdir -p "$log_dir"
failed=0
for order in $orders; do
  log=$log_dir/$order.log
  status=0
  $RESET_SIM +order="$order" > "$log" 2>&1 || status=$?
  verdict=$(grep '^XCHECK \(PASS\|FAIL\)' "$log" | tail -n 1 || true)
  echo "reset_xcheck $order: ${verdict:-no verdict} (exit $status)"
  grep '^XCHECK [a-z]' "$log" | head -n 5 || true
  if [ "$verdict" != "XCHECK PASS" ] || [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
done
echo "reset_xcheck: $failed of $(echo $orders | wc -w) orders failed, logs in $log_dir"
[ "$failed" -eq 0 ]
