source flow/setup.tcl

read_db $build_dir/5_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]

# CELLS FOR REPAIR
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}
set_placement_padding -masters $tie_master -left 1 -right 1

# LAYERS
# Signals stay on met1 to met4 and clocks on met3 and met4. The capacity cuts keep room on met1 and met2
# for pin access in the rows and around the SRAM pins, where the detailed router needs it most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/route_timing_global.txt

# ANTENNAS
# The SRAM inputs carry gate area in the run-time LEF, so long nets into them are repaired here too.
# The router's own check reads a net with a diode as far safer than sign-off's check does (a met4 ratio
# of 192 against 717 on upd_loop_end), and passed 78 nets that sign-off failed, most of them into SRAM
# pins with 0.06 um2 of gate. A margin of 90% makes it add load gates where diodes alone would not do.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 90
check_placement -verbose
write_db $build_dir/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $build_dir/5_2_detail_route.odb

# REPAIR ON ROUTED WIRES
# Global routes leave the crowded part of the channel by long ways round, which only repair on the
# routed wires can price. The tool's own repair comes in by the flow's hook.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas.txt

# SAVE
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
