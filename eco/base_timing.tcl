source flow/setup.tcl

# Setup arrival, slack and slew of every net's driver in the base, at the slow corner on its own extraction.
# A trial on a placed base (ECO_BASE_DB set to its placement) takes the placement's wire estimate and ideal
# clocks instead.
if {[info exists ::env(ECO_BASE_DB)]} {
  read_db $::env(ECO_BASE_DB)
  read_liberty $slow_lib
  read_liberty $sram_lib
  read_sdc $func_sdc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $::env(ECO_BASE)/6_final.odb
  read_liberty $slow_lib
  read_liberty $sram_lib
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $::env(ECO_BASE)/spef/ss_100C_1v60.spef
}

set out [open $::env(ECO_TIMING) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set slack [get_property $pin slack_max]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[string is double -strict $rise] && [string is double -strict $fall] && [string is double -strict $slack]} {
      set arrival [expr {max($rise, $fall)}]
      puts $out "[string map {\\ ""} [$net getName]] $arrival $slack $slew"
    }
  }
}
close $out
