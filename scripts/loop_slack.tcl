# Setup slack of the aligner loop: from the registered position back to itself.
source flow/setup.tcl

set database $::env(LOOP_DB)
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  read_lef $cells_lef
  read_lef $sram_lef
  read_def $database
} else {
  read_db $database
}
read_liberty $slow_lib
read_liberty $sram_lib

# Routed layouts are timed on their extracted wires and built clock tree.
if {[info exists ::env(LOOP_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $::env(LOOP_SPEF)
} else {
  read_sdc $func_sdc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

set position [get_cells -hierarchical {u_aligner.offset_q* u_aligner.block_q*}]
if {![llength $position]} {
  puts "loop_slack: no aligner position registers found"
  exit 1
}
set starts [get_pins -of_objects $position -filter "direction == input && is_clock"]
set ends [get_pins -of_objects $position -filter "direction == input && !is_clock"]
report_checks -path_delay max -from $starts -to $ends -format full -digits 3
puts "loop_slack: [format %.3f [get_property [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0] slack]] ns"
