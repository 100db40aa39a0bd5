source flow/setup.tcl

read_db $build_dir/5_4_balanced.odb
source flow/corners.tcl
set ::clock_tree_built 1
set ::loop_end_bound 7.9 ;# routed wires, see the layout constraints
set ::issue_bound 10.7 ;# routed wires, see the layout constraints
read_sdc $layout_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]

# CELLS FOR REPAIR
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}
source $build_dir/npc_padding.tcl
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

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

# SRAM PORT 1 TIES
# Port 1's address is tied low in the wrapper, but synthesis shares that constant with other constant
# nets, and placement gives its own tie only to pins whose net leads back to a tie through buffers. Two
# addr1 pins ended on one repair-buffered net of 1.1 mm at 0.79 ns of slew at sign-off (r20), which the
# router's timer, reading the net as a constant, gave no slew. Every addr1 pin not yet on a tie of its own
# gets one here, with a buffer, in the rows past the nearest macro edge that the core does not share.
# The buffer is a buf_8, because from the channel side a wire round the macro to a pin on its outer
# edge reached 0.77 ns of slew behind a buf_4 (r22).
set tie_buffer_master sky130_fd_sc_hd__buf_8
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(($macro_halo + 5.0) * $dbu)}]
set new_ties {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {![string match addr1* $pin_name] || $net eq "NULL" || [string match *_tie_pin [$net getName]]} {
      continue
    }
    # A tie that placement's repair left on this pin alone is kept. In r33 such a pin was moved to a new
    # tie, and the old tie was left driving a net with no wire.
    set own_tie 0
    if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $tie_master} {
          set own_tie 1
        }
      }
    }
    if {$own_tie} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach {side distance open} [list \
      west [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step > [$core xMin]}] \
      east [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step < [$core xMax]}] \
      south [expr {$pin_y - [$box yMin]}] [expr {[$box yMin] - $step > [$core yMin]}] \
      north [expr {[$box yMax] - $pin_y}] [expr {[$box yMax] + $step < [$core yMax]}]] {
      if {$open && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $side $distance]
      }
    }
    switch [lindex $best 0] {
      west {set x [expr {[$box xMin] - $step}]; set y $pin_y}
      east {set x [expr {[$box xMax] + $step}]; set y $pin_y}
      south {set x $pin_x; set y [expr {[$box yMin] - $step}]}
      north {set x $pin_x; set y [expr {[$box yMax] + $step}]}
    }
    set name [$inst getName]_${pin_name}_tie
    regsub -all {[\[\]]} $name _ name
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] $name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block [$db findMaster $tie_buffer_master] ${name}_buffer]
    $buffer setLocation $x [expr {$y + round(2.72 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set level_net [odb::dbNet_create $block ${name}_level]
    [$tie findITerm LO] connect $level_net
    [$buffer findITerm A] connect $level_net
    set pin_net [odb::dbNet_create $block ${name}_pin]
    [$buffer findITerm X] connect $pin_net
    $iterm disconnect
    $iterm connect $pin_net
    foreach object [list $tie $buffer $level_net $pin_net] {
      $object setDoNotTouch 1
    }
    lappend new_ties $tie $buffer
    lappend tie_nets $net $level_net $pin_net
  }
}
# A buffer or inverter left with no load goes, and so may the one ahead of it.
set emptied [lsort -unique [lmap net $tie_nets {$net getName}]]
set tie_nets {}
while {[llength $emptied] > 0} {
  set next {}
  foreach name $emptied {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
    }
    if {$driver eq "" || ![regexp {__(buf|inv|clkbuf)_} [[$driver getMaster] getName]]} {
      lappend tie_nets $name
      continue
    }
    set upper [[$driver findITerm A] getNet]
    puts "antenna: [$driver getName] has no load left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next [$upper getName]
  }
  set emptied [lsort -unique $next]
}
if {[llength $new_ties] > 0} {
  global_connect
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_ties $inst] < 0} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/antenna_tie_congestion.rpt
  detailed_route -output_drc $report_dir/route_drc_ties.rpt -verbose 1
}
puts "antenna: [expr {[llength $new_ties] / 2}] SRAM port-1 pins on new ties"

# SLEWS AHEAD OF THE DIODES
# 16 pins ended over the 0.75 ns limit at ss in r19, on long channel nets that the diodes load further and
# on the test-enable tree, which the timer sees only with its constant lifted, and two tied-off SRAM
# address pins in r20. The driver of each net whose worst pin is over the aim on the extracted wires
# takes the next drive of its family, with every other cell locked, before the diodes go in. Clock nets
# are left to the balance stage.
set slew_aim 0.55 ;# ns at ss, since eight lane nets under 0.65 ns here ended at 0.76 to 0.83 ns (w08)
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_mode]
extract_parasitics -ext_model_file [dict get $rc_rules $slow_corner]
write_spef $build_dir/antenna_ss.spef
read_spef -corner $slow_corner $build_dir/antenna_ss.spef
set resized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$worst <= $slew_aim} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} $master -> family size]} {
    puts "antenna: [$net getName] at $worst ns is driven by $master, which has no larger drive here"
    continue
  }
  set next ""
  foreach bigger {2 4 6 8 12 16} {
    if {$bigger > $size && [$db findMaster ${family}_$bigger] ne "NULL"} {
      set next ${family}_$bigger
      break
    }
  }
  if {$next eq ""} {
    puts "antenna: [$net getName] at $worst ns is driven by $master, which has no larger drive here"
    continue
  }
  lappend resized $driver $next
  puts [format "antenna: %s at %.3f ns, driver %s from %s to %s" [$net getName] $worst [$driver getName] $master $next]
}
set_case_analysis 0 [get_ports scan_mode]
if {[llength $resized] > 0} {
  estimate_parasitics -placement
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  foreach {inst next} $resized {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $next]
    $inst setDoNotTouch $kept
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {inst next} $resized {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/antenna_slew_congestion.rpt
  detailed_route -output_drc $report_dir/route_drc_slews.rpt -verbose 1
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

# The router stops when its count falls slowly, and a further call goes on from the same wires. Three
# shorts at the corner of bank 3's north macro were left so in r30.
proc drc_count {report} {
  set count 0
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}
set last_report $report_dir/route_drc_bridges.rpt
for {set call 1} {$call <= 3 && [drc_count $last_report] > 0} {incr call} {
  set last_report $report_dir/route_drc_further_$call.rpt
  detailed_route -output_drc $last_report -verbose 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
check_placement -verbose

# SETUP ON THE FINAL WIRES
# The diodes cost the routed repair's last paths about 0.07 ns (r39: -0.001 ns after the balance stage,
# -0.076 ns after this one), so the repair runs once more on the final wires, by the flow's own hook.
# Antenna faults of its own routes get diodes, as above.
source $::env(FINAL_REPAIR_TCL)
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set diodes_before [diode_count $block]
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin
if {[diode_count $block] > $diodes_before} {
  detailed_route -output_drc $report_dir/route_drc_final.rpt -verbose 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
check_placement -verbose

check_antennas -report_file $report_dir/route_antennas.txt

# SAVE
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
