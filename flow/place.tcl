source flow/setup.tcl

read_db $build_dir/3_pdn.odb
read_liberty $slow_lib
read_liberty $sram_lib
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
# The tie cell and o21ai_0 have npc shapes at their edges that break npc.2 against some neighbours
# (an o21ai_0 against an and2_0 in w02), so each keeps one free site on either side.
set_placement_padding -masters [list $tie_master sky130_fd_sc_hd__o21ai_0] -left 1 -right 1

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

# EAST END OF THE CHANNEL
# Six of the eight dispatcher lanes leave by the east gap, yet the placer packed the queue's storage beyond
# it, so that some 700 of the queue's nets crossed back over bank 3's west edge (963 nets, 80% of the
# channel's tracks in r30) and turned round the corner of bank 3's north macro. The cuts at the west gap
# carry 32%. The channel beyond the last gap is held to a lower density while global placement runs, and
# the target density is raised by what that takes, so that the loop-exit table packs tighter in the west
# and the queue's storage moves toward the east gap.
set east_density 55
set east_x 0
set channel_high [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set east_x [expr {max($east_x, [$box xMin])}]
    if {[$box yMin] > [[$block getCoreArea] yMin]} {
      set channel_high [expr {min($channel_high, [$box yMin])}]
    }
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set channel_low [expr {[lindex [lsort -integer -index 2 $south_macros] end 2] + $halo}]
lappend gap_blockages [create_blockage -max_density $east_density -region [list \
  [expr {($east_x - $halo) / double($dbu)}] [expr {$channel_low / double($dbu)}] \
  [expr {[[$block getCoreArea] xMax] / double($dbu)}] [expr {($channel_high - $halo) / double($dbu)}]]]

# GLOBAL PLACEMENT
set place_density 0.67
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
# scan_mode is a constant in both modes, so the timer gives its net no slew and neither the port buffer
# nor the repair would touch it. Its net runs to the clock gates' test enables and the reset bypasses all
# along the channel, so the constant is lifted while its buffer tree is built with the rest.
unset_case_analysis [get_ports scan_mode]
buffer_ports -buffer_cell $port_buffer

# Repair replaced port buffers by its own, placed away from the pins, and the long wire from a pin to its
# first gate broke the antenna rule, which the router reads as guarded by the pin (r14). Every net between
# a port and its one buffer, and the buffer, are kept from here on.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# The timer reads the test-enable tree as constant, and the routed repair took its buffers out again
# (r14: 13 clock-gate enables at 1.1 ns), so the tree is kept once built.
proc buffer_tree {net} {
  set cells {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach tree_net $frontier {
      $tree_net setDoNotTouch 1
      foreach iterm [$tree_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
          lappend cells $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $cells
}
set test_enable_cells [buffer_tree [[$block findBTerm scan_mode] getNet]]
foreach inst $test_enable_cells {
  $inst setDoNotTouch 1
}
puts "place: the scan_mode tree keeps [llength $test_enable_cells] buffers"

# AXI4 READY
# axi_rready is the clk side's reset, which scan mode takes straight from rst_n past the synchronizer.
# Left on a leaf of the reset tree, that path missed its shift-mode output budget by 2.5 ns (r14). The
# pin's buffer gets its own branch from the root of the tree, next to the pin.
set ready_buffer [[lindex [[[$block findBTerm axi_rready] getNet] getITerms] 0] getInst]
set ready_input [$ready_buffer findITerm A]
set root_net [$ready_input getNet]
while {1} {
  set driver ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
    break
  }
  set root_net [[$driver findITerm A] getNet]
}
$ready_buffer setDoNotTouch 0
$ready_input disconnect
$ready_input connect $root_net
set ready_branch [insert_buffer -buffer_cell $port_buffer -load_pins [list [$ready_buffer getName]/A] \
  -buffer_name ready_branch -net_name ready_branch]
if {[catch {get_full_name $ready_branch} ready_branch_name]} {
  set ready_branch_name [$ready_branch getName]
}
set_dont_touch [get_cells $ready_branch_name]
$ready_buffer setDoNotTouch 1
$root_net setDoNotTouch 1
puts "place: axi_rready taken from [$root_net getName]"

# SRAM PORT 1 TIES
# Port 1 is tied off, and its pins (csb1, addr1) lie along the macros' outer edges, where no row stands.
# Shared tie cells drove them over up to 450 um, with slews up to 1.3 ns and antenna faults (r13, r14),
# and one tie and buffer a macro still left long nets round the macro (r15). Each port-1 pin gets its own
# tie cell and buffer, in the rows nearest the pin past an edge of the macro that is not the core's.
set tie_buffer_master sky130_fd_sc_hd__buf_4
set port1_ties 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set core [$block getCoreArea]
set step [expr {round(($macro_halo + 5.0) * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(csb1|addr1)} $pin_name] || $net eq "NULL"} {
      continue
    }
    # The level is that of the tie behind any buffers that repair put on the net.
    set level ""
    set trace $net
    for {set depth 0} {$depth < 4 && $level eq ""} {incr depth} {
      set driver ""
      foreach other [$trace getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        break
      }
      set driver_master [[[$driver getInst] getMaster] getName]
      if {$driver_master eq $tie_master} {
        set level [[$driver getMTerm] getName]
        set old_tie [$driver getInst]
      } elseif {[regexp {__(buf|clkbuf)_} $driver_master]} {
        set trace [[[$driver getInst] findITerm A] getNet]
      } else {
        break
      }
    }
    if {$level eq ""} {
      puts "place: [$inst getName]/$pin_name is not tied, and keeps its net"
      continue
    }

    # Out through the nearest macro edge that the core does not share.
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
    set tie_net [odb::dbNet_create $block ${name}_level]
    [$tie findITerm $level] connect $tie_net
    [$buffer findITerm A] connect $tie_net
    set pin_net [odb::dbNet_create $block ${name}_pin]
    [$buffer findITerm X] connect $pin_net
    $iterm disconnect
    $iterm connect $pin_net
    foreach object [list $tie $buffer $tie_net $pin_net] {
      $object setDoNotTouch 1
    }
    incr port1_ties

    # A shared tie left without loads goes.
    set loads 0
    foreach output [$old_tie getITerms] {
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "SIGNAL"} {
        incr loads [expr {[llength [[$output getNet] getITerms]] - 1}]
      }
    }
    if {$loads == 0} {
      foreach output [$old_tie getITerms] {
        if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "SIGNAL"} {
          odb::dbNet_destroy [$output getNet]
        }
      }
      odb::dbInst_destroy $old_tie
    }
  }
}
global_connect
puts "place: $port1_ties SRAM port-1 pins on their own ties"

# SRAM INPUT REPEATERS
# Write data, address and controls reach the SRAMs over long met4 runs, which break the antenna rule at
# the macro's small input gates and slow the edges. Each port-0 input gets a buffer just outside the halo
# in front of its pin, so the long wire ends on a standard cell. A driver close by at placement was no
# guard, since routing round the crowded channel made some of those nets long again (r13).
set repeater_master sky130_fd_sc_hd__buf_2
set repeater_reach 0.0 ;# um from driver to pin above which the pin gets a repeater
set repeaters 0
set sram_repeaters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![regexp {^(din0|addr0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]] || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq $tie_master} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < $repeater_reach * $dbu} {
      continue
    }
    # Out of the macro through its nearest edge, past the halo.
    set step [expr {round(($macro_halo + 3.0) * $dbu)}]
    set distances [list \
      [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
      0 {set pin_x [expr {[$box xMin] - $step}]}
      1 {set pin_x [expr {[$box xMax] + $step}]}
      2 {set pin_y [expr {[$box yMin] - $step}]}
      3 {set pin_y [expr {[$box yMax] + $step}]}
    }
    set repeater [insert_buffer -buffer_cell $repeater_master -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name sram_repeater -net_name sram_input]
    lappend sram_repeaters $repeater
    incr repeaters
  }
}
puts "place: $repeaters SRAM inputs get a repeater"

# Timing repair would take the repeaters out again and drive the pins over the long wire, so the
# repeaters and the short nets to the pins are kept. Repair may still size the drivers ahead of them.
foreach repeater $sram_repeaters {
  if {[catch {get_full_name $repeater} name]} {
    set name [$repeater getName]
  }
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/X]]
}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# INPUT BUFFERS AT THE PINS
# Repair still put its own buffers in place of some port buffers, away from the pins (r15: 16 input
# nets up to 500 um long into repair buffers, over sign-off's antenna ratio). Each input whose one gate
# stands more than 30 um from its pin gets a buffer at the pin again.
set pin_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set term_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set term_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $term_x) + abs($y - $term_y) > 30 * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  $net setDoNotTouch 0
  set core [$block getCoreArea]
  set x [expr {min(max($term_x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($term_y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set pin_buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name pin_buffer -net_name pin_input]
  if {[catch {get_full_name $pin_buffer} pin_buffer_name]} {
    set pin_buffer_name [$pin_buffer getName]
  }
  set_dont_touch [get_cells $pin_buffer_name]
  $net setDoNotTouch 1
  incr pin_buffers
}
puts "place: $pin_buffers inputs get their buffer at the pin again"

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
