# ARGUMENTS
# netlist, faulty copy, and optionally the instance to change (the first NAND2 outside the spare cells)
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh tests/cases/equiv_fault.tcl NETLIST COPY ?INSTANCE?"
  exit 2
}
lassign $argv source target wanted

set in [open $source]
set text [read $in]
close $in

# FAULT
# A NAND2 becomes a NOR2 with the same pins, so the copy still reads and differs in one gate.
set good sky130_fd_sc_hd__nand2_1
set bad sky130_fd_sc_hd__nor2_1
set start 0
set found ""
while {[regexp -indices -start $start -- "\n\\s*$good\\s+(\\S+)\\s*\\(" $text match name_range]} {
  set name [string range $text {*}$name_range]
  if {($wanted eq "" && ![string match spare_* $name]) || $name eq $wanted} {
    set found $match
    break
  }
  set start [lindex $match 1]
}
if {$found eq ""} {
  puts stderr "equiv_fault: no $good instance [expr {$wanted eq {} ? {outside the spare cells} : $wanted}] in $source"
  exit 1
}

lassign $found first last
set statement [string range $text $first $last]
set text [string replace $text $first $last [string map [list $good $bad] $statement]]

set out [open $target w]
puts -nonewline $out $text
close $out
puts "changed $name from $good to $bad in $target"
