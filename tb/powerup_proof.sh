#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tb/powerup_proof.sh RTL_DIR WORK_DIR" >&2
  exit 2
fi
rtl_dir=$(realpath "$1")
work_dir=$2
harness=$(realpath tb/powerup_proof.sv)

# PROOF
# k-induction over the register port alone, with both clocks free. Only a
# finished proof passes, so a failed assertion, an unknown result, a time-out
# or a missing tool fails the step.
rm -rf "$work_dir"
mkdir -p "$work_dir"
cat > "$work_dir/powerup.sby" <<EOF
[options]
mode prove
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_slang ifu_sync.sv ifu_apb.sv powerup_proof.sv --top powerup_proof
prep -top powerup_proof

[files]
$rtl_dir/ifu_sync.sv
$rtl_dir/ifu_apb.sv
$harness
EOF

status=0
timeout 600 sby -f "$work_dir/powerup.sby" > "$work_dir/sby.log" 2>&1 || status=$?
verdict=$(grep -o 'DONE ([A-Z]*' "$work_dir/sby.log" | tail -n 1 | cut -c7- || true)
grep 'summary: ' "$work_dir/sby.log" | grep -v 'Elapsed' | sed 's/^.*summary: /powerup_proof: /' || true
echo "powerup_proof: ${verdict:-no verdict} (exit $status), log in $work_dir/sby.log"
[ "$verdict" = "PASS" ] && [ "$status" -eq 0 ]
