source flow/setup.tcl

set base_dir $::env(ECO_BASE)
read_db $base_dir/5_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# LAYERS
# As in the base's route, so that the incremental routes see the same capacities.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
source $::env(ECO_BASE)/npc_padding.tcl
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# CELLS FOR REPAIR
# As in the base's route.
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dl*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}

# NAMES
# The edits name cells and nets as the netlist does, without the database's escapes.
proc plain {name} {
  return [string map {\\ ""} $name]
}

foreach inst [$block getInsts] {
  set ::inst_by_name([plain [$inst getName]]) $inst
  set location [$inst getLocation]
  set ::base_place([$inst getId]) [list [lindex $location 0] [lindex $location 1] [$inst getOrient]]
}
foreach net [$block getNets] {
  set ::net_by_name([plain [$net getName]]) $net
}

# New cells take the base's escapes, without which a DEF reader takes a bracket for a bus bit.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  if {![info exists ::inst_by_name($name)]} {
    error "eco: no cell $name in the base"
  }
  return $::inst_by_name($name)
}

proc find_net {name} {
  if {![info exists ::net_by_name($name)]} {
    set ::net_by_name($name) [odb::dbNet_create [ord::get_db_block] $name]
  }
  set net $::net_by_name($name)
  dict set ::touched [$net getName] 1
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

proc family {master_name} {
  return [regsub {_[0-9]+$} $master_name ""]
}

proc drive {master_name} {
  return [regsub {^.*_([0-9]+)$} $master_name {\1}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getName] eq $::tie_master}]
}

# CLOCK BEHIND A CLOCK PIN
# The port, through buffers, inverters and clock gates, as the scan stitch traces it. With gates set,
# the trace stops at the first clock gate and names it, so that a new flop joins an ungated leaf.
proc clock_port {iterm {gates 0}} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set next ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set inst [$other getInst]
        if {$gates && [string match *dlclkp* [[$inst getMaster] getName]]} {
          return [$inst getName]
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
          set clock_input [$inst findITerm A]
        }
        set next $clock_input
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# IDLE CELLS
# A cell whose inputs all hang on tie cells and whose outputs drive nothing is a spare, the flow's own
# or one left over, and may take new logic where it stands.
set idle {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tie $inst] || [$master getType] ne "CORE"} {
    continue
  }
  set inputs 0
  set idle_cell 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set idle_cell 0
      }
    } elseif {[$iterm getSigType] eq "SIGNAL"} {
      incr inputs
      if {$net eq "NULL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [is_tie [$other getInst]]} {
          set tied 1
        }
      }
      if {!$tied} {
        set idle_cell 0
      }
    }
  }
  if {$idle_cell && $inputs > 0} {
    lappend idle $inst
  }
}
puts "eco: [llength $idle] idle cells in the base"

# EDITS
global_route -start_incremental

# The base keeps its port nets and its test-enable and reset trees, on which the edits replace and add
# flops. Those nets are opened for the edits and kept again before the repair.
set base_kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend base_kept [$net getName]
    $net setDoNotTouch 0
  }
}

set touched [dict create]
set created {}
set desired [dict create]
set kind [dict create]
set registers {}
set removed {}
set swapped {}
set edits_file [open $::env(ECO_EDITS)]
foreach line [split [read $edits_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set words [split $line " "]
  set verb [lindex $words 0]
  switch $verb {
    replace {
      lassign $words - old_name new_name master_name
      set old [find_inst $old_name]
      set connections {}
      foreach iterm [$old getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      set location [centre $old]
      lappend removed $old_name
      foreach {pin net} $connections {
        touch $net
      }
      odb::dbInst_destroy $old
      set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $new_name]]
      foreach {pin net} $connections {
        if {$pin in {RESET_B SET_B}} {
          set pin [expr {[$inst findITerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]
        }
        connect $inst $pin $net
      }
      set ::inst_by_name($new_name) $inst
      lappend created $inst
      dict set desired $new_name $location
      dict set kind $new_name replace
    }
    register {
      set name [lindex $words 1]
      set master_name [lindex $words 2]
      set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
      set ::inst_by_name($name) $inst
      foreach word [lrange $words 3 end] {
        lassign [split $word =] key value
        if {$key eq "near"} {
          set near [find_inst $value]
          connect $inst CLK [[$near findITerm CLK] getNet]
          connect $inst SCE [[$near findITerm SCE] getNet]
        } else {
          connect $inst $key [find_net $value]
        }
      }
      lappend created $inst
      lappend registers $inst
      dict set kind $name register
    }
    cell {
      set name [lindex $words 1]
      set inst [odb::dbInst_create $block [$db findMaster [lindex $words 2]] [db_name $name]]
      set ::inst_by_name($name) $inst
      dict set kind $name cell
      foreach word [lrange $words 3 end] {
        lassign [split $word =] pin value
        if {$pin eq "at"} {
          dict set desired $name [lmap coordinate [split $value ,] {expr {$coordinate * $dbu / 1000}}]
          dict set kind $name placed
        } else {
          connect $inst $pin [find_net $value]
        }
      }
      lappend created $inst
    }
    swap {
      lassign $words - name master_name
      set old [find_inst $name]
      set origin [$old getLocation]
      set orient [$old getOrient]
      foreach iterm [$old getITerms] {
        touch [$iterm getNet]
      }
      lappend swapped $name
      odb::dbInst_destroy $old
      set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
      foreach word [lrange $words 3 end] {
        lassign [split $word =] pin value
        connect $inst $pin [find_net $value]
      }
      $inst setOrient $orient
      $inst setLocation [lindex $origin 0] [lindex $origin 1]
      $inst setPlacementStatus PLACED
      set ::inst_by_name($name) $inst
      lappend created $inst
      dict set kind $name swap
    }
    move {
      set source [find_net [lindex $words 1]]
      set target [find_net [lindex $words 2]]
      set keep [lrange $words 3 end]
      foreach iterm [$source getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [plain [[$iterm getInst] getName]] ni $keep} {
          connect [$iterm getInst] [[$iterm getMTerm] getName] $target
        }
      }
    }
    join {
      set source [find_net [lindex $words 1]]
      set target [find_net [lindex $words 2]]
      foreach iterm [$source getITerms] {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $target
      }
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed [lindex $words 1]
      odb::dbInst_destroy $inst
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
close $edits_file

# SPARES
# Each new cell goes where its other pins are. An idle cell of the same family within reach takes its
# nets and stays where it is, and a spare flop keeps the clock leaf that the tree gave it.
set spare_reach [expr {50 * $dbu}]
set placed_new {}
set used_spares {}
foreach inst $created {
  set name [plain [$inst getName]]
  if {[dict get $kind $name] eq "swap"} {
    lappend placed_new $inst
    continue
  }
  if {[dict exists $desired $name]} {
    lassign [dict get $desired $name] x y
  } else {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [centre $other_inst] other_x other_y
          incr x_sum $other_x
          incr y_sum $other_y
          incr count
        }
      }
    }
    if {$count == 0} {
      error "eco: no placed cell shares a net with $name"
    }
    # clock and scan nets aside
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
  }

  set master_name [[$inst getMaster] getName]
  set best ""
  set best_distance $spare_reach
  foreach spare $idle {
    if {[family [[$spare getMaster] getName]] ne [family $master_name] || [drive [[$spare getMaster] getName]] < [drive $master_name]} {
      continue
    }
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }

  if {$best ne ""} {
    set idle [lsearch -all -inline -not -exact $idle $best]
    set connections {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] ne "NULL" && $pin ne "CLK" && [$iterm getSigType] eq "SIGNAL"} {
        lappend connections $pin [$iterm getNet]
      }
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      connect $best $pin $net
    }
    lappend used_spares [list [$best getName] $name [expr {$best_distance / double($dbu)}]]
    if {[dict get $kind $name] ni {cell placed}} {
      $best rename [db_name $name]
    }
    set ::inst_by_name($name) $best
    set registers [lmap register $registers {expr {$register eq $inst ? $best : $register}}]
  } else {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend placed_new $inst
  }
}
# New cells that feed each other are drawn together, since each was placed before the next one stood.
foreach pass {1 2 3} {
  foreach inst $placed_new {
    if {[dict get $kind [plain [$inst getName]]] in {replace swap placed}} {
      continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [centre $other_inst] other_x other_y
          incr x_sum $other_x
          incr y_sum $other_y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x_sum / $count - [[$inst getMaster] getWidth] / 2}] \
        [expr {$y_sum / $count - [[$inst getMaster] getHeight] / 2}]
    }
  }
}
puts "eco: [llength $used_spares] spare cells used, [llength $placed_new] new cells placed"
foreach inst $placed_new {
  set ::eco_cell([$inst getId]) 1
}
foreach entry $used_spares {
  set ::eco_cell([[find_inst [lindex $entry 1]] getId]) 1
}

# PLACEMENT
# Only the new cells move. Every other cell is locked for the legalizer and gets its status back after.
set statuses {}
set new_names [lmap inst $placed_new {$inst getName}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0} {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# CLOCK LEAVES
# A new flop that took no spare joins the leaf net of the nearest flop of its own clock, behind the same
# clock gate or none.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [lsearch -exact $registers $inst] < 0} {
    lappend flops $inst
  }
}
set clock_moves {}
foreach inst $placed_new {
  if {[lsearch -exact $registers $inst] < 0 && [dict get $kind [plain [$inst getName]]] ne "replace"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK] 1]
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  foreach flop $flops {
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[clock_port [$flop findITerm CLK] 1] eq $port} {
        set best $flop
        set best_distance $distance
      }
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  if {$leaf ne [[$inst findITerm CLK] getNet]} {
    connect $inst CLK $leaf
  }
  lappend clock_moves [list [$inst getName] [$leaf getName]]
}

# SCAN CHAINS
# A new register goes into the chain of the nearest flop on the same clock, gated or not, right behind
# it, and never behind a synchronizer stage.
set chains [dict create]
set list_in [open $base_dir/scan_chains.txt]
foreach line [split [read $list_in] \n] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
close $list_in
foreach name $removed {
  dict for {chain members} $chains {
    set index [lsearch -exact $members $name]
    if {$index >= 0} {
      set new_name ""
      dict for {created_name created_kind} $kind {
        if {$created_kind eq "replace" && [regsub {\$_[A-Z0-9_]+$} $created_name ""] eq [regsub {\$_[A-Z0-9_]+$} $name ""]} {
          set new_name $created_name
        }
      }
      if {$new_name eq ""} {
        error "eco: removed flop $name was in chain $chain"
      }
      dict set chains $chain [lreplace $members $index $index $new_name]
    }
  }
}
set stitched {}
foreach inst $registers {
  set port [clock_port [$inst findITerm CLK] 1]
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  dict for {chain members} $chains {
    foreach member $members {
      if {[string match -nocase *sync* $member]} {
        continue
      }
      set flop [find_inst $member]
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        if {[clock_port [$flop findITerm CLK] 1] eq $port} {
          set best [list $chain $member]
          set best_distance $distance
        }
      }
    }
  }
  lassign $best chain member
  set previous [find_inst $member]
  set link [[$previous findITerm Q] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      connect [$iterm getInst] SCD $output
    }
  }
  foreach port_term [$link getBTerms] {
    if {[$port_term getIoType] eq "OUTPUT"} {
      touch $link
      $port_term disconnect
      $port_term connect $output
    }
  }
  connect $inst SCD $link
  connect $inst SCE [[$previous findITerm SCE] getNet]
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $member]
  dict set chains $chain [linsert $members [expr {$index + 1}] [plain [$inst getName]]]
  lappend stitched [list [plain [$inst getName]] $chain $member]
}
set list_out [open $::env(SCAN_CHAIN_LIST) w]
puts $list_out "# chain order instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $list_out "$chain $position $name"
    incr position
  }
}
close $list_out

# DRIVE OF THE NEW CELLS
# A new gate whose output net spans over 40 um takes the next drive of its family, because the repair's
# estimate on placement left a nor2_1 over such a net at 0.88 ns of slew after routing. Cells that the
# patch placed and sized for their loads keep their masters.
set upsized 0
foreach inst $placed_new {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" || [dict get $kind [plain [$inst getName]]] in {swap placed}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [[$iterm getNet] getTermBBox]
    if {[$box getDX] + [$box getDY] > 40 * $dbu} {
      set stronger [$db findMaster [family $master_name]_[expr {2 * max(1, [drive $master_name])}]]
      if {$stronger ne "NULL"} {
        $inst swapMaster $stronger
        incr upsized
      }
    }
  }
}
puts "eco: $upsized new cells take a stronger drive"

# REPAIR OF THE TOUCHED NETS
# Slew and load are repaired on the nets that the ECO touched alone, with a fifth of each limit kept in
# hand (ECO_SLEW_MARGIN percent of the slew limit), because the estimate on placement reads the new wires
# short. Every other cell and net is held
# for the repair, so that the base's own repairs stay as they are, and the holds are taken off after.
estimate_parasitics -placement

# RULE CELLS
# Cells that the patch placed and sized, and the base gates that it widened in place, are held for the
# repair with their nets, since a repair buffer costs such a path about 0.5 ns. Where a late base net
# that feeds them would need a buffer for its slew, its driver takes a stronger drive instead, if that
# fits where the driver stands. Early nets, and nets over 150 um, which need buffers anyway, are left to
# the repair.
set rule_cells [lmap inst $placed_new {expr {[dict get $kind [plain [$inst getName]]] in {placed swap} ? $inst : [continue]}}]
set rule_nets [dict create]
foreach inst $rule_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set rule_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set resized {}
dict for {name net} [dict create {*}$rule_nets] {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm getIoType] ne "OUTPUT" || ![info exists ::base_place([$driver getId])]} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box getDX] + [$box getDY] > 150 * $dbu} {
      dict unset rule_nets $name
      continue
    }
    set pin [get_pins -quiet [$driver getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.3} {
      continue
    }
    set master_name [[$driver getMaster] getName]
    set stronger [$db findMaster [family $master_name]_[expr {2 * max(1, [drive $master_name])}]]
    if {[get_property $pin slack_max] > 0.5 || $stronger eq "NULL"} {
      dict unset rule_nets $name
      continue
    }
    while {$slew > 0.3 && $stronger ne "NULL"} {
      $driver swapMaster $stronger
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set stronger [$db findMaster [family [$stronger getName]]_[expr {2 * [drive [$stronger getName]]}]]
    }
    lappend resized [list $driver $master_name [[$driver getMaster] getName] $slew $name]
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -index 0 $resized $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set kept {}
foreach entry $resized {
  lassign $entry driver master_name stronger_name slew name
  lassign $::base_place([$driver getId]) x y orient
  if {[lrange [$driver getLocation] 0 1] ne [list $x $y]} {
    $driver swapMaster [$db findMaster $master_name]
    $driver setLocation $x $y
    dict unset rule_nets $name
    puts "eco: [$driver getName] stays [regsub {^sky130_fd_sc_hd__} $master_name {}], no room for [regsub {^sky130_fd_sc_hd__} $stronger_name {}]"
  } else {
    foreach other [$driver getITerms] {
      touch [$other getNet]
    }
    lappend kept $entry
    puts "eco: [$driver getName] takes [regsub {^sky130_fd_sc_hd__} $stronger_name {}], slew [format %.2f $slew] ns after"
  }
}
puts "eco: [llength $kept] base drivers of the rule's late inputs take a stronger drive in place"

foreach name $base_kept {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && (![info exists ::eco_cell([$inst getId])] || $inst in $rule_cells)} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  set hold [expr {![dict exists $touched [$net getName]] || [$net getSigType] eq "CLOCK" || [dict exists $rule_nets [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      set hold 1
    }
  }
  if {$hold && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [llength [$block getInsts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 20
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![info exists ::base_place([$inst getId])] && ![info exists ::eco_cell([$inst getId])]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    set ::eco_cell([$inst getId]) 1
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

# The new buffers are legalized with every other cell locked.
set statuses {}
foreach inst [$block getInsts] {
  if {[info exists ::base_place([$inst getId])] || [lsearch -exact $new_names [$inst getName]] >= 0} {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# ROUTING
# Wires of every net whose pins changed are taken out and routed again. Nets left with no pins go.
set rerouted 0
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  } else {
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ANTENNAS
# repair_antennas takes every net of a database read back from disk as newly routed, and put 3,040
# diodes on the untouched nets in a trial. The detailed route's own cure works on the touched nets alone.
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_placement -verbose
check_antennas -report_file $report_dir/eco_antennas.txt

# CHANGES
set moved {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists ::base_place([$inst getId])]} {
    lappend added $name
    continue
  }
  set location [$inst getLocation]
  if {[list [lindex $location 0] [lindex $location 1] [$inst getOrient]] ne $::base_place([$inst getId])} {
    lappend moved $name
  }
}
set report [open $report_dir/eco_changes.txt w]
puts $report "cells added [llength $added]"
puts $report "cells moved [llength $moved]"
puts $report "cells removed [llength $removed]"
puts $report "spare cells used [llength $used_spares]"
puts $report "nets rerouted $rerouted"
puts $report "nets removed $dropped"
foreach name $added { puts $report "added $name" }
foreach name $moved { puts $report "moved $name" }
foreach name $removed { puts $report "removed $name" }
foreach entry $used_spares { puts $report "spare [lindex $entry 0] takes [lindex $entry 1] at [format %.1f [lindex $entry 2]] um" }
foreach entry $clock_moves { puts $report "clock [lindex $entry 0] on [lindex $entry 1]" }
foreach entry $stitched { puts $report "scan [lindex $entry 0] in chain [lindex $entry 1] behind [lindex $entry 2]" }
close $report
puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $removed] removed, $rerouted nets rerouted"

# SAVE
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
