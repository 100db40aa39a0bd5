source [file join [file dirname [info script]] ifu_func.sdc]

# LOOP-END TERM
# Synthesis and layout only, never sign-off or hand-off. The ECO revision's two-credit rule takes the
# aligner's loop-end term inside the issue decision, within one gate of the packet's reach, while the
# base reads it only for the queue's loop-end field and would build it late. The bound holds the paths
# through the net, whose remaining gates to the queue take about 0.5 ns and the flop's setup another 0.5,
# and counts from the launching register without clock latency, so it reads the same before and after
# the clock tree. The placement's estimate reads the window wires behind the net about 1.9 ns short, so
# the stages before routing aim 0.5 ns lower than the repair on routed wires, which sets its own bound.
if {![info exists ::loop_end_bound]} {
  set ::loop_end_bound 7.4
}
set_max_delay $::loop_end_bound -ignore_clock_latency -through [get_nets u_aligner.any_loop]

# ISSUE DECISION
# Synthesis and layout only, as above. The rule also delays the issue itself by its join, about 0.5 ns
# on routed wires, while the base's own paths through the issue meet the clock with about that much to
# spare, and the repair then builds the issue's fan-out to some 1,200 register selects as a slow tree.
# The bound holds every path through the issue net about 1 ns inside the clock, from the launching
# register without clock latency, with the same 0.5 ns less before routing.
if {![info exists ::issue_bound]} {
  set ::issue_bound 10.2
}
set_max_delay $::issue_bound -ignore_clock_latency -through [get_nets u_aligner.issue]
