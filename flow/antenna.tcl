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
# The layout tool's extraction reads the paths from rdr_packet_id about 0.09 ns shorter than the
# sign-off's (r59), so the last repair sees the redirect and update inputs 0.1 ns later than the
# constraints give them. The constraints' own delay is set back after it.
set_input_delay {*}$core_clock -max [expr {6.25 + 0.1}] $redirect_inputs
source $::env(FINAL_REPAIR_TCL)
set_input_delay {*}$core_clock -max 6.25 $redirect_inputs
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

# SETUP ON THE SIGN-OFF'S EXTRACTION
# The layout tool's extraction read the paths from rdr_packet_id about 0.09 ns shorter than the
# sign-off's, so two of them missed there by 0.019 ns while the flow read +0.072 ns (r59). On the
# sign-off's extraction, each cell of a path short of trim_margin takes the next drive of its family where
# the timer shows that its path gains and the worst slack does not fall. The nets on the new cells are
# routed again and extracted, and a pass that loses slack on the new wires is taken back (r62 lost
# 0.005 ns in one pass).
set trim_margin 0.05 ;# ns at ss, for the fill of the final stage
set trim_cells 40 ;# in each pass
source flow/signoff_parasitics.tcl

proc next_drive {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} {
    return ""
  }
  foreach bigger {2 3 4 6 8 12 16} {
    if {$bigger > $size && [[ord::get_db] findMaster ${family}_$bigger] ne "NULL"} {
      return ${family}_$bigger
    }
  }
  return ""
}

# Swaps each listed cell to the given master, with every other cell locked, and routes its nets again.
proc swap_and_route {swaps tag} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name master} $swaps {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/antenna_${tag}_congestion.rpt
  set report $::report_dir/route_drc_$tag.rpt
  detailed_route -output_drc $report -verbose 1
  for {set call 1} {$call <= 3 && [drc_count $report] > 0} {incr call} {
    set report $::report_dir/route_drc_${tag}_further_$call.rpt
    detailed_route -output_drc $report -verbose 1
  }
}

signoff_parasitics trim_0
set trim_out [open $report_dir/trim.txt w]
set kept_worst [sta::worst_slack_cmd max]
puts $trim_out [format "pass 0: setup %.3f ns at ss on the sign-off's extraction" [expr {1e9 * $kept_worst}]]
for {set pass 1} {$pass <= 3 && $kept_worst < 1e-9 * $trim_margin} {incr pass} {
  set trim_worst $kept_worst
  set trimmed [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -slack_max $trim_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [dict size $trimmed] >= $trim_cells} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $trimmed [$inst getName]] || [[$inst getMaster] isSequential]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set next [next_drive $master]
      if {$next eq "" || [string match *clk* $master]} {
        continue
      }
      set before [get_property [get_pins $endpoint] slack_max]
      $inst swapMaster [$db findMaster $next]
      set after [get_property [get_pins $endpoint] slack_max]
      set worst [sta::worst_slack_cmd max]
      if {$after > $before + 0.002 && $worst >= $trim_worst} {
        dict set trimmed [$inst getName] [list $master $next]
        set trim_worst $worst
        puts $trim_out [format "  %-30s %s to %s, %s %+.3f ns" [$inst getName] $master $next $endpoint [expr {$after - $before}]]
      } else {
        $inst swapMaster [$db findMaster $master]
      }
    }
  }
  if {[dict size $trimmed] == 0} {
    puts $trim_out "pass $pass: no cell gains"
    break
  }

  # The swaps are made again on the estimated wires, so that the incremental route sees them.
  set back [dict create]
  set ahead [dict create]
  dict for {name masters} $trimmed {
    [$block findInst $name] swapMaster [$db findMaster [lindex $masters 0]]
    dict set back $name [lindex $masters 0]
    dict set ahead $name [lindex $masters 1]
  }
  swap_and_route $ahead trim_$pass
  signoff_parasitics trim_$pass
  set worst [sta::worst_slack_cmd max]
  puts $trim_out [format "pass %d: %d cells, setup %.3f ns at ss on the new wires" $pass [dict size $trimmed] [expr {1e9 * $worst}]]
  if {$worst < $kept_worst} {
    swap_and_route $back trim_${pass}_back
    signoff_parasitics trim_${pass}_back
    puts $trim_out [format "pass %d taken back: setup %.3f ns at ss" $pass [expr {1e9 * [sta::worst_slack_cmd max]}]]
    break
  }
  set kept_worst $worst
}

# A port path that still misses ends in gates that a larger drive does not speed (r65: two a22o_1 on
# 5 fF into u_fetch_ctrl.wait_addr_q[4]). Its register alone takes a clkbuf_1 in front of its clock pin
# where its outputs have the slack to give and its inputs the hold margin at ff, and the change is
# taken back if the worst slack falls.
set skew_output_slack 0.35 ;# ns at ss
set skew_hold_slack 0.15 ;# ns at ff
if {$kept_worst < 0.0} {
  set skewed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match *sdlclkp* [[$inst getMaster] getName]] \
      || [string match *u_fetch_buffer* [$inst getName]] || [[$inst getMaster] getName] eq $sram_master} {
      continue
    }
    set clock_pin ""
    set output_slack 1e9
    set hold_slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isClocked]} {
        set clock_pin $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output_slack [expr {min($output_slack, [get_property [get_pins $name] slack_max])}]
      } else {
        set hold_slack [expr {min($hold_slack, [get_property [get_pins $name] slack_min])}]
      }
    }
    if {$clock_pin eq "" || $output_slack < $skew_output_slack || $hold_slack < $skew_hold_slack} {
      puts $trim_out [format "%s: left (output slack %.3f ns, hold %.3f ns)" [$inst getName] $output_slack $hold_slack]
      continue
    }
    lappend skewed [list $inst $clock_pin [$clock_pin getNet]]
  }
  if {[llength $skewed] > 0} {
    estimate_parasitics -placement
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
      }
    }
    set added {}
    foreach entry $skewed {
      lassign $entry inst clock_pin clock_net
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_skew -net_name port_skew_net
      lappend added [[$clock_pin getNet] getFirstOutput]
      puts $trim_out "[$inst getName]: a clkbuf_1 ahead of its clock pin"
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach entry $skewed {
      lassign $entry inst clock_pin clock_net
      foreach net [list $clock_net [$clock_pin getNet]] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental -congestion_report_file $report_dir/antenna_skew_congestion.rpt
    detailed_route -output_drc $report_dir/route_drc_skew.rpt -verbose 1
    signoff_parasitics trim_skew
    set worst [sta::worst_slack_cmd max]
    puts $trim_out [format "registers: %d moved, setup %.3f ns at ss on the new wires" [llength $skewed] [expr {1e9 * $worst}]]
    if {$worst < $kept_worst} {
      estimate_parasitics -placement
      global_route -start_incremental
      foreach entry $skewed buffer $added {
        lassign $entry inst clock_pin clock_net
        set delay_net [$clock_pin getNet]
        $clock_pin disconnect
        [[$buffer getInst] findITerm A] disconnect
        odb::dbInst_destroy [$buffer getInst]
        odb::dbNet_destroy $delay_net
        $clock_pin connect $clock_net
        if {[$clock_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$clock_net getWire]
        }
      }
      global_route -end_incremental -congestion_report_file $report_dir/antenna_skew_back_congestion.rpt
      detailed_route -output_drc $report_dir/route_drc_skew_back.rpt -verbose 1
      puts $trim_out "registers taken back"
    }
  }
}
close $trim_out
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set diodes_before [diode_count $block]
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $antenna_margin
if {[diode_count $block] > $diodes_before} {
  detailed_route -output_drc $report_dir/route_drc_trim_antennas.rpt -verbose 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
check_placement -verbose

check_antennas -report_file $report_dir/route_antennas.txt

# SAVE
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
