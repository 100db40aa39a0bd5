# TARGETS
set target_utilization 46.0
set utilization_tolerance 2.0      ;# percentage points
set halo 10.0
set macros_per_row 5
set north_corridors 3
set flush_tolerance 2.72           ;# one row, so no short row fits
set pin_tolerance 2.0              ;# pin centre to die edge
set die_aspect 2.5
set site_width 0.46                ;# the die's width may miss the aspect by one site
set top_signal_layer met4
set north_ports {^(dsp_|rdr_|upd_)}
set south_ports {^(axi_|apb_|scan_)|^(clk|pclk|rst_n|preset_n)$}
set chain_count 8
set clock_ports {clk pclk}
set balance_tolerance 4            ;# flops between the longest and shortest clk chain

set passed 0
set failed 0

proc item {ok name text} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $text"
  } else {
    incr ::failed
    puts "FAIL  $name: $text"
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xmid [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ymid [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xmid > $x0 && $xmid < $x1 && $ymid > $y0 && $ymid < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit l0 m0 l1 m1
  set x0 [expr {max($x0, $l0)}]
  set y0 [expr {max($y0, $m0)}]
  set x1 [expr {min($x1, $l1)}]
  set y1 [expr {min($y1, $m1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

proc rect_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc buffer_kind {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|probe_p|probec_p)_[0-9]+$} $master_name]} {
    return buffer
  }
  if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master_name]} {
    return inverter
  }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from an input pin through buffers, inverters and the clock
# gates named in passing, and returns {port ""} or {"" reason}.
proc source_port {iterm passing} {
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" "no net"]
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] ""]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list "" "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[buffer_kind $master_name] ne ""} {
      set iterm [signal_input $inst]
    } elseif {$passing ne "" && [string match $passing $master_name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list "" "net [$net getName] is driven by $master_name"]
    }
  }
  return [list "" "path too deep"]
}

# Returns the flop that drives a data pin through buffers alone, or NULL.
proc source_flop {iterm} {
  for {set step 0} {$step < 50} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      return $inst
    }
    if {[buffer_kind [[$inst getMaster] getName]] ne "buffer"} {
      return NULL
    }
    set iterm [signal_input $inst]
  }
  return NULL
}

# Returns the scan data pins and scan ports that a net reaches through
# buffers and inverters.
proc scan_targets {net} {
  set targets {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend targets [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend targets [list flop [$inst getName]]
      } elseif {[buffer_kind [[$inst getMaster] getName]] ne ""} {
        set output [signal_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $targets
}

proc group_key {name} {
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

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc counts_as_cell {master} {
  set type [$master getType]
  return [expr {([string match CORE* $type] && $type ne "CORE_SPACER") || [string match ENDCAP* $type]}]
}

# Adds up the standard cells of another DEF of the same floorplan, such as
# the one before placement, whose cells repair has not changed yet. Returns
# -1 when the DEF is unreadable or from another die.
proc def_cell_area {path die} {
  if {[catch {open $path} in]} {
    return -1
  }
  set area 0.0
  set inside 0
  set die_seen 0
  set db [ord::get_db]
  while {[gets $in line] >= 0} {
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
      set other [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
      foreach a $other b $die {
        if {abs($a - $b) > 0.001} {
          close $in
          return -1
        }
      }
      set die_seen 1
    } elseif {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        close $in
        return -1
      }
      if {[counts_as_cell $master]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
  }
  close $in
  return [expr {$die_seen ? $area : -1}]
}

# INPUTS
foreach setting {FLOORPLAN_DEF MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    item 0 input "$setting is not set"
    finish
  }
}
set layout $::env(FLOORPLAN_DEF)
if {![file readable $layout]} {
  item 0 input "cannot read $layout"
  finish
}
if {[string match *.odb $layout]} {
  set status [catch {read_db $layout} message]
} else {
  if {![info exists ::env(LEF_FILES)] || [llength $::env(LEF_FILES)] == 0} {
    item 0 input "LEF_FILES is not set"
    finish
  }
  set status 0
  foreach lef $::env(LEF_FILES) {
    if {$status == 0} {
      set status [catch {read_lef $lef} message]
    }
  }
  if {$status == 0} {
    set status [catch {read_def $layout} message]
  }
}
set block [ord::get_db_block]
if {$status != 0 || $block eq "NULL"} {
  item 0 input "cannot read $layout: $message"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
puts "layout: $layout, die [join $die { }] um, core [join $core { }] um"

# ROUTING LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set lowest [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set highest [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$lowest eq "NULL" || $highest eq "NULL" || [$highest getRoutingLevel] == 0} {
  item 0 layers "settings name layers that the technology lacks ($::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER))"
} else {
  item [expr {[$highest getRoutingLevel] <= $top_level && [$lowest getRoutingLevel] <= [$highest getRoutingLevel]}] layers \
    "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), at most $top_signal_layer"
}

# OUTLINE
lassign $die die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
item [expr {abs($die_width - $die_aspect * $die_height) <= $site_width}] outline \
  [format "die %.2f x %.2f um, %.4f:1 against %.1f:1" $die_width $die_height [expr {$die_width / $die_height}] $die_aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[string match BLOCK* [[$inst getMaster] getType]]} {
    lappend macros $inst
  }
}
set north {}
set south {}
set unplaced {}
foreach macro $macros {
  if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$macro getPlacementStatus]] < 0} {
    lappend unplaced [$macro getName]
    continue
  }
  lassign [box_of $macro] x0 y0 x1 y1
  if {($y0 + $y1) / 2.0 > ($core_bottom + $core_top) / 2.0} {
    lappend north $macro
  } else {
    lappend south $macro
  }
}
item [expr {[llength $unplaced] == 0 && [llength $north] == $macros_per_row && [llength $south] == $macros_per_row}] macro_rows \
  "[llength $north] north, [llength $south] south[expr {[llength $unplaced] ? ", unplaced: $unplaced" : ""}]"

set misses {}
foreach row {north south} {
  set sorted [lsort -real -index 1 [lmap macro [set $row] {list $macro [lindex [box_of $macro] 0]}]]
  set index 0
  foreach entry $sorted {
    set macro [lindex $entry 0]
    lassign [box_of $macro] x0 y0 x1 y1
    set edge_gap [expr {$row eq "north" ? $core_top - $y1 : $y0 - $core_bottom}]
    if {abs($edge_gap) > $flush_tolerance} {
      lappend misses "[$macro getName] [format %.2f $edge_gap] um from the $row core edge"
    }
    if {$index == 0 && abs($x0 - $core_left) > $flush_tolerance} {
      lappend misses "[$macro getName] [format %.2f [expr {$x0 - $core_left}]] um from the west core edge"
    }
    if {$index == [llength $sorted] - 1 && abs($core_right - $x1) > $flush_tolerance} {
      lappend misses "[$macro getName] [format %.2f [expr {$core_right - $x1}]] um from the east core edge"
    }
    incr index
  }
}
item [expr {[llength $misses] == 0 && [llength $macros] > 0}] macro_flush \
  [expr {[llength $misses] ? [join $misses {; }] : "every macro within $flush_tolerance um of its core edges"}]

set misses {}
foreach macro [concat $north $south] {
  set orientation [$macro getOrient]
  set in_north [expr {[lsearch -exact $north $macro] >= 0}]
  set allowed [expr {$in_north ? {R0 MY} : {MX R180}}]
  if {[lsearch -exact $allowed $orientation] < 0} {
    lappend misses "[$macro getName] is $orientation in the [expr {$in_north ? "north" : "south"}] row"
  }
  lassign [box_of $macro] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2.0}]
  set away 0
  set port_pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {![regexp {^[a-z]+0(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} continue
    incr port_pins
    lassign [box_of $iterm] px0 py0 px1 py1
    set pin_middle [expr {($py0 + $py1) / 2.0}]
    if {($in_north && $pin_middle > $middle) || (!$in_north && $pin_middle < $middle)} {
      incr away
    }
  }
  if {$port_pins == 0 || $away > 0} {
    lappend misses "[$macro getName] has $away of $port_pins port-0 pins away from the channel"
  }
}
item [expr {[llength $misses] == 0 && [llength $macros] > 0}] macro_orientation \
  [expr {[llength $misses] ? [join $misses {; }] : "north row R0 or MY, south row MX or R180, port 0 toward the channel"}]

# HALOS
# Facing macros stand two halos apart, because each needs its own room to
# tie off the port-1 pins on its side edges.
set misses {}
set outside {}
set least_room 1e9
set closest 1e9
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  lassign $die d0 e0 d1 e1
  set room [expr {min($x0 - $d0, $y0 - $e0, $d1 - $x1, $e1 - $y1)}]
  if {$room < $halo} {
    lappend outside [$macro getName]
    set least_room [expr {min($least_room, $room)}]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    set spacing [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    set closest [expr {min($closest, $spacing)}]
    if {$spacing < 2 * $halo && [string compare [$macro getName] [$other getName]] < 0} {
      lappend misses "[$macro getName] and [$other getName] are [format %.2f $spacing] um apart"
    }
  }
}
if {[llength $outside] > 0} {
  lappend misses "the halos of [llength $outside] macros leave the die, with [format %.2f $least_room] um to the die edge at the least (first [lindex $outside 0])"
}

# Rows that reach into a halo must be covered by a placement blockage, so
# that no cell can be placed there at any stage.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [rect_of [$blockage getBBox]]
  }
}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set open_area 0.0
  foreach row [$block getRows] {
    set inside [clip [rect_of [$row getBBox]] $keep_out]
    if {$inside eq ""} continue
    set covered {}
    foreach blockage [concat $blockages [list [list $x0 $y0 $x1 $y1]]] {
      set piece [clip $inside $blockage]
      if {$piece ne ""} {
        lappend covered $piece
      }
    }
    set open_area [expr {$open_area + [union_area [list $inside]] - [union_area $covered]}]
  }
  if {$open_area > 0.01} {
    lappend misses "rows reach [format %.1f $open_area] um2 into the halo of [$macro getName]"
  }
}
item [expr {[llength $misses] == 0 && [llength $macros] > 0}] macro_halo \
  [expr {[llength $misses] ? [join $misses {; }] : "$halo um free on every side, closest macros [format %.2f $closest] um apart"}]

# UTILIZATION
# Standard cells and taps, without fill and decap, over the core less the
# macros, their halos and the north pin corridors (the gaps between the north
# macros, from the core edge down to the halo under the row).
set cell_area 0.0
set cells_from $layout
if {[info exists ::env(UTILIZATION_DEF)] && $::env(UTILIZATION_DEF) ne ""} {
  set cells_from $::env(UTILIZATION_DEF)
  set cell_area [def_cell_area $cells_from $die]
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[counts_as_cell $master]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
set blocked {}
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set keep_out [clip [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $core]
  if {$keep_out ne ""} {
    lappend blocked $keep_out
  }
}
set corridors {}
set sorted [lsort -real -index 1 [lmap macro $north {list $macro [lindex [box_of $macro] 0]}]]
for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
  lassign [box_of [lindex $sorted $index 0]] ax0 ay0 ax1 ay1
  lassign [box_of [lindex $sorted $index+1 0]] bx0 by0 bx1 by1
  if {$bx0 - $ax1 > 2 * $halo} {
    lappend corridors [format %.1f [expr {$bx0 - $ax1}]]
    set corridor [clip [list $ax1 [expr {min($ay0, $by0) - $halo}] $bx0 $core_top] $core]
    if {$corridor ne ""} {
      lappend blocked $corridor
    }
  }
}
item [expr {[llength $corridors] == $north_corridors}] corridors "[llength $corridors] north gaps wider than the halos ($corridors um)"

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set placeable [expr {$core_area - [union_area $blocked]}]
if {$cell_area < 0} {
  item 0 utilization "cannot read the cells of $cells_from, or its die is not this one"
} elseif {$placeable <= 0 || $cell_area == 0} {
  item 0 utilization "no placeable area or no cells in [file tail $cells_from] (placeable $placeable um2, cells $cell_area um2)"
} else {
  set utilization [expr {100.0 * $cell_area / $placeable}]
  item [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% (%.0f um2 of cells in %s over %.0f um2 placeable), target %.0f%% within %.1f points" \
      $utilization $cell_area [file tail $cells_from] $placeable $target_utilization $utilization_tolerance]
}

# PIN SIDES
set misses {}
set counted 0
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "POWER" || [$port getSigType] eq "GROUND"} continue
  set name [$port getName]
  incr counted
  if {[regexp $north_ports $name]} {
    set wanted north
  } elseif {[regexp $south_ports $name]} {
    set wanted south
  } else {
    lappend misses "$name has no side in the plan"
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [lsearch -exact {NONE UNPLACED} [$port getFirstPinPlacementStatus]] >= 0} {
    lappend misses "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend misses "$name is on [$layer getName]"
      }
    }
  }
  lassign [box_of $port] x0 y0 x1 y1
  lassign $die d0 e0 d1 e1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list north [expr {$e1 - $y}] south [expr {$y - $e0}] west [expr {$x - $d0}] east [expr {$d1 - $x}]]
  lassign [lrange [lsort -real -stride 2 -index 1 $distances] 0 1] side distance
  if {abs($distance) > $pin_tolerance} {
    lappend misses "$name lies [format %.1f $distance] um from the $side edge"
  } elseif {$side ne $wanted} {
    lappend misses "$name is on the $side edge, wanted $wanted"
  }
}
if {[llength $misses] > 10} {
  set misses [lreplace $misses 10 end "[expr {[llength $misses] - 10}] more"]
}
item [expr {[llength $misses] == 0 && $counted > 0}] pin_sides \
  [expr {[llength $misses] ? [join $misses {; }] : "$counted ports, dsp_ rdr_ upd_ north, the rest south, short edges empty"}]

# SCAN FLOPS, ENABLES AND CLOCK DOMAINS
# A flop whose Q drives nothing is an ECO spare, which joins a chain only
# when it is put to use.
set flops {}
set spares 0
set misses {}
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master findMTerm SCD] eq "NULL"} {
    if {[regexp {^sky130_fd_sc_hd__e?df} [$master getName]]} {
      lappend misses "[plain $name] is not a scan flop"
    }
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
    incr spares
    continue
  }
  lappend flops $name
  lassign [source_port [$inst findITerm SCE] ""] port reason
  if {$port ne "scan_en"} {
    lappend misses "SCE of [plain $name] comes from [expr {$port eq "" ? $reason : $port}]"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  lassign [source_port $clock_pin sky130_fd_sc_hd__sdlclkp_*] port reason
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend misses "clock of [plain $name] is not traced to a clock port ([expr {$port eq "" ? $reason : $port}])"
  }
  dict set domain $name $port
}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lassign [source_port [$inst findITerm SCE] ""] port reason
    if {$port ne "scan_mode"} {
      lappend misses "test enable of clock gate [plain [$inst getName]] comes from [expr {$port eq "" ? $reason : $port}]"
    }
  }
}
if {[llength $misses] > 10} {
  set misses [lreplace $misses 10 end "[expr {[llength $misses] - 10}] more"]
}
item [expr {[llength $misses] == 0 && [llength $flops] > 0}] scan_cells \
  [expr {[llength $misses] ? [join $misses {; }] : "[llength $flops] scan flops on scan_en, clocks traced, clock gates on scan_mode, $spares spares left out"}]

# CHAINS
set chains [dict create]
set on_chain [dict create]
set misses {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm scan_in\[$chain\]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend misses "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set members {}
  set net [$input getNet]
  set ending ""
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set ending "[llength $targets] scan targets after [expr {[llength $members] ? [plain [lindex $members end]] : "scan_in\[$chain\]"}]"
      break
    }
    lassign [lindex $targets 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        set ending "reaches $name"
      }
      break
    }
    if {[dict exists $on_chain $name]} {
      set ending "[plain $name] is reached twice"
      break
    }
    dict set on_chain $name $chain
    lappend members $name
    set net [[[$block findInst $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ending "Q of [plain $name] is unconnected"
      break
    }
  }
  if {$ending ne ""} {
    lappend misses "chain $chain is broken: $ending"
  }
  dict set chains $chain $members
}
set unchained [expr {[llength $flops] - [dict size $on_chain]}]
if {$unchained > 0} {
  lappend misses "$unchained scan flops are on no chain"
}
item [expr {[llength $misses] == 0 && [dict size $chains] == $chain_count}] chains \
  [expr {[llength $misses] ? [join $misses {; }] : "$chain_count chains from scan_in to scan_out hold all [llength $flops] scan flops"}]

set misses {}
set clk_lengths {}
set pclk_chains {}
set summary {}
dict for {chain members} $chains {
  set domains [lsort -unique [lmap name $members {dict get $domain $name}]]
  lappend summary "$chain:[join $domains +]:[llength $members]"
  if {[llength $domains] != 1} {
    lappend misses "chain $chain mixes [join $domains { and }]"
  } elseif {$domains eq "pclk"} {
    lappend pclk_chains $chain
  } else {
    lappend clk_lengths [llength $members]
  }
}
set pclk_flops 0
foreach name $flops {
  if {[dict get $domain $name] eq "pclk"} {
    incr pclk_flops
  }
}
if {[llength $pclk_chains] != 1} {
  lappend misses "[llength $pclk_chains] chains in pclk, wanted one"
} elseif {[llength [dict get $chains [lindex $pclk_chains 0]]] != $pclk_flops} {
  lappend misses "the pclk chain holds [llength [dict get $chains [lindex $pclk_chains 0]]] of $pclk_flops pclk flops"
}
if {[llength $clk_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  if {$spread > $balance_tolerance} {
    lappend misses "clk chain lengths differ by $spread flops"
  }
}
item [expr {[llength $misses] == 0 && [dict size $chains] > 0}] chain_domains \
  "[expr {[llength $misses] ? "[join $misses {; }], " : ""}]chain:domain:length [join $summary { }]"

# SYNCHRONIZER ENDS
# A synchronizer's first stage is a flop of a *sync* instance whose D comes
# from another clock domain, or from nothing in its own synchronizer.
set misses {}
set first_stages 0
dict for {chain members} $chains {
  if {[llength $members] == 0} continue
  set last [lindex $members end]
  foreach name $members {
    set key [group_key $name]
    if {$key eq ""} continue
    set source [source_flop [[$block findInst $name] findITerm D]]
    set first 0
    if {$source eq "NULL" || [group_key [$source getName]] ne $key} {
      set first 1
    } elseif {![dict exists $domain [$source getName]] || [dict get $domain [$source getName]] ne [dict get $domain $name]} {
      set first 1
    }
    if {!$first} continue
    incr first_stages
    if {$name eq $last} {
      lappend misses "chain $chain ends on [plain $name]"
    }
  }
}
item [expr {[llength $misses] == 0 && [dict size $chains] > 0}] chain_ends \
  [expr {[llength $misses] ? [join $misses {; }] : "no chain ends on one of $first_stages synchronizer first stages"}]

finish
