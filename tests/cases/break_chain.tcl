lassign $argv netlist chain_list chain order output

set list [open $chain_list]
set victim ""
while {[gets $list line] >= 0} {
  if {[lindex $line 0] eq $chain && [lindex $line 1] eq $order} {
    set victim [lindex $line 2]
  }
}
close $list
if {$victim eq ""} {
  error "break_chain: no flop $order in chain $chain"
}

set in [open $netlist]
set text [read $in]
close $in
set start [string first "\\$victim " $text]
if {$start < 0} {
  error "break_chain: $victim is not in $netlist"
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SCD\([^)]*\)} $instance {.SCD()} broken]} {
  error "break_chain: $victim has no SCD connection"
}
set out [open $output w]
puts -nonewline $out [string replace $text $start $end $broken]
close $out
puts "break_chain: SCD of $victim left open"
