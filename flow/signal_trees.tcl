# TEST-ENABLE AND RESET TREES
# scan_mode and the resets behind the synchronizer bypasses are constant or untimed in most views, so the
# repairs left them as chains of small buffers along their first loads (r35). They are built again here
# from their loads, once every load stands at its final place.
set tree_pin_load 0.003 ;# pF for each load pin
set tree_wire_load 0.00025 ;# pF per um of routed wire, about 1.3 times the half perimeter
set tree_sizes {
  0.030 sky130_fd_sc_hd__buf_2
  0.060 sky130_fd_sc_hd__buf_4
  0.110 sky130_fd_sc_hd__buf_8
  0.170 sky130_fd_sc_hd__buf_12
  1.000 sky130_fd_sc_hd__buf_16
}
set tree_levels {
  {16 150.0}
  {8 400.0}
  {6 800.0}
  {4 1600.0}
} ;# loads and span in um of each level's groups, the last one repeated up to a single buffer
set tree_segment 300.0 ;# um between a driver and a far load, or between repeaters

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc tree_is_buffer {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

# The buffer in front of a port buffer is kept with its branch (axi_rready), and so is the port buffer.
proc tree_reaches_port {inst} {
  set output [tree_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [tree_output $load] ne "NULL" && [[tree_output $load] getNet] ne "NULL" \
      && [llength [[[tree_output $load] getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Loads of a tree below its root net, with the buffers and inner nets that lead to them.
proc tree_walk {net inverted} {
  upvar 1 loads loads buffers buffers inner inner
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_is_buffer $inst] && ![tree_reaches_port $inst]} {
      lappend buffers $inst
      set next [[tree_output $inst] getNet]
      lappend inner $next
      tree_walk $next [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
}

# Groups of at most count loads within span um, split at the median of the longer side.
proc tree_groups {points count span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && max($width, $height) <= $span} {
    return [list $points]
  }
  if {[llength $points] == 1} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [tree_groups [lrange $sorted $half end] $count $span]]
}

proc tree_master {points x y} {
  set xs [concat [lmap point $points {lindex $point 1}] $x]
  set ys [concat [lmap point $points {lindex $point 2}] $y]
  set wire [expr {1.3 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set load [expr {[llength $points] * $::tree_pin_load + $wire * $::tree_wire_load}]
  foreach {limit master} $::tree_sizes {
    if {$load <= $limit} {
      return $master
    }
  }
  return [lindex $::tree_sizes end]
}

# Repeaters on the way from a driver at (from_x, from_y) to the load pin of point, along x first when
# x_first is set and along y first otherwise, at most tree_segment um apart. Returns the input point of
# the first repeater, or point itself where none is needed.
proc tree_repeaters {point from_x from_y x_first name level} {
  upvar 1 count count built built
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $point load to_x to_y
  set first_leg [expr {$x_first ? abs($to_x - $from_x) : abs($to_y - $from_y)}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set repeaters [expr {int(ceil($length / $::tree_segment)) - 1}]
  for {set step $repeaters} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / ($repeaters + 1)}]
    set second [expr {$along - $first_leg}]
    if {$x_first} {
      set x [expr {$along <= $first_leg ? $from_x + ($to_x > $from_x ? $along : -$along) : $to_x}]
      set y [expr {$along <= $first_leg ? $from_y : $from_y + ($to_y > $from_y ? $second : -$second)}]
    } else {
      set x [expr {$along <= $first_leg ? $from_x : $from_x + ($to_x > $from_x ? $second : -$second)}]
      set y [expr {$along <= $first_leg ? $from_y + ($to_y > $from_y ? $along : -$along) : $to_y}]
    }
    set master [tree_master [list $point] $x $y]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tree_${level}_[incr count]]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_tree_net_${level}_$count]
    [$buffer findITerm X] connect $net
    [lindex $point 0] connect $net
    lappend built $buffer $net
    set point [list [$buffer findITerm A] $x $y]
  }
  return $point
}

# Builds the tree of root_net again and returns the number of buffers it now has.
proc rebuild_tree {root_net name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  set buffers {}
  set inner {}
  tree_walk $root_net 0
  foreach load $loads {
    if {[lindex $load 1]} {
      error "signal trees: [[[lindex $load 0] getInst] getName] takes $name inverted"
    }
  }
  if {[llength $loads] == 0} {
    error "signal trees: $name has no loads"
  }

  # Take the old tree down. Its nets and buffers were kept from the repairs, and so are some loads (the
  # axi_rready branch), which keep that mark.
  $root_net setDoNotTouch 0
  foreach net $inner {
    $net setDoNotTouch 0
  }
  set kept_loads {}
  set points {}
  set direct {}
  foreach load $loads {
    set iterm [lindex $load 0]
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend kept_loads $inst
      $inst setDoNotTouch 0
    }
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    if {[tree_is_buffer $inst]} {
      lappend direct $iterm
    } else {
      lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  foreach inst $buffers {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $inner] {
    odb::dbNet_destroy $net
  }

  set count 0
  set level 0
  set built {}
  while {$level == 0 || [llength $points] > 1} {
    lassign [lindex $::tree_levels [expr {min($level, [llength $::tree_levels] - 1)}]] group_count span
    incr level
    set next {}
    set groups [tree_groups $points $group_count $span]

    # A level that joins nothing ends the tree: its points all hang on one buffer.
    if {[llength $groups] == [llength $points] && $level > 1} {
      set groups [list $points]
    }
    if {$level > 12} {
      error "signal trees: $name has no single root buffer after 12 levels"
    }
    foreach group $groups {
      # A single point goes up a level as it is, since a buffer beside it would drive it alone.
      if {[llength $group] == 1 && $level > 1} {
        lappend next [lindex $group 0]
        continue
      }
      # The buffer goes to the load nearest the group's centre, since the centre itself can fall on a
      # macro between loads.
      set centre_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set nearest ""
      foreach point $group {
        set distance [expr {abs([lindex $point 1] - $centre_x) + abs([lindex $point 2] - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set x [lindex $point 1]
          set y [lindex $point 2]
        }
      }
      set master [tree_master $group $x $y]
      set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_tree_${level}_[incr count]]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_tree_net_${level}_$count]
      [$buffer findITerm X] connect $net
      lappend built $buffer $net
      # Above the leaf level a far load takes repeaters along the channel, so that no net of the tree
      # runs far on one driver. At 400 um between repeaters, one net of the rst_n tree still routed
      # 1,010 um and its crosstalk estimate was 0.62 of the supply (r58).
      foreach point $group {
        if {$level > 1} {
          set point [tree_repeaters $point $x $y 1 $name $level]
        }
        [lindex $point 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set points $next
  }
  # REPEATERS FROM THE ROOT
  # The last buffer stands among its loads, and repeaters carry the signal there from the root, first
  # along y through the south gap. With the last buffer at the root, the top net of the rst_n tree ran
  # 1,500 um, and the router's crosstalk estimate gave it 0.71 of the supply (w12).
  lassign [[$root_net getFirstOutput] getAvgXY] found root_x root_y
  set points [list [tree_repeaters [lindex $points 0] [expr {$root_x / double($dbu)}] \
    [expr {$root_y / double($dbu)}] 0 $name [incr level]]]
  foreach point $points {
    [lindex $point 0] connect $root_net
  }
  # A branch to a port buffer stays on the root, as placement built it.
  foreach iterm $direct {
    $iterm connect $root_net
  }
  $root_net setDoNotTouch 1
  foreach object $built {
    $object setDoNotTouch 1
  }
  foreach inst $kept_loads {
    $inst setDoNotTouch 1
  }
  puts "signal trees: $name drives [llength $loads] loads through $count buffers in $level levels"
  return $count
}

# ROOTS
# The test enable starts at its port buffer, and each reset at the bypass multiplexer that scan_mode
# selects.
set block [ord::get_db_block]
set enable_port_net [[$block findBTerm scan_mode] getNet]
set enable_root ""
foreach iterm [$enable_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set enable_root [[tree_output [$iterm getInst]] getNet]
  }
}
set loads {}
set buffers {}
set inner {}
tree_walk $enable_root 0
set reset_roots {}
foreach load $loads {
  set inst [[lindex $load 0] getInst]
  if {[[[lindex $load 0] getMTerm] getName] ne "S" || ![string match *mux2* [[$inst getMaster] getName]]} {
    continue
  }
  # The reset port behind the multiplexer's bypass input, through its port buffer.
  foreach input {A0 A1} {
    set net [[$inst findITerm $input] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [tree_is_buffer [$iterm getInst]]} {
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
    foreach term [$net getBTerms] {
      dict set reset_roots [$term getName] [[tree_output $inst] getNet]
    }
  }
}
if {[lsort [dict keys $reset_roots]] ne {preset_n rst_n}} {
  error "signal trees: the reset bypasses on scan_mode lead to [dict keys $reset_roots], not to rst_n and preset_n"
}

rebuild_tree $enable_root scan_mode
# The routed repair took the bypass multiplexer of rst_n down to mux2_1, which then drove the tree's
# first net at 1.4 ns of slew (first run of this stage), so the multiplexers are sized and kept.
dict for {port root} $reset_roots {
  rebuild_tree $root $port
  set bypass [[$root getFirstOutput] getInst]
  $bypass swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  $bypass setDoNotTouch 1
}
