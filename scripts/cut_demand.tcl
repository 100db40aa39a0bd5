# INPUTS
set def_file $::env(DEMAND_DEF)
set report $::env(DEMAND_REPORT)
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set horizontal_layers {met1 met3}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# CHANNEL
# The channel runs between the top of the south macro row and the bottom of the north row. Only its
# horizontal tracks cross a cut through the macro columns.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  error "cut_demand: expected 10 SRAMs, found [llength $macros]"
}
set core [$block getCoreArea]
set channel_low [$core yMin]
set channel_high [$core yMax]
set south_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
    lappend south_edges [$box xMin] [$box xMax]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}

# CUTS
# A cut just inside each edge of every macro column. Across the gaps the corridors add tracks of their
# own, so the column edges are where the channel's horizontal tracks bind.
set south_edges [lsort -integer $south_edges]
set inset [expr {5 * $dbu}]
set cuts {}
for {set index 0} {$index < [llength $south_edges]} {incr index 2} {
  lappend cuts [expr {[lindex $south_edges $index] + $inset}] [expr {[lindex $south_edges [expr {$index + 1}]] - $inset}]
}
set cuts [lrange $cuts 1 end-1]

# TRACKS
set tracks 0
set track_text {}
foreach layer_name $horizontal_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set count 0
  foreach y [$grid getGridY] {
    if {$y > $channel_low && $y < $channel_high} {
      incr count
    }
  }
  lappend track_text "$layer_name $count"
  incr tracks $count
}

# UNITS
# A flop belongs to the unit in its name. A gate belongs to the unit of the first flop that it feeds,
# found by a backward search from every flop's inputs, so that each cut's nets can be charged to units.
proc unit_of_name {name} {
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}
array set unit {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    set unit([$inst getName]) [unit_of_name [$inst getName]]
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set label $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set source [$driver getInst]
          if {![info exists unit([$source getName])]} {
            set unit([$source getName]) $label
            lappend next $source
          }
        }
      }
    }
  }
  set queue $next
}

# DEMAND
# A net whose pins lie on both sides of a cut needs at least one horizontal track across it.
array set demand {}
array set by_unit {}
set units {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set label ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set location [$inst getLocation]
      set x [lindex $location 0]
    }
    lappend xs $x
    if {[$iterm isOutputSignal] && [info exists unit([$inst getName])]} {
      set label $unit([$inst getName])
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$label eq ""} {
      set label port
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  if {$label eq ""} {
    set label top
  }
  if {[string match clknet* [$net getName]] || [$net getSigType] eq "CLOCK"} {
    set label clock
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      incr demand($cut)
      incr by_unit($cut,$label)
      if {$label ni $units} {
        lappend units $label
      }
    }
  }
}

# REPORT
set out [open $report w]
puts $out "layout $def_file"
puts $out [format "channel %.2f to %.2f um, horizontal tracks across a cut: %s, total %d" \
  [expr {$channel_low / double($dbu)}] [expr {$channel_high / double($dbu)}] [join $track_text ", "] $tracks]
puts $out ""
set header [format "%-10s %8s %6s" "cut x um" "nets" "share"]
set units [lsort $units]
foreach label $units {
  append header [format " %9s" [string range [regsub {^u_} $label ""] 0 8]]
}
puts $out $header
foreach cut $cuts {
  set nets [expr {[info exists demand($cut)] ? $demand($cut) : 0}]
  set line [format "%-10.1f %8d %5.0f%%" [expr {$cut / double($dbu)}] $nets [expr {100.0 * $nets / $tracks}]]
  foreach label $units {
    append line [format " %9d" [expr {[info exists by_unit($cut,$label)] ? $by_unit($cut,$label) : 0}]]
  }
  puts $out $line
}
close $out
puts "cut_demand: [llength $cuts] cuts written to $report"
