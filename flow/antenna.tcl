source flow/setup.tcl

read_db $build_dir/5_4_balanced.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set_placement_padding -masters [list $tie_master sky130_fd_sc_hd__o21ai_0] -left 1 -right 1

# ANTENNAS AFTER REPAIR
# The routed repair leaves new antenna faults to this stage, so that they get diodes and no load gates.
# The wires are final here, so the margin is kept small.
set antenna_margin 10
proc diode_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      incr count
    }
  }
  return $count
}

# Port nets and the test-enable tree are dont_touch for the repair's sake, and are opened for the
# antenna repair alone (nine port nets kept their faults in r14, a clock-gate test enable in r18).
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
set diodes_before [diode_count $block]
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin
if {[diode_count $block] > $diodes_before} {
  detailed_route -output_drc $report_dir/route_drc_antennas.rpt -verbose 1
}

# Where diodes were not enough (13 nets in r14), the wire is broken by a bridge to another layer next to
# the gate, which is a change of wiring only.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/route_drc_bridges.rpt -verbose 1
foreach net $kept_nets {
  $net setDoNotTouch 1
}
check_placement -verbose
check_antennas -report_file $report_dir/route_antennas.txt

# SAVE
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
