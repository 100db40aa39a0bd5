source flow/setup.tcl

read_db $build_dir/4_place.odb
source flow/corners.tcl
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# CELLS FOR REPAIR
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}
set_placement_padding -masters $tie_master -left 1 -right 1

# PORT BUFFERS
# Repair took out the buffer that placement had put behind preset_n and left the port driving logic, and
# moved other input buffers away from their ports. Every net between a port and its one buffer is kept.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# CLOCK TREES
clock_tree_synthesis -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 {*}$::env(CTS_ARGS)

# PORT DELAYS
# The port delays move from the clock source to the mean arrival at the registers once the tree stands.
# The SDC adds the test enable's delays, so those of the first reading are taken off, or they would stay
# on the clock source beside the new ones.
set ::clock_tree_built 1
unset_input_delay -clock clk [get_ports scan_en]
unset_input_delay -clock pclk [get_ports scan_en]
read_sdc $func_sdc
estimate_parasitics -placement
report_corner_timing $report_dir/cts_timing_tree.txt

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_corner_timing $report_dir/cts_timing.txt
report_clock_latency -digits 3 > $report_dir/cts_latency.txt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 3 >> $report_dir/cts_latency.txt
}
report_checks -path_delay max -digits 3 -fields {slew cap fanout} -scenes $slow_corner > $report_dir/cts_paths.txt
report_checks -path_delay min -digits 3 -fields {slew cap fanout} -scenes $fast_corner > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

# SAVE
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
