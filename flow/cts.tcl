source flow/setup.tcl

read_db $build_dir/4_place.odb
source flow/corners.tcl
read_sdc $layout_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

# PORT BUFFERS
# Repair took out the buffer that placement had put behind preset_n and left the port driving logic, and
# moved other input buffers away from their ports. Every net between a port and its one buffer is kept.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# SRAM CLOCK PINS
# Left to the tree builder, the ten SRAM clk0 pins sat at the ends of its longest branches and spread by
# 0.77 ns against the fetch-buffer flops at ss (w02), where the read paths allow 0.3 ns. They are taken
# off the clock net while the register tree is built, and hung back on below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk0]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# FETCH-BUFFER CLOCK GATES
# Each fetch-buffer block holds words of every bank, so its flops stand along the whole channel beside
# their banks (x 730 to 2330 um), and one gate's tree across that length put its leaves 0.23 ns apart at
# ss on sign-off's extraction (w12). Each gate is copied for every column of its flops, and each copy
# stands beside its column, so the ungated tree carries the clock along the channel and every gated
# tree stays local.
set gate_column_span 300.0 ;# um, widest column of flops behind one gate

proc flop_columns {points span} {
  set sorted [lsort -real -index 1 $points]
  if {[lindex $sorted end 1] - [lindex $sorted 0 1] <= $span || [llength $sorted] < 2} {
    return [list $sorted]
  }
  set widest 0.0
  set cut 1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index 1] - [lindex $sorted [expr {$index - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [flop_columns [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [flop_columns [lrange $sorted $cut end] $span]]
}

set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match *sdlclkp* [[$gate getMaster] getName]] || ![string match u_fetch_buffer.* [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set columns [flop_columns $points $gate_column_span]
  set index 0
  foreach column $columns {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column_$index]
      # The test-enable net is kept from the repairs, and takes the copies all the same.
      foreach pin {CLK GATE SCE} {
        set input [[$gate findITerm $pin] getNet]
        set kept [$input isDoNotTouch]
        $input setDoNotTouch 0
        [$copy findITerm $pin] connect $input
        $input setDoNotTouch $kept
      }
      set net [odb::dbNet_create $block [$gated_net getName]_column_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach point $column {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr gate_copies
    }
    # The gate goes to the flop nearest the column's centre.
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $column {lindex $point 1}]] / [llength $column]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $column {lindex $point 2}]] / [llength $column]}]
    set nearest ""
    foreach point $column {
      set distance [expr {abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set x [lindex $point 1]
        set y [lindex $point 2]
      }
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    puts [format "cts: %s column %d, %d flops, x %.0f to %.0f um" [$gate getName] $index [llength $column] \
      [lindex $column 0 1] [lindex $column end 1]]
    incr index
  }
}
if {$gate_copies == 0} {
  error "cts: no fetch-buffer clock gate was copied"
}
detailed_placement
check_placement -verbose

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
read_sdc $layout_sdc
estimate_parasitics -placement
report_corner_timing $report_dir/cts_timing_tree.txt

# SRAM CLOCK BALANCE
# Each SRAM clk0 pin gets its own clock buffer just outside its halo. The buffer's input joins the
# ungated clk tree at the net whose arrival plus the buffer's own delay comes nearest the median arrival
# at the fetch-buffer flops, among nets driven within reach of the pin. The choice is made again with the
# measured error until the pin is within a tenth of the limit.
proc late_arrival {pin_name} {
  sta::redirect_string_begin
  sta::report_arrival -scene $::slow_corner -digits 4 $pin_name
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r \S+:(\S+) f} [string trim $line] -> late] && [string is double -strict $late]} {
      return $late
    }
  }
  return ""
}

set fetch_arrivals {}
foreach inst [$block getInsts] {
  if {[string match *u_fetch_buffer* [$inst getName]] && [[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set late [late_arrival [$inst getName]/[[$iterm getMTerm] getName]]
        if {$late ne ""} {
          lappend fetch_arrivals $late
        }
      }
    }
  }
}
if {[llength $fetch_arrivals] == 0} {
  error "cts: no clk arrival at any fetch-buffer flop"
}
set fetch_arrivals [lsort -real $fetch_arrivals]
set target [lindex $fetch_arrivals [expr {[llength $fetch_arrivals] / 2}]]

# The ungated tree is every net reached from the clk port through buffers and inverters alone.
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    lappend tree_nets $net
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
set taps {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set late [late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      if {$late ne ""} {
        lappend taps [list $net $late $x $y]
      }
    }
  }
}

set sram_buffer_master sky130_fd_sc_hd__clkbuf_8
set tap_reach 400.0 ;# um from the driver of a tree net to the SRAM pin
set balance_tolerance 0.03 ;# ns
set out [open $report_dir/cts_sram_balance.txt w]
puts $out [format "fetch-buffer flops %d, median clk arrival %.3f ns at %s" [llength $fetch_arrivals] $target $slow_corner]
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set step [expr {round(($macro_halo + 3.0) * $dbu)}]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    set location [list [expr {$pin_x / double($dbu)}] [expr {([$box yMax] + $step) / double($dbu)}]]
  } else {
    set location [list [expr {$pin_x / double($dbu)}] [expr {([$box yMin] - $step) / double($dbu)}]]
  }
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer_master] [$inst getName]_clock_buffer]
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block [$inst getName]_clock]
  $leaf setSigType CLOCK
  $iterm connect $leaf
  [$buffer findITerm X] connect $leaf
  set own_delay 0.3
  set reach $tap_reach
  set tried {}
  set best_arrival ""
  for {set round 1} {$round <= 6} {incr round} {
    set best ""
    set best_error 1e9
    foreach tap $taps {
      lassign $tap net late x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach * $dbu || [$net getName] in $tried} {
        continue
      }
      set error [expr {abs($late + $own_delay - $target)}]
      if {$error < $best_error} {
        set best $tap
        set best_error $error
      }
    }
    if {$best eq ""} {
      set reach [expr {2 * $reach}]
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 0]
    lappend tried [[lindex $best 0] getName]
    estimate_parasitics -placement
    set arrival [late_arrival [$inst getName]/clk0]
    if {$arrival eq ""} {
      error "cts: no clk arrival at [$inst getName]/clk0"
    }
    set own_delay [expr {$arrival - [lindex $best 1]}]
    if {$best_arrival eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set chosen $best
      set best_arrival $arrival
    }
    if {abs($arrival - $target) <= $balance_tolerance} {
      break
    }
    # Taps further off bring their own wire delay, so they are tried only after three near ones.
    if {$round == 3} {
      set reach [expr {2 * $reach}]
    }
  }

  # Back to the best tap seen.
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $chosen 0]
  estimate_parasitics -placement
  set arrival [late_arrival [$inst getName]/clk0]
  puts $out [format "%-24s tap %-28s %.3f ns, clk0 %.3f ns, off by %+.3f ns" [$inst getName] \
    [[lindex $chosen 0] getName] [lindex $chosen 1] $arrival [expr {$arrival - $target}]]
}
close $out
global_connect

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# TEST-ENABLE AND RESET TREES
# The tree builder moved clock gates by up to 650 um after placement had built and kept the test-enable
# tree (r35), so these trees are built again here, where every load stands at its final place.
source flow/signal_trees.tcl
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
