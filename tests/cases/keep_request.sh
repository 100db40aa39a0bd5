#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/cases/keep_request.sh RTL_DIR COPY_DIR" >&2
  exit 2
fi
source_dir=$1
copy_dir=$2

rm -rf "$copy_dir"
mkdir -p "$copy_dir"
cp "$source_dir"/*.sv "$copy_dir"/

# FAULT
# The pclk side no longer drops its request when the clk side's ready flag
# reads low, so a request that it powered up with is kept.
sed 's/(request & ~complete & ~abort)/(request \& ~complete)/' "$source_dir/ifu_apb.sv" > "$copy_dir/ifu_apb.sv"
if cmp -s "$source_dir/ifu_apb.sv" "$copy_dir/ifu_apb.sv"; then
  echo "keep_request: no request update with an abort term in $source_dir/ifu_apb.sv" >&2
  exit 1
fi
echo "keep_request: abort term taken out of the request in $copy_dir/ifu_apb.sv"
