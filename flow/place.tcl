source flow/setup.tcl

read_db $build_dir/3_pdn.odb
read_liberty $slow_lib
read_liberty $sram_lib
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS FOR REPAIR
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}
# A tie cell next to some cells breaks npc.2, so it keeps one free site on each side.
set_placement_padding -masters $tie_master -left 1 -right 1

# AREAS
proc cell_area {block dbu} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}
set placeable [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block placeable_area]]
set start_area [cell_area $block $dbu]

# SOUTH GAP DENSITY
# The APB slave stands in the south gaps beside its pins. Left alone, the placer packed the register-port
# registers and counters into the gap between banks 0 and 1 at three quarters density. The gaps are held at
# half density while global placement runs, and the rest goes to the channel.
set gap_density 50
set south_macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin]} {
    lappend south_macros [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set south_macros [lsort -integer -index 0 $south_macros]
set gap_blockages {}
for {set index 1} {$index < [llength $south_macros]} {incr index} {
  lassign [lindex $south_macros [expr {$index - 1}]] left_min left_max top
  lassign [lindex $south_macros $index] right_min
  set halo [expr {round($macro_halo * $dbu)}]
  if {$right_min - $left_max > 2 * $halo} {
    lappend gap_blockages [create_blockage -max_density $gap_density -region [list \
      [expr {($left_max + $halo) / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}] \
      [expr {($right_min - $halo) / double($dbu)}] [expr {$top / double($dbu)}]]]
  }
}

# GLOBAL PLACEMENT
set place_density 0.62
global_placement -timing_driven -density $place_density
write_def $build_dir/4_1_global.def

# SCAN CHAINS
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
} else {
  puts "NOTE: flow/scan_stitch.tcl is not there yet, so the scan chains stay open"
}

# SPARE CELL ROOM
# Squares of low density are kept where the aligner and issue queue landed, then placement goes on
# from the first result with the scan chains in.
source flow/spares.tcl
reserve_spare_room
global_placement -incremental -timing_driven -density $place_density

# The gap limits have served global placement. Legalization would count the taps under them as faults.
foreach blockage $gap_blockages {
  odb::dbBlockage_destroy $blockage
}

# PLANNED UTILIZATION
# The plan counts standard cells and taps over the core less macros, halos and north corridors, at
# global placement before repair. The figure after the timing-driven placement and its repairs follows.
set out [open $report_dir/place_utilization.txt w]
puts $out [format "placeable area                        %10.0f um2" $placeable]
puts $out [format "cells and taps before placement       %10.0f um2  %5.1f %%" $start_area [expr {100 * $start_area / $placeable}]]
set placed_area [cell_area $block $dbu]
puts $out [format "cells and taps after global placement %10.0f um2  %5.1f %%" $placed_area [expr {100 * $placed_area / $placeable}]]
close $out

# PORT BUFFERS AND REPAIR
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# SPARE CELLS
place_spares

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUPPLY
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net vccd1
check_power_grid -net vssd1

# CONSTRAINTS
check_setup -verbose > $report_dir/place_check_setup.txt

# TIMING
estimate_parasitics -placement
report_design_area > $report_dir/place_area.txt
report_worst_slack -max -digits 3 > $report_dir/place_timing.txt
report_tns -digits 3 >> $report_dir/place_timing.txt
report_worst_slack -min -digits 3 >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $report_dir/place_timing.txt
report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# SAVE
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_sdc $build_dir/4_place.sdc
write_verilog $build_dir/4_place.v
