#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST [CHAIN_LIST]" >&2
  exit 2
fi
netlist=$1
chain_list=${2:-${SCAN_CHAIN_LIST:-build/ifu/scan_chains.txt}}
top=${SCAN_TOP:-ifu}
work=${SCAN_SHIFT_DIR:-build/dft/scan_shift}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
here=$(cd "$(dirname "$0")/.." && pwd)

for file in "$netlist" "$chain_list" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  if [ ! -r "$file" ]; then
    echo "scan_shift: cannot read $file" >&2
    exit 1
  fi
done

# CHAIN LENGTHS
lengths=$(awk '
  /^#/ || NF == 0 { next }
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { print "bad line " NR ": " $0 > "/dev/stderr"; bad = 1; next }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (count[chain] == 0) { print "chain " chain " is empty" > "/dev/stderr"; exit 1 }
      printf "%s%d", (chain ? "," : ""), count[chain]
    }
  }' "$chain_list") || { echo "scan_shift: cannot read the chains in $chain_list" >&2; exit 1; }
echo "scan_shift: chain lengths $lengths"

# SHIFT
mkdir -p "$work"
sources=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$netlist" "$here/tb/scan_shift_tb.sv")
defines=(-DFUNCTIONAL -DUNIT_DELAY= -DSCAN_TOP="$top")
plusargs=(+lengths="$lengths" +seed=1)
status=0
if [ -n "${SCAN_SIM:-}" ]; then
  # SCAN_SIM names a simulator that compiles and runs in one command.
  $SCAN_SIM "${defines[@]}" --top scan_shift_tb "${sources[@]}" "${plusargs[@]}" > "$work/shift.log" 2>&1 || status=$?
else
  verilator --binary --timing -j 8 --top-module scan_shift_tb -Mdir "$work/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --x-initial unique --x-assign unique \
    "${defines[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log" >&2; echo "scan_shift: build failed, see $work/build.log" >&2; exit 1; }
  "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" \
    > "$work/shift.log" 2>&1 || status=$?
fi
grep -E "^(chain |scan shift|scan_shift_tb)|Fatal|Error" "$work/shift.log" || true
if [ $status -eq 0 ] && ! grep -q "^scan shift: 8 passed, 0 failed" "$work/shift.log"; then
  echo "scan_shift: the simulation ended without a result, see $work/shift.log" >&2
  status=1
fi
exit $status
