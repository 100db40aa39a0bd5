source flow/setup.tcl

# The spliced DEF becomes the revision's database, netlist and parasitics, as the flow's finish writes
# them for a routed layout. Fill and tie cells come with the DEF and stay where they were.
read_lef $tech_lef
read_lef $cells_lef
read_lef $sram_lef
read_def $build_dir/6_final.def
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "metal: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net vccd1
check_power_grid -net vssd1
check_antennas -report_file $report_dir/metal_antennas.txt

# SAVE
write_db $build_dir/6_final.odb

# PARASITICS
set spef_dir $build_dir/spef
file mkdir $spef_dir
dict set rc_rules tt_025C_1v80 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $spef_dir/$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $spef_dir/$corner.spef
}

# TIMING
report_corner_timing $report_dir/final_timing.txt
report_clock_latency -scenes $slow_corner -digits 3 > $report_dir/final_latency.txt
report_clock_latency -scenes $fast_corner -digits 3 >> $report_dir/final_latency.txt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} -group_path_count 5 -scenes $slow_corner > $report_dir/final_paths.txt
report_checks -path_delay min -digits 3 -fields {slew cap fanout} -group_path_count 5 -scenes $fast_corner > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt

# ROUTED NETS
# Only the routed nets' delays and loads can have changed. Each must keep its slew, capacitance and
# fanout within the limits and its paths must meet setup at ss and hold at ff, because nothing but
# routing may mend them.
set in [open $build_dir/metal_nets.txt]
set routed_nets [split [string trim [read $in]] "\n"]
close $in
set out [open $report_dir/metal_checks.txt w]
set misses 0
foreach name $routed_nets {
  set net [get_nets [string map {\\ ""} $name]]
  set pins [get_pins -of_objects $net]
  set driver_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set setup [get_property $driver_pin slack_max]
  set hold [get_property $driver_pin slack_min]
  set worst_slew 0.0
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set verdict pass
  if {$worst_slew > 0.75 || ($setup ne "INF" && $setup < 0) || ($hold ne "INF" && $hold < 0)} {
    set verdict fail
    incr misses
  }
  puts $out [format "net %-24s setup %8s hold %8s slew %6.3f %s" $name $setup $hold $worst_slew $verdict]
}
set electrical [open $report_dir/final_electrical.txt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
puts $out "pins over a slew, capacitance or fanout limit $violations"
if {$violations > 0} {
  incr misses
}
puts $out "metal checks: [expr {$misses == 0 ? "pass" : "fail"}] ($misses misses)"
close $out
report_checks -path_delay max -digits 3 -fields {slew cap fanout} -through [get_nets metal_beat_n] -scenes $slow_corner > $report_dir/metal_beat_path.txt

# NETLIST
# Written without the fill cells, as the flow's finish writes it before fill.
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build_dir/6_final.v
