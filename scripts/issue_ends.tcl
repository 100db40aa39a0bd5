source flow/setup.tcl

# Failing setup ends behind one pin (the issue's join), grouped by unit and by the number of gates
# between that pin and the end on each end's worst path, at the slow corner on the layout's extraction.
read_lef $tech_lef
read_lef $cells_lef
read_lef $sram_lef
read_def $::env(LAYOUT)/6_final.def
read_liberty $slow_lib
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(LAYOUT)/spef/ss_100C_1v60.spef

if {[get_pins -quiet $::env(JOIN_PIN)] eq ""} {
  puts "issue_ends: no pin $::env(JOIN_PIN)"
  exit 1
}
set counts [dict create]
set worst [dict create]
set ends 0
set behind 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  incr ends
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $end .] 0]
  set gates -1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $::env(JOIN_PIN)} {
      set gates 0
    } elseif {$gates >= 0 && [get_property $pin direction] eq "output"} {
      incr gates
    }
  }
  if {$gates < 0} {
    set band "not behind the pin"
  } else {
    incr behind
    set band [expr {$gates <= 8 ? "5 to 8" : $gates <= 11 ? "9 to 11" : $gates <= 14 ? "12 to 14" : "15 to 19"}]
    if {$gates < 5 || $gates > 19} {
      set band "$gates"
    }
  }
  dict incr counts "$unit|$band"
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
puts "issue_ends: $ends failing ends, $behind behind $::env(JOIN_PIN)"
foreach key [lsort [dict keys $counts]] {
  lassign [split $key |] unit band
  puts [format "issue_ends: %-16s %-20s %4d  worst %.3f ns" $unit $band [dict get $counts $key] [dict get $worst $unit]]
}
