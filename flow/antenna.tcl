source flow/setup.tcl

read_db $build_dir/5_4_balanced.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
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

# SLEWS AHEAD OF THE DIODES
# 16 pins ended over the 0.75 ns limit at ss in r19, on long channel nets that the diodes load further and
# on the test-enable tree, which the timer sees only with its constant lifted. The driver of each net
# whose worst pin is over 0.65 ns on the extracted wires takes the next drive of its family, with every
# other cell locked, before the diodes go in.
set slew_aim 0.65 ;# ns at ss
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_mode]
extract_parasitics -ext_model_file [dict get $rc_rules $slow_corner]
write_spef $build_dir/antenna_ss.spef
read_spef -corner $slow_corner $build_dir/antenna_ss.spef
set resized {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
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
foreach net $kept_nets {
  $net setDoNotTouch 1
}
check_placement -verbose

check_antennas -report_file $report_dir/route_antennas.txt

# SAVE
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
