#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 4 ]; then
  echo "usage: tests/cases/drop_reset.sh RTL_DIR COPY_DIR [INSTANCE [PORT]]" >&2
  exit 2
fi
source_dir=$1
copy_dir=$2
instance=${3:-u_refill}
port=${4:-rst_n}

rm -rf "$copy_dir"
mkdir -p "$copy_dir"
cp "$source_dir"/*.sv "$copy_dir"/

# FAULT
# One reset port of one instance of the top is tied high, so the registers
# behind it keep whatever state they start with.
awk -v instance="$instance" -v port="$port" '
  $0 ~ "[[:space:]]" instance "[[:space:]]*\\(" { inside = 1 }
  inside && $0 ~ "\\." port "[[:space:]]*\\(rst_(clk|pclk)_n\\)" {
    sub(/\(rst_(clk|pclk)_n\)/, "(1'"'"'b1)")
    changed++
  }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (changed != 1) exit 1 }
' "$source_dir/ifu.sv" > "$copy_dir/ifu.sv" \
  || { echo "drop_reset: no single port $port on $instance in $source_dir/ifu.sv" >&2; exit 1; }
echo "drop_reset: $instance.$port tied high in $copy_dir/ifu.sv"
