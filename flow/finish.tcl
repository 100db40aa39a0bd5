source flow/setup.tcl

read_db $build_dir/5_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

# The netlist is written before the fill cells, which carry no logic.
write_verilog $build_dir/6_final.v

# FILLER
# Plain fill cells only, because decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# CHECKS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "finish: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net vccd1
check_power_grid -net vssd1
check_antennas -report_file $report_dir/final_antennas.txt

# SAVE
# The database and DEF are written before extraction.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# PARASITICS
# The typical corner is extracted for the hand-off views and the clock report alone.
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
report_checks -path_delay max -group_path_count 50 -format end -scenes $slow_corner > $report_dir/final_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
