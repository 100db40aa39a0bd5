#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
work=${DFT_DIR:-build/dft}
fixture=$work/fixture
cases=$work/cases
platform=$FLOW_HOME/platforms/sky130hd
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
export LEF_FILES="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
openroad=(openroad -no_init -threads 4 -exit)
passed=0
failed=0

# Runs one case and holds it to its expected outcome: "pass", or a FAIL line
# that names the expected item.
run_case() {
  local name=$1 expected=$2
  shift 2
  local log=$cases/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "ok    $name passes"
    passed=$((passed + 1))
  elif [ "$expected" != pass ] && [ $status -ne 0 ] && grep -q -- "$expected" "$log"; then
    echo "ok    $name fails: $(grep -m1 -- "$expected" "$log" | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "WRONG $name: exit $status, expected ${expected}; see $log"
    failed=$((failed + 1))
  fi
}

make_fault() {
  local script=$1 good=$2 fault=$3
  GOOD_DEF=$good FAULT=$fault FAULT_DEF=$cases/$fault.def "${openroad[@]}" "$script" > "$cases/$fault.fault.log" 2>&1 \
    || echo "cannot make fault $fault, see $cases/$fault.fault.log"
}

summary() {
  echo "dft selftest $1: $passed passed, $failed failed"
  [ $failed -eq 0 ] && [ $passed -gt 0 ]
}

mkdir -p "$fixture" "$cases"
case ${1:-} in

  # FIXTURE
  # The block's netlist is not needed here: a small netlist with the same
  # scan, clock and reset structure is placed in the block's outline.
  fixture)
    set -e
    tclsh tests/cases/fixture_netlist.tcl "$fixture/scan_fixture.v"
    FIXTURE_DIR=$fixture SCAN_SCRIPTS=flow "${openroad[@]}" tests/cases/fixture_floorplan.tcl > "$fixture/floorplan.log" 2>&1 \
      || { tail -5 "$fixture/floorplan.log"; exit 1; }
    grep "^scan_\|^fixture:" "$fixture/floorplan.log"
    FIXTURE_DIR=$fixture FIXTURE_SDC=tests/cases/fixture.sdc "${openroad[@]}" tests/cases/fixture_cts.tcl > "$fixture/cts.log" 2>&1 \
      || { tail -5 "$fixture/cts.log"; exit 1; }
    ;;

  # FLOORPLAN CHECK
  floorplan)
    good=$fixture/scan_fixture_gp.def
    layers=(MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4)
    run_case floorplan_good pass env FLOORPLAN_DEF=$good "${layers[@]}" "${openroad[@]}" scripts/check_floorplan.tcl
    for entry in utilization:utilization aspect:outline die_margin:macro_halo halo_rows:macro_halo abutment:macro_halo flush:macro_flush \
                 orientation:macro_orientation pin_side:pin_sides scan_enable:scan_cells chain_broken:chains \
                 chain_domain:chain_domains chain_end:chain_ends; do
      fault=${entry%%:*}
      make_fault tests/cases/floorplan_faults.tcl "$good" "$fault"
      run_case "floorplan_$fault" "FAIL  ${entry#*:}:" \
        env FLOORPLAN_DEF=$cases/$fault.def "${layers[@]}" "${openroad[@]}" scripts/check_floorplan.tcl
    done
    run_case floorplan_cells_before_placement pass \
      env FLOORPLAN_DEF=$good UTILIZATION_DEF=$good "${layers[@]}" "${openroad[@]}" scripts/check_floorplan.tcl
    run_case floorplan_cells_other_die "FAIL  utilization:" \
      env FLOORPLAN_DEF=$good UTILIZATION_DEF=$cases/die_margin.def "${layers[@]}" "${openroad[@]}" scripts/check_floorplan.tcl
    run_case floorplan_met5 "FAIL  layers:" \
      env FLOORPLAN_DEF=$good MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 "${openroad[@]}" scripts/check_floorplan.tcl
    run_case floorplan_no_layers "FAIL  input:" \
      env -u MAX_ROUTING_LAYER FLOORPLAN_DEF=$good MIN_ROUTING_LAYER=met1 "${openroad[@]}" scripts/check_floorplan.tcl
    run_case floorplan_no_def "FAIL  input:" \
      env FLOORPLAN_DEF=$cases/missing.def "${layers[@]}" "${openroad[@]}" scripts/check_floorplan.tcl
    summary floorplan
    ;;

  # SCAN SHIFT
  scan)
    netlist=$fixture/scan_fixture_stitched.v
    chains=$fixture/scan_chains.txt
    run_case scan_good pass env SCAN_TOP=scan_fixture SCAN_SHIFT_DIR=$cases/scan_good scripts/scan_shift.sh "$netlist" "$chains"
    tclsh tests/cases/break_chain.tcl "$netlist" "$chains" 3 5 "$cases/scan_broken.v"
    run_case scan_broken "scan shift: 7 passed, 1 failed" \
      env SCAN_TOP=scan_fixture SCAN_SHIFT_DIR=$cases/scan_broken scripts/scan_shift.sh "$cases/scan_broken.v" "$chains"
    grep -v "^3 0 " "$chains" > "$cases/scan_short_chains.txt"
    run_case scan_wrong_length "scan shift: 7 passed, 1 failed" \
      env SCAN_TOP=scan_fixture SCAN_SHIFT_DIR=$cases/scan_length scripts/scan_shift.sh "$netlist" "$cases/scan_short_chains.txt"
    run_case scan_no_list "cannot read" \
      env SCAN_TOP=scan_fixture SCAN_SHIFT_DIR=$cases/scan_no_list scripts/scan_shift.sh "$netlist" "$cases/missing.txt"
    summary scan
    ;;

  # CLOCK REPORT
  clock)
    unset CLOCK_SPEF_DIR CLOCK_RC_SCRIPT
    good=$fixture/scan_fixture_cts.def
    sdc=tests/cases/fixture.sdc
    run_case clock_good pass env CLOCK_DEF=$good CLOCK_SDC=$sdc "${openroad[@]}" scripts/clock_report.tcl
    make_fault tests/cases/clock_faults.tcl "$good" sram_late
    run_case clock_sram_late "FAIL  spread_ss_100C_1v60:" \
      env CLOCK_DEF=$cases/sram_late.def CLOCK_SDC=$sdc "${openroad[@]}" scripts/clock_report.tcl
    make_fault tests/cases/clock_faults.tcl "$good" no_fetch_buffer
    run_case clock_no_fetch_buffer "FAIL  input:" \
      env CLOCK_DEF=$cases/no_fetch_buffer.def CLOCK_SDC=$sdc "${openroad[@]}" scripts/clock_report.tcl
    run_case clock_no_sdc "FAIL  input:" \
      env CLOCK_DEF=$good CLOCK_SDC=$cases/missing.sdc "${openroad[@]}" scripts/clock_report.tcl
    summary clock
    ;;

  *)
    echo "usage: tests/dft_selftest.sh fixture|floorplan|scan|clock" >&2
    exit 2
    ;;
esac
