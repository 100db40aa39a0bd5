foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc chain_members {block chain} {
  set members {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      return $members
    }
    lappend members $next
    set net [[$next findITerm Q] getNet]
  }
}

proc rewire {block chain members} {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set output [$block findBTerm scan_out\[$chain\]]
  $output disconnect
  $output connect $previous
}

proc move {inst dx dy} {
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
  $inst setPlacementStatus FIRM
}

switch $::env(FAULT) {
  utilization {
    set index 0
    foreach inst [$block getInsts] {
      if {[string match area_* [$inst getName]] && [incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  halo_rows {
    set box [[$block findInst u_tag] getBBox]
    set site [[lindex [$block getRows] 0] getSite]
    set sites [expr {([$box xMax] - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_create $block halo_row $site [$box xMin] [expr {[$box yMin] - 8 * $dbu}] R0 HORIZONTAL $sites [$site getWidth]
  }
  die_margin {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set margin [expr {round(5.44 * $dbu)}]
    $block setDieArea [odb::new_Rect [$die xMin] [expr {[$core yMin] - $margin}] [$die xMax] [expr {[$core yMax] + $margin}]]
  }
  aspect {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - round(20 * $dbu)}] [$die yMax]]
  }
  abutment {
    move [$block findInst u_tag] [expr {-10 * $dbu}] 0
  }
  flush {
    move [$block findInst u_data_w0_b3] [expr {-20 * $dbu}] 0
  }
  orientation {
    set macro [$block findInst u_data_w0_b1]
    set location [$macro getLocation]
    $macro setPlacementStatus PLACED
    $macro setOrient MX
    $macro setLocation {*}$location
    $macro setPlacementStatus FIRM
  }
  pin_side {
    set pin [lindex [[$block findBTerm dsp_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create [$block findBTerm dsp_valid]]
    odb::dbBox_create $pin $layer 0 [expr {500 * $dbu}] [expr {1 * $dbu}] [expr {500 * $dbu + 280}]
    $pin setPlacementStatus FIRM
  }
  scan_enable {
    set flop [lindex [chain_members $block 2] 3]
    [$flop findITerm SCE] disconnect
  }
  chain_broken {
    set flop [lindex [chain_members $block 3] 5]
    [$flop findITerm SCD] disconnect
  }
  chain_domain {
    set clk_chain [chain_members $block 0]
    set pclk_chain [chain_members $block 7]
    set moved [lindex $pclk_chain end]
    rewire $block 7 [lrange $pclk_chain 0 end-1]
    rewire $block 0 [linsert $clk_chain 4 $moved]
  }
  chain_end {
    for {set chain 0} {$chain < 8} {incr chain} {
      set members [chain_members $block $chain]
      set first [lsearch -glob [lmap inst $members {$inst getName}] *u_sync_req*0*]
      if {$first >= 0} {
        set stages [lrange $members $first [expr {$first + 1}]]
        set members [lreplace $members $first [expr {$first + 1}]]
        rewire $block $chain [concat $members [lreverse $stages]]
        break
      }
    }
  }
  default {
    error "floorplan_faults: unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_DEF)
