set block [ord::get_db_block]

# CHAINS
# Chains 0 to 6 carry the clk domain and chain 7 the pclk domain.
set clock_ports {clk pclk}
set chain_count 8
set pclk_chain 7
set band_height 10.88
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SCAN_CHAIN_LIST)]} {
  set chain_list $::env(SCAN_CHAIN_LIST)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_list $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_list build/ifu/scan_chains.txt
}

proc scan_buffer_kind {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|probe_p|probec_p)_[0-9]+$} $master_name]} {
    return buffer
  }
  if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master_name]} {
    return inverter
  }
  return ""
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_net_driver {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port $port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Returns the clock port behind a clock pin and the number of inversions on
# the way, through buffers, inverters and scan clock gates.
proc scan_clock_source {iterm} {
  set inversions 0
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" "unconnected clock"]
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return [list "" "undriven clock net [$net getName]"]
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list [$object getName] $inversions]
    }
    set inst [$object getInst]
    set master_name [[$inst getMaster] getName]
    set kind [scan_buffer_kind $master_name]
    if {$kind eq "inverter"} {
      incr inversions
    }
    if {$kind ne ""} {
      set iterm [scan_input_pin $inst]
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master_name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list "" "clock net [$net getName] driven by $master_name"]
    }
  }
  return [list "" "clock path too deep"]
}

# Returns the flop that drives a data pin through buffers alone, or NULL.
proc scan_data_source {iterm} {
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [scan_net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return NULL
    }
    set inst [[lindex $driver 1] getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      return $inst
    }
    if {[scan_buffer_kind [$master getName]] ne "buffer"} {
      return NULL
    }
    set iterm [scan_input_pin $inst]
  }
  return NULL
}

proc scan_group_key {name} {
  set parts [split [string map {\\ ""} $name] ./]
  for {set index [expr {[llength $parts] - 1}]} {$index >= 0} {incr index -1} {
    if {[string match -nocase *sync* [lindex $parts $index]]} {
      if {$index == [llength $parts] - 1} {
        incr index -1
      }
      return [join [lrange $parts 0 $index] .]
    }
  }
  return ""
}

# Orders units south to north in the western half of a strip and back south
# in the eastern half, serpentine within bands, so both chain ends lie near
# the south edge, where the scan pins are.
proc scan_order {units positions band} {
  set by_x [lsort -real -index 1 [lmap unit $units {list $unit [lindex [dict get $positions $unit] 0]}]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach entry $part {
      set unit [lindex $entry 0]
      lassign [dict get $positions $unit] x y
      set row [expr {int(floor($y / $band))}]
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $unit [expr {$direction * $row}] $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# FLOPS AND CLOCK DOMAINS
set flops {}
set domain [dict create]
set falling [dict create]
set positions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    if {[regexp {^sky130_fd_sc_hd__e?df} [$master getName]]} {
      error "scan_stitch: [$inst getName] is not a scan flop; run scan_swap first"
    }
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set edge 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set edge 1
  }
  lassign [scan_clock_source $clock_pin] port detail
  if {[lsearch -exact $clock_ports $port] < 0} {
    error "scan_stitch: clock of [$inst getName] not traced to clk or pclk ($port $detail)"
  }
  set name [$inst getName]
  lappend flops $name
  dict set domain $name $port
  dict set falling $name [expr {($edge + $detail) % 2}]
  set box [$inst getBBox]
  dict set positions $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SYNCHRONIZER STAGES
# A synchronizer's stages stay together and in order, so its first stage is
# followed by its second and never ends a chain.
set groups [dict create]
foreach name $flops {
  set key [scan_group_key $name]
  if {$key ne ""} {
    dict lappend groups $key $name
  }
}
set next_stage [dict create]
set has_previous [dict create]
dict for {key members} $groups {
  foreach name $members {
    set source [scan_data_source [[$block findInst $name] findITerm D]]
    if {$source ne "NULL" && [lsearch -exact $members [$source getName]] >= 0} {
      dict set next_stage [$source getName] $name
      dict set has_previous $name 1
    }
  }
}
set unit_members [dict create]
set placed [dict create]
foreach name $flops {
  if {[dict exists $has_previous $name]} continue
  set members [list $name]
  dict set placed $name 1
  set current $name
  while {[dict exists $next_stage $current]} {
    set current [dict get $next_stage $current]
    if {[dict exists $placed $current]} break
    lappend members $current
    dict set placed $current 1
  }
  dict set unit_members $name $members
}
foreach name $flops {
  if {![dict exists $placed $name]} {
    puts "scan_stitch: warning: synchronizer loop at $name, taken as a single flop"
    dict set unit_members $name [list $name]
  }
}

# UNITS BY DOMAIN
set clk_units {}
set pclk_units {}
set clk_flops 0
dict for {unit members} $unit_members {
  set unit_domain [dict get $domain $unit]
  foreach member $members {
    if {[dict get $domain $member] ne $unit_domain} {
      error "scan_stitch: synchronizer stages $unit and $member are in different domains"
    }
  }
  if {$unit_domain eq "clk"} {
    lappend clk_units $unit
    incr clk_flops [llength $members]
  } else {
    lappend pclk_units $unit
  }
}
if {[llength $pclk_units] == 0 || [llength $clk_units] == 0} {
  error "scan_stitch: both clk and pclk need flops ([llength $clk_units] clk units, [llength $pclk_units] pclk units)"
}

# STRIPS OF EQUAL LENGTH, WEST TO EAST
set clk_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend clk_chains $chain
  }
}
set pins_placed 1
foreach chain $clk_chains {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  if {[lsearch -exact {NONE UNPLACED} [$port getFirstPinPlacementStatus]] >= 0} {
    set pins_placed 0
  }
}
if {$pins_placed} {
  set keyed {}
  foreach chain $clk_chains {
    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    lappend keyed [list $chain [$box xMin]]
  }
  set clk_chains [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

set strips [llength $clk_chains]
set by_x [lsort -real -index 1 [lmap unit $clk_units {list $unit [lindex [dict get $positions $unit] 0]}]]
set members_of [dict create]
set strip 0
set count 0
foreach entry $by_x {
  set unit [lindex $entry 0]
  dict lappend members_of $strip $unit
  incr count [llength [dict get $unit_members $unit]]
  if {$strip < $strips - 1 && $count >= round(($strip + 1) * double($clk_flops) / $strips)} {
    incr strip
  }
}
set chain_units [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
  if {![dict exists $members_of $strip]} {
    error "scan_stitch: too few clk flops for $strips chains"
  }
  dict set chain_units [lindex $clk_chains $strip] [scan_order [dict get $members_of $strip] $positions $band_height]
}
dict set chain_units $pclk_chain [scan_order $pclk_units $positions $band_height]

# STITCH
set list_file [open $chain_list w]
puts $list_file "# chain order instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Falling-edge flops go first, so that none of them repeats the bit of a
  # rising-edge flop ahead of it in the same cycle.
  set falling_units {}
  set rising_units {}
  foreach unit [dict get $chain_units $chain] {
    if {[dict get $falling $unit]} {
      lappend falling_units $unit
    } else {
      lappend rising_units $unit
    }
  }
  set units [concat $falling_units $rising_units]

  # A lone synchronizer flop is a first stage too, so the nearest unit that
  # may end the chain is moved behind it.
  set last [expr {[llength $units] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set unit [lindex $units $index]
    if {[llength [dict get $unit_members $unit]] > 1 || [scan_group_key $unit] eq ""} break
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$index < $last} {
    set units [concat [lreplace $units $index $index] [list [lindex $units $index]]]
  }
  set order {}
  foreach unit $units {
    lappend order {*}[dict get $unit_members $unit]
  }

  set input_port [$block findBTerm scan_in\[$chain\]]
  set output_port [$block findBTerm scan_out\[$chain\]]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $input_port connect $previous
  }

  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$position]
      $output connect $previous
    }
    puts $list_file "$chain $position [string map {\\ ""} $name]"
    incr position
  }

  # Replace the tie-low driver of scan_out.
  set tie_net [$output_port getNet]
  $output_port disconnect
  $output_port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend ties $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm $ties {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set chain_domain [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  puts "scan_stitch: chain $chain, $chain_domain, $position flops"
}
close $list_file
