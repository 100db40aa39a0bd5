source flow/setup.tcl

read_db $build_dir/5_3_repaired.odb
source flow/corners.tcl
set ::clock_tree_built 1
set ::loop_end_bound 7.9 ;# routed wires, see the layout constraints
set ::issue_bound 10.7 ;# routed wires, see the layout constraints
read_sdc $layout_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS FOR REPAIR
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}
source $build_dir/npc_padding.tcl
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# TARGETS
# The SRAM clk0 pins and the fetch-buffer flops must lie within 0.3 ns of each other, and the port
# registers within 0.5 ns of their mean arrival. Both are aimed at with a margin for the antenna diodes
# and the later repair.
set spread_target 0.20 ;# ns at ss, SRAM clk0 and fetch-buffer flops
set late_window 0.25 ;# ns at ss, the spread that the last round leaves, with 0.05 ns for the delay model
set spread_stop 0.27 ;# ns at ss, against the limit of 0.3 ns
set port_stop 0.45 ;# ns at ss, against the limit of 0.5 ns
set early_leaf 0.30 ;# ns at ss before the mean, from which the last round delays a leaf of registers
set port_target 0.40 ;# ns at ss, from the mean arrival of the registers
set tap_reach 250.0 ;# um from an element to the nearest pin of its new tap net
set wire_delay 0.0004 ;# ns per um of new clock wire at ss, with the load it adds
set split_slew 0.40 ;# ns at ss, a clock buffer output with four loads or more gets a twin
set resize_slew 0.30 ;# ns at ss, a smaller clock buffer gets the next size
set leaf_slew 0.20 ;# ns at ss at a register's clock pin, against sign-off's 150 ps at tt (about 0.23 ns at ss)
set delay_master sky130_fd_sc_hd__clkbuf_1

# DELAY CELL MODEL
# A delay cell's own delay depends on what it drives: the 57 cells of the first balance run on this base
# took 0.17 to 0.38 ns at ss (0.288 ns on r35), against the single 0.25 ns step of the earlier model.
# The fit below holds them to about 0.05 ns. The cells of a chain drive each other, and the last one drives
# the branch's own clock input.
set delay_intrinsic 0.17 ;# ns at ss
set delay_per_load 20.0 ;# ns per pF at ss
set clock_input_load [dict create \
  sky130_fd_sc_hd__clkbuf_1 0.0021 sky130_fd_sc_hd__clkbuf_2 0.0022 sky130_fd_sc_hd__clkbuf_4 0.0021 \
  sky130_fd_sc_hd__clkbuf_8 0.0039 sky130_fd_sc_hd__clkbuf_16 0.0075 \
  sky130_fd_sc_hd__sdlclkp_1 0.0035 sky130_fd_sc_hd__sdlclkp_2 0.0034 sky130_fd_sc_hd__sdlclkp_4 0.0040] ;# pF, ss Liberty

proc chain_delay {inst count} {
  if {$count == 0} {
    return 0.0
  }
  set master [[$inst getMaster] getName]
  set last_load [expr {[dict exists $::clock_input_load $master] ? [dict get $::clock_input_load $master] : 0.0040}]
  set inner [expr {$::delay_intrinsic + $::delay_per_load * [dict get $::clock_input_load $::delay_master]}]
  return [expr {($count - 1) * $inner + $::delay_intrinsic + $::delay_per_load * $last_load}]
}
set stronger [dict create sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16]

# ROUTED ARRIVALS
source flow/signoff_parasitics.tcl
proc extract_slow {} {
  signoff_parasitics balance
}

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_gate {master} {
  return [string match *sdlclkp* [$master getName]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

# Every clk register's clock pin with its arrival, fetch-buffer flops and SRAM clk0 pins marked.
proc clock_sinks {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [is_gate $master]} {
      continue
    }
    set kind register
    if {[$master getName] eq $::sram_master} {
      set kind sram
      set pins [list [$inst findITerm clk0]]
    } else {
      if {[string match *u_fetch_buffer* [$inst getName]]} {
        set kind fetch
      }
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
    foreach iterm $pins {
      set arrival [rise_arrival [iterm_name $iterm]]
      if {$arrival ne "" && [get_property [get_pins [iterm_name $iterm]] clocks] ne ""} {
        set clock [get_name [lindex [get_property [get_pins [iterm_name $iterm]] clocks] 0]]
        if {$clock eq "clk"} {
          lappend sinks [list $kind $iterm $arrival]
        }
      }
    }
  }
  return $sinks
}

proc summary {sinks} {
  set spread {}
  set sum 0.0
  set count 0
  set latest 0.0
  foreach sink $sinks {
    lassign $sink kind iterm arrival
    if {$kind ne "sram"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$kind in {sram fetch}} {
      lappend spread $arrival
    }
  }
  set mean [expr {$sum / $count}]
  set port 0.0
  set ::port_pin ""
  foreach sink $sinks {
    if {abs([lindex $sink 2] - $mean) > $port} {
      set port [expr {abs([lindex $sink 2] - $mean)}]
      set ::port_pin [format "%s at %.3f ns" [iterm_name [lindex $sink 1]] [lindex $sink 2]]
    }
  }
  set spread [lsort -real $spread]
  set ::extremes {}
  foreach sink $sinks {
    lassign $sink kind iterm arrival
    if {($kind in {sram fetch} && ($arrival < [lindex $spread 0] + 0.03 || $arrival > [lindex $spread end] - 0.03)) || abs($arrival - $mean) > $port - 0.03} {
      lappend ::extremes [format "  %s %.3f %s on %s" $kind $arrival [iterm_name $iterm] [[$iterm getNet] getName]]
    }
  }
  return [list [lindex $spread 0] [lindex $spread end] $mean $port]
}


# Each clock net belongs to the clk tree or to the subtree of one clock gate. A branch may only be moved
# within its own domain, so that gated registers stay behind their gate.
proc clock_domains {block} {
  set domains [dict create]
  set roots [list [list clk [[$block findBTerm clk] getNet]]]
  foreach inst [$block getInsts] {
    if {[is_gate [$inst getMaster]]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend roots [list [$inst getName] [$output getNet]]
      }
    }
  }
  foreach root $roots {
    lassign $root domain net
    set frontier [list $net]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        dict set domains [$net getName] $domain
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $domains
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# New and resized cells are legalized with every other cell locked, and the nets on them routed again.
proc route_changes {touched moved tag} {
  set statuses {}
  foreach inst [$::block getInsts] {
    if {![dict exists $moved [$inst getName]] && [dict exists $::placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend statuses $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $statuses {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach name [dict keys $moved] {
    foreach iterm [[$::block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/balance_${tag}_congestion.rpt
  detailed_route -output_drc $::report_dir/balance_${tag}_drc.rpt -verbose 1
}

extract_slow
set sinks [clock_sinks $block]
lassign [summary $sinks] spread_low spread_high mean port_skew
set out [open $report_dir/balance.txt w]
puts $out [format "routed: SRAM and fetch-buffer clk %.3f to %.3f ns (spread %.3f), register mean %.3f ns, port skew %.3f ns (%s)" \
  $spread_low $spread_high [expr {$spread_high - $spread_low}] $mean $port_skew $::port_pin]
puts $out [join [lrange $::extremes 0 40] \n]

# LEAF SLEW
# Every leaf is held to one slew at its registers' clock pins, wherever placement put them. A leaf that the
# tree builder spread over a long wire (the spare flops beside five far registers, 0.28 ns at ss in r26)
# gets the next size, and at the largest size a twin among its far half.
proc leaf_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![is_gate [[$iterm getInst] getMaster]]} {
      set slew [get_property [get_pins [iterm_name $iterm]] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# WEAK TREE BUFFERS
# Routed wires load some tree buffers far more than the tree builder's estimate: the branch to the
# refill unit and the east SRAMs ran at 0.5 ns of slew at ss and reached its registers 0.6 ns after the
# mean (r18). Such a buffer with four loads or more gets a twin on the same input, which takes the half
# of its loads on the far side, and a smaller one the next size.
set splits {}
set resizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__clkbuf_\d+$} [$master getName]] || [string match *_clock_buffer [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/X] slew_max]
  set loads [llength [$net getITerms]]
  incr loads -1
  set leaf_worst [leaf_sink_slew $net]
  if {$slew > $split_slew && $loads >= 4} {
    lappend splits [list $inst $slew $loads near]
  } elseif {$slew > $resize_slew && [dict exists $stronger [$master getName]]} {
    lappend resizes [list $inst $slew]
  } elseif {$leaf_worst > $leaf_slew && [dict exists $stronger [$master getName]]} {
    lappend resizes [list $inst $leaf_worst]
  } elseif {$leaf_worst > $leaf_slew && $loads >= 2} {
    lappend splits [list $inst $leaf_worst $loads far]
  }
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
estimate_parasitics -placement
global_route -start_incremental
set touched [dict create]
set moved [dict create]
foreach resize $resizes {
  lassign $resize inst slew
  set name [dict get $stronger [[$inst getMaster] getName]]
  $inst swapMaster [$db findMaster $name]
  dict set moved [$inst getName] 1
  puts $out [format "%-34s output slew %.3f ns: resized to %s" [$inst getName] $slew $name]
}
foreach split $splits {
  lassign $split inst slew loads side
  set net [output_net $inst]
  set input [clock_input $inst]
  set sinks_here {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks_here [list $iterm $x $y]
    }
  }
  lassign [$inst getLocation] driver_x driver_y
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set sinks_here [lsort -real -index $axis $sinks_here]
  set center [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set driver_side [expr {$axis == 1 ? $driver_x : $driver_y}]
  set half [expr {[llength $sinks_here] / 2}]
  if {$driver_side <= $center} {
    set far [lrange $sinks_here $half end]
  } else {
    set far [lrange $sinks_here 0 [expr {$half - 1}]]
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $twin_net
  }
  # A tree buffer's twin stands beside its original, so that the shared input wire stays short (placed at
  # its loads, one twin's input reached 0.82 ns of slew in r19). A leaf's twin stands among its registers.
  if {$side eq "far"} {
    set far_x 0
    set far_y 0
    foreach sink $far {
      set far_x [expr {$far_x + [lindex $sink 1]}]
      set far_y [expr {$far_y + [lindex $sink 2]}]
    }
    $twin setLocation [expr {round($far_x / [llength $far])}] [expr {round($far_y / [llength $far])}]
  } else {
    $twin setLocation $driver_x $driver_y
  }
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [$input getNet]
  [$twin findITerm X] connect $twin_net
  dict set moved [$twin getName] 1
  dict set touched [$net getName] 1
  dict set touched [[$input getNet] getName] 1
  dict set touched [$twin_net getName] 1
  puts $out [format "%-34s output slew %.3f ns on %d loads: twin takes %d" [$inst getName] $slew $loads [llength $far]]
}
route_changes $touched $moved tree

extract_slow
set sinks [clock_sinks $block]
lassign [summary $sinks] spread_low spread_high mean port_skew
puts $out [format "tree buffers: SRAM and fetch-buffer clk %.3f to %.3f ns (spread %.3f), register mean %.3f ns, port skew %.3f ns (%s)" \
  $spread_low $spread_high [expr {$spread_high - $spread_low}] $mean $port_skew $::port_pin]
puts $out [join [lrange $::extremes 0 40] \n]

# PORT CAPTURE LEAVES
# The input ports' delays count from the mean arrival, so a register that captures a port path early
# loses that time: the refill unit's line buffer took its clock 0.55 ns before the mean in the first run
# with the spaced reset tree, and the paths from rdr_packet_id, 5.1 ns of logic, missed by 0.16 ns there.
# A leaf with a register whose data input is short of slack on a path from an input port takes delay
# cells up to capture_aim after the mean, within the port skew limit, where every register of the leaf
# has the slack at its outputs to give. Without the condition on the path's start, 120 leaves of the
# issue queue's entries moved as well (r57).
set capture_slack 0.10 ;# ns at ss, setup slack at a data input below which the leaf is moved
set capture_aim 0.10 ;# ns at ss after the mean
set capture_spare 0.15 ;# ns at ss, slack that the outputs keep after the move

proc pin_slack {iterm} {
  set slack [get_property [get_pins [iterm_name $iterm]] slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

set port_inputs [all_inputs]
set leaf_registers [dict create]
foreach sink $sinks {
  lassign $sink kind iterm arrival
  if {$kind ne "register"} {
    continue
  }
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  dict lappend leaf_registers [$driver getName] [list [$iterm getInst] $arrival]
}
set delays {}
dict for {name members} $leaf_registers {
  set short 0
  set spare 1e9
  set high -1e9
  set low 1e9
  foreach member $members {
    lassign $member inst arrival
    set high [expr {max($high, $arrival)}]
    set low [expr {min($low, $arrival)}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isClocked] || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal] && [pin_slack $iterm] < $capture_slack} {
        foreach path [find_timing_paths -from $port_inputs -to [get_pins [iterm_name $iterm]] -path_delay max] {
          if {[get_property $path slack] < $capture_slack} {
            set short 1
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        set spare [expr {min($spare, [pin_slack $iterm])}]
      }
    }
  }
  # A leaf that also drives fetch-buffer flops, SRAM pins or further clock cells would move them too.
  set inst [$block findInst $name]
  set others 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && ([string match *u_fetch_buffer* [[$iterm getInst] getName]] \
      || ![[[$iterm getInst] getMaster] isSequential] || [is_gate [[$iterm getInst] getMaster]] \
      || [[[$iterm getInst] getMaster] getName] eq $sram_master)} {
      set others 1
    }
  }
  if {!$short || $others || $low >= $mean + $capture_aim} {
    continue
  }
  set best_count 0
  set best_error 1e9
  for {set count 1} {$count <= 3} {incr count} {
    set delay [chain_delay $inst $count]
    set error [expr {abs($low + $delay - ($mean + $capture_aim))}]
    if {$high + $delay <= $mean + $port_target && $delay + $capture_spare <= $spare && $error < $best_error} {
      set best_count $count
      set best_error $error
    }
  }
  if {$best_count > 0} {
    lappend delays [list $inst $best_count]
    puts $out [format "%-34s capture leaf %.3f to %.3f ns, output slack %.3f ns: %d delay cells" $name $low $high \
      $spare $best_count]
  } else {
    puts $out [format "%-34s capture leaf %.3f to %.3f ns, output slack %.3f ns: left" $name $low $high $spare]
  }
}
if {[llength $delays] > 0} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  estimate_parasitics -placement
  global_route -start_incremental
  set touched [dict create]
  foreach delay $delays {
    lassign $delay inst count
    set input [clock_input $inst]
    dict set touched [[$input getNet] getName] 1
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins [iterm_name $input]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay \
        -net_name clock_delay_net
    }
  }
  route_changes $touched [dict create] capture
  extract_slow
  set sinks [clock_sinks $block]
  lassign [summary $sinks] spread_low spread_high mean port_skew
  puts $out [format "capture leaves: SRAM and fetch-buffer clk %.3f to %.3f ns (spread %.3f), register mean %.3f ns, port skew %.3f ns (%s)" \
    $spread_low $spread_high [expr {$spread_high - $spread_low}] $mean $port_skew $::port_pin]
}

# BRANCHES
# A branch begins at an SRAM clock buffer, a clock gate or a leaf buffer. Each keeps its own delay, so
# moving its input to another net of its domain shifts all its sinks by the difference in arrival there.
# Sinks of the spread go to the median of the fetch-buffer flops and SRAM pins; late or early port
# registers go toward the mean.
# Four rounds, each on the arrivals extracted after the last.
for {set round 1} {$round <= 4} {incr round} {
  # A round runs only while the spread or the port skew is outside its limit less a margin for the later
  # stages. One routed tree of this base met both (0.261 and 0.211 ns), and a first round took its spread
  # to 0.417 ns.
  if {$spread_high - $spread_low <= $spread_stop && $port_skew <= $port_stop} {
    puts $out "round $round: not needed"
    break
  }
  set spread_arrivals {}
  foreach sink $sinks {
    if {[lindex $sink 0] in {sram fetch}} {
      lappend spread_arrivals [lindex $sink 2]
    }
  }
  set spread_arrivals [lsort -real $spread_arrivals]
  set target [lindex $spread_arrivals [expr {[llength $spread_arrivals] / 2}]]
  puts $out [format "target for the SRAM and fetch-buffer sinks %.3f ns (median)" $target]

  set domains [clock_domains $block]
  proc wanted_shift {members} {
    set low 1e9
    set high -1e9
    set spread_member 0
    foreach member $members {
      lassign $member kind arrival
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      if {$kind in {sram fetch}} {
        set spread_member 1
      }
    }
    set middle [expr {($low + $high) / 2.0}]
    set shift 0.0
    if {$spread_member && abs($middle - $::target) > $::spread_target / 2.0 - ($high - $low) / 2.0} {
      set shift [expr {$::target - $middle}]
    } elseif {$high > $::mean + $::port_target} {
      set shift [expr {$::mean + $::port_target - 0.15 - $high}]
    } elseif {$low < $::mean - $::port_target} {
      set shift [expr {$::mean - $::port_target + 0.15 - $low}]
    }
    return [list $shift $low $high]
  }

  # Fetch-buffer clock gates whose whole subtree is off are moved first, and their leaves then judged
  # with that shift.
  set gate_members [dict create]
  set other_gate_members [dict create]
  set leaf_members [dict create]
  set moves {}
  foreach sink $sinks {
    lassign $sink kind iterm arrival
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend leaf_members [$driver getName] [list $kind $arrival]
    set domain [dict get $domains [[$iterm getNet] getName]]
    if {$domain ne "clk" && $kind eq "fetch"} {
      dict lappend gate_members $domain [list $kind $arrival]
    } elseif {$domain ne "clk"} {
      dict lappend other_gate_members $domain [list $kind $arrival]
    }
  }
  # Other gates' subtrees move whole, by the port rule.
  if {$round >= 2} {
    dict for {name members} $other_gate_members {
      lassign [wanted_shift $members] shift low high
      if {$shift != 0.0} {
        lappend moves [list $name $shift $low $high]
      }
    }
  }
  set gate_high [dict create]
  dict for {name members} $gate_members {
    set arrivals [lsort -real [lmap member $members {lindex $member 1}]]
    set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    dict set gate_high $name [lindex $arrivals end]
    puts $out [format "  gate %-40s %4d flops %.3f to %.3f ns, median %.3f ns" $name [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] $middle]
    if {$round == 2 && abs($middle - $target) > 0.06} {
      lappend moves [list $name [expr {$target - $middle}] [lindex $arrivals 0] [lindex $arrivals end]]
    }
  }
  # The last two rounds only delay early branches of the spread, since taps in the earlier rounds were off
  # by up to 0.1 ns. Only a branch that starts more than late_window before the latest sink is delayed, to
  # the middle of that window, and never past the latest sink. One such round left 0.324 ns with early
  # leaves that a further one could still take (r58). Delaying every branch outside the aim of
  # 0.2 ns moved the bulk of the sinks by a step each and left new latest ones (0.358 and 0.381 ns in
  # the first two balance runs on this base).
  if {$round >= 3} {
    dict for {name members} $leaf_members {
      set kinds [lmap member $members {lindex $member 0}]
      if {"fetch" ni $kinds && "sram" ni $kinds} {
        continue
      }
      set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      set low [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      if {$low >= $spread_high - $late_window} {
        continue
      }
      set inst [$block findInst $name]
      set best_count 0
      set best_error 1e9
      for {set count 1} {$count <= 3} {incr count} {
        set delay [chain_delay $inst $count]
        set error [expr {abs($low + $delay - ($spread_high - $late_window / 2.0))}]
        if {$high + $delay <= $spread_high && $error < $best_error} {
          set best_count $count
          set best_error $error
        }
      }
      if {$best_count > 0} {
        lappend moves [list $name [chain_delay $inst $best_count] $low $high]
      }
    }

    # Moves of the earlier rounds change the load on the nets they leave, so a leaf of registers can end
    # early (0.509 ns before the mean in r39). An early leaf also captures the ports' input paths early:
    # in w08 the issue queue's lane valid bits and the refill unit's line buffer, 0.4 ns before the mean,
    # missed setup from rdr_packet_id by up to 0.029 ns. Every leaf more than early_leaf before the mean
    # takes delay cells toward it.
    dict for {name members} $leaf_members {
      set kinds [lmap member $members {lindex $member 0}]
      if {"fetch" in $kinds || "sram" in $kinds} {
        continue
      }
      set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      set low [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      if {$low >= $mean - $early_leaf} {
        continue
      }
      set inst [$block findInst $name]
      set best_count 0
      set best_error 1e9
      for {set count 1} {$count <= 3} {incr count} {
        set delay [chain_delay $inst $count]
        set error [expr {abs($low + $delay - ($mean - $early_leaf / 2.0))}]
        if {$high + $delay <= $mean + $port_stop && $error < $best_error} {
          set best_count $count
          set best_error $error
        }
      }
      if {$best_count > 0} {
        lappend moves [list $name [chain_delay $inst $best_count] $low $high]
      }
    }
  }
  dict for {name members} $leaf_members {
    if {$round >= 3} {
      break
    }
    set inst [$block findInst $name]
    set domain [dict get $domains [[[clock_input $inst] getNet] getName]]
    set low 1e9
    set high -1e9
    foreach member $members {
      set low [expr {min($low, [lindex $member 1])}]
      set high [expr {max($high, [lindex $member 1])}]
    }
    # The first round evens out the leaves behind each fetch-buffer gate, by delay alone, up to the
    # latest of them; the later rounds move whole gates and the rest. Leaves moved in the round of their
    # gate's own move swung the block's flops by 0.6 ns.
    if {[dict exists $gate_high $domain]} {
      set shift [expr {[dict get $gate_high $domain] - 0.08 - $high}]
      if {$round == 1 && $shift > 0.06} {
        lappend moves [list $name $shift $low $high]
      }
      continue
    }
    if {$round == 1 || $domain ne "clk"} {
      continue
    }
    lassign [wanted_shift $members] shift low high
    if {$shift != 0.0} {
      lappend moves [list $name $shift $low $high]
    }
  }

  # A tap is any input pin on a net of the element's domain, with the arrival there. The new wire runs
  # from the nearest one. Every choice is made on the arrivals as extracted, before the first change.
  set taps [dict create]
  dict for {net_name domain} $domains {
    set net [$block findNet $net_name]
    set branch_net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![is_gate [[$iterm getInst] getMaster]]} {
        set branch_net 0
      }
    }
    if {!$branch_net || [string match clock_delay* $net_name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set arrival [rise_arrival [iterm_name $iterm]]
      if {$found && $arrival ne ""} {
        dict lappend taps $domain [list $net $arrival $x $y]
      }
    }
  }

  set changes {}
  set delays {}
  set taken [dict create]
  foreach move $moves {
    lassign $move name shift low high
    set inst [$block findInst $name]
    # Each choice is a tap, or the present net, and up to three delay cells behind it; the delay cells
    # give finer steps than the taps alone.
    set input [clock_input $inst]
    set old_net [$input getNet]
    set own_net [output_net $inst]
    set domain [dict get $domains [$old_net getName]]
    set input_arrival [rise_arrival [iterm_name $input]]
    set wanted [expr {$input_arrival + $shift}]
    lassign [$input getAvgXY] found pin_x pin_y
    set best [list $old_net $input_arrival 0 0]
    set best_count 0
    set best_error [expr {abs($shift)}]
    for {set count 1} {$count <= 3} {incr count} {
      set error [expr {abs($input_arrival + [chain_delay $inst $count] - $wanted)}]
      if {$error < $best_error} {
        set best_count $count
        set best_error $error
      }
    }
    if {[dict exists $taps $domain] && ($round < 3 || $shift < 0.0)} {
      foreach tap [dict get $taps $domain] {
        lassign $tap net arrival x y
        if {$net eq $old_net || $net eq $own_net || [dict exists $taken [$net getName]]} {
          continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $tap_reach} {
          continue
        }
        for {set count 0} {$count <= 2} {incr count} {
          set error [expr {abs($arrival + $wire_delay * $distance + [chain_delay $inst $count] - $wanted)}]
          if {$error < $best_error} {
            set best $tap
            set best_count $count
            set best_error $error
          }
        }
      }
    }
    set new_net [lindex $best 0]
    if {$best_error >= 0.8 * abs($shift)} {
      puts $out [format "%-34s sinks %.3f to %.3f ns, shift %+.3f ns: nothing nearer within %.0f um" $name $low $high $shift $tap_reach]
      continue
    }
    if {$new_net ne $old_net} {
      lappend changes [list $input $old_net $new_net]
      dict set taken [$new_net getName] 1
    }
    if {$best_count > 0} {
      lappend delays [list $inst $best_count]
    }
    puts $out [format "%-34s sinks %.3f to %.3f ns, shift %+.3f ns: on %s with %d delay cells (expected error %.3f ns)" \
      $name $low $high $shift [$new_net getName] $best_count $best_error]
  }

  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  estimate_parasitics -placement
  global_route -start_incremental
  set touched [dict create]
  foreach change $changes {
    lassign $change input old_net net
    $input disconnect
    $input connect $net
    dict set touched [$old_net getName] 1
    dict set touched [$net getName] 1
  }

  set moved [dict create]
  foreach delay $delays {
    lassign $delay inst count
    set input [clock_input $inst]
    dict set touched [[$input getNet] getName] 1
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins [iterm_name $input]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay \
        -net_name clock_delay_net
    }
  }

  # A tree buffer left with no load goes, and so may the one above it.
  set removed 1
  while {$removed} {
    set removed 0
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
      }
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
        continue
      }
      set upper [[clock_input $driver] getNet]
      puts $out "[$driver getName] has no load left and is removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict unset touched $name
      dict set touched [$upper getName] 1
      set removed 1
    }
  }
  route_changes $touched $moved taps_$round

  extract_slow
  set sinks [clock_sinks $block]
  lassign [summary $sinks] spread_low spread_high mean port_skew
  puts $out [format "round $round: SRAM and fetch-buffer clk %.3f to %.3f ns (spread %.3f), register mean %.3f ns, port skew %.3f ns (%s)" \
    $spread_low $spread_high [expr {$spread_high - $spread_low}] $mean $port_skew $::port_pin]
puts $out [join [lrange $::extremes 0 40] \n]
}

close $out

# REPAIR ON THE BALANCED TREE
# The SRAM clocks moved by up to 0.4 ns against their address and read paths, so the routed repair runs
# again on the balanced tree.
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)] && $::env(POST_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
check_placement -verbose

# SAVE
write_db $build_dir/5_4_balanced.odb
