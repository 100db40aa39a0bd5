# ARGUMENTS
# source netlist, copy, top module, then the output ports to take off the copy
if {[llength $argv] < 4} {
  puts stderr "usage: tclsh tools/equiv_netlist.tcl NETLIST COPY TOP PORT..."
  exit 2
}
lassign $argv source target top
set ports [lrange $argv 3 end]

set in [open $source]
set text [read $in]
close $in

# PORT LIST
if {![regexp -indices -- "(?:^|\n)module\\s+$top\\s*\\((\[^;\]*)\\);" $text -> list_range]} {
  puts stderr "equiv_netlist: no module $top in $source"
  exit 1
}
lassign $list_range first last
set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
foreach port $ports {
  set index [lsearch -exact $names $port]
  if {$index < 0} {
    puts stderr "equiv_netlist: $top in $source has no port $port"
    exit 1
  }
  set names [lreplace $names $index $index]
}
set text [string replace $text $first $last [join $names ",\n    "]]

# DECLARATIONS
# Each port becomes a wire of the same width, so the cells that drive it stay connected.
foreach port $ports {
  set pattern "^(\\s*)output(\\s*\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+[string map {\[ \\\[ \] \\\]} $port]\\s*;"
  set count [regsub -all -line -- $pattern $text "\\1wire\\2 $port;" text]
  if {$count != 1} {
    puts stderr "equiv_netlist: $count output declarations of $port in $source, expected 1"
    exit 1
  }
}

set out [open $target w]
puts -nonewline $out $text
close $out
puts "equiv_netlist: $target is $source without [join $ports {, }]"
