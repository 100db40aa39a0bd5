source flow/setup.tcl

read_db $build_dir/5_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
set ::loop_end_bound 7.9 ;# routed wires, see the layout constraints
set ::issue_bound 10.7 ;# routed wires, see the layout constraints
read_sdc $layout_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]

# CELLS FOR REPAIR
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}
source $build_dir/npc_padding.tcl
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# LAYERS
# Signals stay on met1 to met4 and clocks on met3 and met4. The capacity cuts keep room on met1 and met2
# for pin access in the rows and around the SRAM pins, where the detailed router needs it most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# RESET AND TEST-ENABLE SPACING
# The upper levels of the rst_n, preset_n and scan_mode trees run up to 1,150 um along the channel, and
# the router's crosstalk estimate put the top net of the rst_n tree at 0.71 of the supply from switching
# neighbours (w12), enough to reset flops. Every net above the leaf level of these trees keeps one free
# track on each side. Three times the layer's spacing clears the neighbouring track on every layer, where
# twice that would not on met2 and met4.
create_ndr -name tree_spacing -spacing *3 -width *1
set spaced_nets 0
foreach net [$block getNets] {
  if {[regexp {^(rst_n|preset_n|scan_mode)_tree_net_([0-9]+)_[0-9]+$} [$net getName] -> tree level] && $level >= 2} {
    assign_ndr -ndr tree_spacing -net [$net getName]
    incr spaced_nets
  }
}
if {$spaced_nets == 0} {
  error "route: no upper-level net of the reset and test-enable trees"
}
puts "route: $spaced_nets tree nets spaced"

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/route_timing_global.txt

# ANTENNAS
# The long runs into the SRAM inputs end on repeaters from placement, so the rest are repaired with
# diodes alone. Repair by load gates would add gates whose outputs drive nothing.
# The router's check and sign-off's agree once the diode has no gate area (flow/setup.tcl), so the margin
# only covers the detailed route's detours from the global route.
set antenna_margin 30

# The nets between the ports and their buffers and those of the test-enable tree are dont_touch, so
# that repair keeps them, and the antenna repair would leave them as they are. They are opened for it
# alone.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin
foreach net $kept_nets {
  $net setDoNotTouch 1
}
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

# SAVE
write_db $build_dir/5_3_repaired.odb
