set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# SWAP EVERY FLOP FOR ITS SCAN TWIN
set swapped 0
set already_scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^sky130_fd_sc_hd__dl[rx]} $master_name]} {
    error "scan_swap: latch [$inst getName] ($master_name) has no scan twin"
  }

  # Scan flops from synthesis are accepted only with SCE already on scan_en,
  # because otherwise their scan mux carries function.
  if {[regexp {^sky130_fd_sc_hd__se?df} $master_name]} {
    set enable_net [[$inst findITerm SCE] getNet]
    if {$enable_net eq "NULL" || [$enable_net getName] ne [$scan_enable_net getName]} {
      error "scan_swap: [$inst getName] is a scan flop from synthesis with SCE off scan_en"
    }
    incr already_scan
    continue
  }

  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> family]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$family]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin sky130_fd_sc_hd__s$family for [$inst getName]"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net [$iterm isSpecial]
    }
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  set region [$inst getRegion]
  set group [$inst getGroup]

  if {$dont_touch} {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net special} $connections {
    set iterm [$scan_flop findITerm $pin]
    $iterm connect $net
    if {$special} {
      $iterm setSpecial
    }
  }
  # SCD stays open until the chains are stitched after the first placement.
  [$scan_flop findITerm SCE] connect $scan_enable_net

  $scan_flop setOrient $orientation
  $scan_flop setLocation [lindex $location 0] [lindex $location 1]
  $scan_flop setPlacementStatus $status
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops, $already_scan were scan flops already"
if {$swapped + $already_scan == 0} {
  error "scan_swap: the design has no flops"
}
