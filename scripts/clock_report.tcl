# TARGETS
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set spread_limit 0.3               ;# ns, SRAM clk0 against fetch-buffer flops
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set fetch_pattern *fetch_buffer*
set spread_clock clk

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
  puts "clock_report: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Returns {clock low high} for each rising clock edge that reaches a pin,
# whichever way the pin itself switches.
proc arrivals {pin corner} {
  sta::redirect_string_begin
  sta::report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock rise_low rise_high fall_low fall_high]} {
      if {[string is double -strict $rise_low] && [string is double -strict $rise_high]} {
        lappend found [list $clock $rise_low $rise_high]
      } elseif {[string is double -strict $fall_low] && [string is double -strict $fall_high]} {
        lappend found [list $clock $fall_low $fall_high]
      }
    }
  }
  return $found
}

# INPUTS
foreach setting {CLOCK_DEF CLOCK_SDC} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    item 0 input "$setting is not set"
    finish
  }
  if {![file readable $::env($setting)]} {
    item 0 input "cannot read $::env($setting)"
    finish
  }
}
set library $::env(PDK_ROOT)/sky130A/libs.ref
set sram_liberty $library/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
define_corners {*}$corners
foreach corner $corners {
  set cell_liberty $library/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  if {[catch {read_liberty -corner $corner $cell_liberty} message] || [catch {read_liberty -corner $corner $sram_liberty} message]} {
    item 0 input "cannot read Liberty for $corner: $message"
    finish
  }
}

set layout $::env(CLOCK_DEF)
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
if {$status != 0} {
  item 0 input "cannot read $layout: $message"
  finish
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  item 0 input "cannot read $::env(CLOCK_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  foreach corner $corners {
    set spef $::env(CLOCK_SPEF_DIR)/$corner.spef
    if {[catch {read_spef -corner $corner $spef} message]} {
      item 0 input "cannot read $spef: $message"
      finish
    }
  }
  puts "parasitics: extracted, from $::env(CLOCK_SPEF_DIR)"
} else {
  if {[info exists ::env(CLOCK_RC_SCRIPT)] && $::env(CLOCK_RC_SCRIPT) ne ""} {
    set rc_script $::env(CLOCK_RC_SCRIPT)
  } else {
    set rc_script $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  }
  if {[catch {source $rc_script} message] || [catch {estimate_parasitics -placement} message]} {
    item 0 input "cannot estimate parasitics with $rc_script: $message"
    finish
  }
  puts "parasitics: estimated from placement with $rc_script"
}
puts "note: the SRAM view is typical at every corner, so its clock pin load is an estimate"

# SINKS
set sinks [all_registers -clock_pins]
set spread_pins {}
set sram_pins 0
set flop_pins 0
foreach pin $sinks {
  set inst [$pin instance]
  if {[get_name [$inst liberty_cell]] eq $sram_master} {
    if {[get_name [$pin port]] eq "clk0"} {
      lappend spread_pins $pin
      incr sram_pins
    }
  } elseif {[string match $fetch_pattern [get_full_name $inst]]} {
    lappend spread_pins $pin
    incr flop_pins
  }
}
if {[llength $sinks] == 0 || $sram_pins == 0 || $flop_pins == 0} {
  item 0 input "found [llength $sinks] clock sinks, $sram_pins SRAM clk0 pins and $flop_pins fetch-buffer flops"
  finish
}
puts "sinks: [llength $sinks] clock pins, $sram_pins SRAM clk0 pins, $flop_pins fetch-buffer flops"

# INSERTION DELAY AND SKEW
puts ""
puts [format "%-14s %-8s %7s %10s %10s %8s" corner clock sinks "min (ns)" "max (ns)" "skew"]
foreach corner $corners {
  set low [dict create]
  set high [dict create]
  set count [dict create]
  foreach pin $sinks {
    foreach arrival [arrivals $pin $corner] {
      lassign $arrival clock early late
      if {![dict exists $low $clock]} {
        dict set low $clock $early
        dict set high $clock $late
      }
      dict set low $clock [expr {min([dict get $low $clock], $early)}]
      dict set high $clock [expr {max([dict get $high $clock], $late)}]
      dict incr count $clock
    }
  }
  if {[dict size $count] == 0} {
    item 0 clocks "no clock reaches a sink at $corner"
    continue
  }
  dict for {clock sink_count} $count {
    set minimum [dict get $low $clock]
    set maximum [dict get $high $clock]
    puts [format "%-14s %-8s %7d %10.3f %10.3f %8.3f" $corner $clock $sink_count $minimum $maximum [expr {$maximum - $minimum}]]
  }
}
puts ""

# SRAM AND FETCH-BUFFER SPREAD
foreach corner $corners {
  set values {}
  set missing {}
  foreach pin $spread_pins {
    set late ""
    foreach arrival [arrivals $pin $corner] {
      if {[lindex $arrival 0] eq $spread_clock} {
        set late [lindex $arrival 2]
      }
    }
    if {$late eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend values [list $late [get_full_name $pin]]
    }
  }
  if {[llength $missing] > 0} {
    item 0 spread_$corner "no $spread_clock arrival at [llength $missing] pins, first [lindex $missing 0]"
    continue
  }
  set sorted [lsort -real -index 0 $values]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  item [expr {$spread <= $spread_limit}] spread_$corner \
    [format "%.3f ns from %s (%.3f) to %s (%.3f), limit %.1f ns" $spread $earliest_pin $earliest $latest_pin $latest $spread_limit]
}

finish
