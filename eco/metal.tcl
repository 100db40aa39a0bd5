source flow/setup.tcl

set start_dir $::env(METAL_START)
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# NAMES
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: net [plain [$net getName]] has no driver"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# The register whose output is the named net, and the net at its D pin.
proc register_input {name} {
  set flop [[driver [find_net $name]] getInst]
  if {![string match *df* [[$flop getMaster] getName]]} {
    error "metal: $name is not driven by a register"
  }
  return [[$flop findITerm D] getNet]
}

# LOGIC TO CHANGE
# The prefetch buffer's state bit 1 is set by a prefetch beat (state held). The patch keeps it clear
# when the beat carries an error, which leaves the buffer empty. A block that waits for the line takes
# the error from the beat registers all the same.
set state_input [register_input u_refill.buffer_state[1]]
set beat_net [register_input u_refill.buffer_arrived]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc is_repeater {inst} {
  set function [regsub {_[0-9]+$} [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] ""]
  if {$function in {buf clkbuf}} {
    return 0
  }
  if {$function in {inv clkinv}} {
    return 1
  }
  return -1
}

# Every copy of a signal through buffers and inverters, from the root that drives them, with its
# polarity against the given net (1 for inverted) and its depth below the root.
proc copies {net} {
  set root $net
  set root_polarity 0
  while {[llength [$root getBTerms]] == 0} {
    set inst [[driver $root] getInst]
    set inverting [is_repeater $inst]
    if {$inverting < 0} {
      break
    }
    set root [[$inst findITerm A] getNet]
    set root_polarity [expr {$root_polarity ^ $inverting}]
  }
  set result [dict create [$root getName] [list $root_polarity 0]]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      set inverting [is_repeater $inst]
      if {$inverting < 0} {
        continue
      }
      set output [output_net $inst]
      if {$output ne "NULL" && ![dict exists $result [$output getName]]} {
        lassign [dict get $result [$current getName]] polarity depth
        dict set result [$output getName] [list [expr {$polarity ^ $inverting}] [expr {$depth + 1}]]
        lappend pending $output
      }
    }
  }
  return $result
}

proc drive_resistance {master_name pin} {
  set lib_pin [get_lib_pins -of_objects [get_lib_cells */$master_name] -filter "name == $pin"]
  return [get_property [lindex $lib_pin 0] drive_resistance]
}

# The copy of the given polarity nearest the root, and so earliest, whose driver can charge its pins, its
# present span and the new branch to the spare within the slew limit, at 0.2 fF a micron of wire.
set wire_ff_per_um 0.2
set slew_limit_ns 0.75
proc span_um {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

proc best_copy {copies polarity spare} {
  set best ""
  set best_key {}
  dict for {name entry} $copies {
    lassign $entry copy_polarity depth
    set net [[ord::get_db_block] findNet $name]
    if {$copy_polarity != $polarity || [llength [$net getBTerms]] > 0} {
      continue
    }
    set output [driver $net]
    set resistance [drive_resistance [master_of $output] [[$output getMTerm] getName]]
    set branch_um 1e9
    foreach iterm [$net getITerms] {
      set branch_um [expr {min($branch_um, [distance_um [centre $spare] [centre [$iterm getInst]]])}]
    }
    set slew [expr {$resistance * $::wire_ff_per_um * ([span_um $net] + $branch_um) / 1000.0}]
    set key [list [expr {$slew > $::slew_limit_ns}] $depth $slew]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] \
      || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) \
      || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] == [lindex $best_key 1] && [lindex $key 2] < [lindex $best_key 2])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "metal: no copy of polarity $polarity"
  }
  return $best
}

source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set beat_copies [copies $beat_net]
set error_copies [copies [[$block findBTerm {axi_rresp[1]}] getNet]]

# The combinational fan-in of bit 1 alone. Both issue cases of the bit are kept nets, and the gates
# behind them up to registers and ports form its cone. A gate of the cone that also reaches another
# register's input can't be changed, so the search stops there.
proc fan_in {nets limit} {
  set cone [dict create]
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [[driver $net] getInst]
    if {[string match *df* [[$inst getMaster] getName]] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    if {[dict size $cone] > $limit} {
      error "metal: the cone of bit 1 has more than $limit gates"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cone
}

proc reaches_only {inst target_net} {
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq $target_net} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach load [loads $net] {
        set next [$load getInst]
        if {[string match *df* [[$next getMaster] getName]]} {
          return 0
        }
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return 1
}

set case_nets [list [find_net u_refill.g_issue[0].buffer_state_d[1]] [find_net u_refill.g_issue[1].buffer_state_d[1]]]
set cone [fan_in $case_nets 3000]
set targets {}
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {[dict exists $beat_copies $net_name] && [lindex [dict get $beat_copies $net_name] 0] == 1 \
      && [reaches_only $inst $state_input]} {
      lappend targets $iterm
    }
  }
}
if {[llength $targets] != 1} {
  error "metal: [llength $targets] pins of bit 1's own cone take the inverted beat flag, where one is needed"
}
set target [lindex $targets 0]
set target_old_net [$target getNet]
puts "metal: bit 1 takes the inverted beat flag at [plain [[$target getInst] getName]]/[[$target getMTerm] getName]"

# SPARES
# Idle spares have every input on their group's tie net and drive nothing. Those that the ECO revision
# uses are left for it in both revisions.
set reserved {}
set in [open $::env(METAL_RESERVED)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^spare (\S+) takes} $line -> name]} {
    lappend reserved $name
  }
}
close $in

proc is_idle {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm getSigType] eq "SIGNAL"} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]] && ![string match spare_*_high [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  set short [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  if {[regexp "^spare_(.+)_${short}_\[0-9\]+\$" [$inst getName] -> group]} {
    set state [expr {[lsearch -exact $reserved [$inst getName]] >= 0 ? "reserved" : ([is_idle $inst] ? "idle" : "used")}]
    lappend spares [list $inst $group $state]
  }
}
if {[llength $spares] == 0} {
  error "metal: the database has no spare cells"
}

# The nearest idle spare of a function, by the centre of the cells that it joins.
set taken {}
proc take_spare {master_name cells} {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  set best ""
  set best_distance 1e9
  foreach entry $::spares {
    lassign $entry inst group state
    if {$state ne "idle" || [[$inst getMaster] getName] ne $master_name || [lsearch -exact $::taken $inst] >= 0} {
      continue
    }
    set distance [distance_um [centre $inst] $point]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no idle $master_name among the spares"
  }
  lappend ::taken $best
  return $best
}

# EDITS
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Spares stand dont_touch in the base, which the edit lifts for their own pins.
proc join_pin {inst pin net} {
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $guarded
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# New logic, one spare:
#   beat_n = !beat | rresp[1]      the inverted beat flag as bit 1 sees it
# The spare nearest to the gate that it feeds is taken, and each input comes from the copy of its
# signal that can best drive the branch to it.
set target_cell [$target getInst]
set beat_gate [take_spare sky130_fd_sc_hd__or2_1 [list $target_cell]]
set inverted_beat [best_copy $beat_copies 1 $beat_gate]
set beat_error [best_copy $error_copies 0 $beat_gate]
set beat_n [new_net metal_beat_n]
join_pin $beat_gate A $inverted_beat
join_pin $beat_gate B $beat_error
join_pin $beat_gate X $beat_n
join_pin $target_cell [[$target getMTerm] getName] $beat_n

# The new net is laid at three times the layer spacing, which takes much of its coupling away, because
# the spare's small drive must charge it within the slew limit.
create_ndr -name metal_spacing -spacing *3 -width *1
assign_ndr -ndr metal_spacing -net [$beat_n getName]

# DRIVE
# The spare's new load, pins and an estimate of the wire by its distance, times the cell's drive
# resistance at the slow corner. It is reported only, because the finish stage holds the routed net to
# the slew limit on extracted wires.
set drive_rows {}
foreach {inst pin} [list $beat_gate X] {
  set net [[$inst findITerm $pin] getNet]
  set load_ff 0.0
  foreach load [loads $net] {
    set lib_pin [get_lib_pins -of_objects [get_lib_cells */[master_of $load]] -filter "name == [[$load getMTerm] getName]"]
    set load_ff [expr {$load_ff + 1000.0 * [get_property [lindex $lib_pin 0] capacitance]}]
    set load_ff [expr {$load_ff + $wire_ff_per_um * [distance_um [centre $inst] [centre [$load getInst]]]}]
  }
  set slew_ns [expr {[drive_resistance [[$inst getMaster] getName] $pin] * $load_ff / 1000.0}]
  lappend drive_rows [list [$inst getName] $load_ff $slew_ns]
}

# EDITED LAYOUT
# The wires of the touched nets go. The DEF holds the edits with every other wire as it was, and the
# touched nets are routed in a session of their own and spliced into it afterwards.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $build_dir/metal_edit.def
set out [open $build_dir/metal_nets.txt w]
foreach net [dict values $touched] {
  puts $out [$net getName]
}
close $out

# REPORT
set out [open $report_dir/metal_changes.txt w]
puts $out "logic bit 1 of u_refill.buffer_state takes the inverted beat flag at [plain [[$target getInst] getName]]/[[$target getMTerm] getName], which was on [plain [$target_old_net getName]]"
foreach inst [list $beat_gate] {
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set others [expr {[$iterm isOutputSignal] ? [loads [$iterm getNet]] : [list [driver [$iterm getNet]]]}]
    foreach other $others {
      lappend joined [format "%s %s %.1f" [[$iterm getMTerm] getName] [plain [[$other getInst] getName]] [distance_um [centre $inst] [centre [$other getInst]]]]
    }
  }
  puts $out "spare [$inst getName] [[$inst getMaster] getName] joins [join $joined {, }] um"
}
foreach row $drive_rows {
  puts $out [format "drive %s load %.1f fF estimated slew %.2f ns" {*}$row]
}
set groups [dict create]
foreach entry $spares {
  lassign $entry inst group state
  if {[lsearch -exact $taken $inst] >= 0} {
    set state "taken"
  }
  dict incr groups "$group $state"
}
foreach key [lsort [dict keys $groups]] {
  puts $out "group $key [dict get $groups $key]"
}
foreach name $reserved {
  puts $out "reserved $name, taken by the ECO revision"
}
foreach net [dict values $touched] {
  puts $out "net [plain [$net getName]]"
}
close $out
puts "metal: [llength $taken] spares taken, [dict size $touched] nets routed"

