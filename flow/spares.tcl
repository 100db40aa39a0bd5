# SPARE CELLS
# Four groups of 25 cells sit beside the aligner and the issue queue for the ECO. The gates and ties are
# dont_touch. The flops hang on clk, so that the clock tree reaches them, and are left free, because
# the tree builder stops at a dont_touch flop.
set spare_anchors {aligner {*u_aligner*} issue_queue {*u_issue_queue*}}
set spare_offsets {-30 30}
set spare_room 60.0 ;# side of the square kept at low density around each group, um
set spare_room_density 40 ;# percent
set spare_group_cells {
  sky130_fd_sc_hd__sdfrtp_1 3
  sky130_fd_sc_hd__sdfxtp_1 2
  sky130_fd_sc_hd__mux2_1 4
  sky130_fd_sc_hd__nand2_1 3
  sky130_fd_sc_hd__nor2_1 3
  sky130_fd_sc_hd__inv_1 3
  sky130_fd_sc_hd__and2_1 2
  sky130_fd_sc_hd__or2_1 2
  sky130_fd_sc_hd__xor2_1 1
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_0 1
}

# Centre of the placed cells whose names match, or of the channel where none match.
proc spare_anchor {block pattern} {
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    puts "NOTE: no placed cell matches $pattern, so its spare cells go to the middle of the core"
    set core [$block getCoreArea]
    return [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  }
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

proc spare_centres {} {
  global spare_anchors spare_offsets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach {unit pattern} $spare_anchors {
    lassign [spare_anchor $block $pattern] x y
    set index 0
    foreach offset $spare_offsets {
      lappend centres ${unit}_$index [expr {$x / $dbu + $offset}] [expr {$y / $dbu}]
      incr index
    }
  }
  return $centres
}

proc reserve_spare_room {} {
  global spare_room spare_room_density spare_sites spare_blockages
  set half [expr {$spare_room / 2}]
  set spare_sites [spare_centres]
  set spare_blockages {}
  foreach {group x y} $spare_sites {
    lappend spare_blockages [create_blockage -region [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
      -max_density $spare_room_density]
  }
}

proc place_spares {} {
  global spare_group_cells tie_master spare_sites spare_blockages
  # The low-density squares have served global placement. Legalization would count the taps under them as faults.
  foreach blockage $spare_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set created 0
  foreach {group x y} $spare_sites {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set clock [[$block findBTerm clk] getNet]
    set cells [list $tie]
    foreach {master_name count} $spare_group_cells {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set name spare_${group}_[string map {sky130_fd_sc_hd__ {}} $master_name]_$index
        set inst [odb::dbInst_create $block $master $name]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          # Resets stay released, the clock runs and every other input is held low.
          switch [$mterm getName] {
            RESET_B - SET_B { set net $high }
            CLK { set net $clock }
            default { set net $low }
          }
          [$inst findITerm [$mterm getName]] connect $net
        }
        lappend cells $inst
      }
    }

    # Cells go in rows of five around the centre and are legalized afterwards.
    set index 0
    foreach inst $cells {
      set column [expr {$index % 5}]
      set row [expr {$index / 5}]
      $inst setLocation [expr {round(($x + ($column - 2) * 6.0) * $dbu)}] [expr {round(($y + ($row - 3) * 2.72) * $dbu)}]
      $inst setPlacementStatus PLACED
      if {![string match *sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr index
    }
    incr created [llength $cells]
  }
  puts "spares: $created cells in [expr {[llength $spare_sites] / 3}] groups"
}
