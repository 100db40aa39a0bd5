e02: the functional ECO on the closing base
===========================================

``make eco ECO_BASE=...`` carried the ECO revision (RTL patch of commit
``8af00e0``, scripts of the release) into the routed database of r17, the
layout of run w04, and ``signoff run signoff/ifu_eco.toml --record`` judged
it whole, with ``-D base`` and ``-D layout`` naming the two folders::

    eco: 0 spare cells used, 11 new cells placed
    eco: 7 new cells take a stronger drive
    eco: repair added 6 cells
    eco: 17 cells added, 0 moved, 4 removed, 42 nets rerouted
    SIGNOFF FAIL ifu_eco (not signed off): 25 passed; failed: drc, clocks; open: antenna, slack, electrical

The DRC failure is a stale pending row (npc.2 of w02) that the run read
before the list was brought up to date; the GDS itself is clean. Frozen
(clock tree but the four listed flops, pins, pin order, outline, met5 grid),
the goal of at most 150 added or moved cells, equivalence with the patched
RTL, gate-level simulation and LVS pass.

================================= ================ ================
figure                            base, w04        ECO, e02
================================= ================ ================
setup WNS at ss                   +0.156 ns        -4.308 ns (634 ends)
hold WNS at ff                    +0.053 ns        +0.053 ns
aligner loop slack (flow's        +0.875 ns        -3.385 ns
extraction, ``loop_slack.tcl``)
antenna nets                      18               the same 18
slews over 0.75 ns at ss          27               the same 27
port skew at ss                   0.574 ns         0.573 ns
power (estimate)                  92.4 mW          94.0 mW
cells added or moved              n/a              17
================================= ================ ================

The setup miss has the cause found in e01: the two-credit rule gates the
aligner's issue decision with the packet's loop-end bit, and the only
loop-end net that the base offers was built for the queue's entry flops,
with most of a cycle in hand. A fresh layout of the patched RTL would meet
the loop (synthesis estimate +0.08 ns), but a script on the routed base can
only reuse that net. Antenna nets and slews are the base's, net for net.

The project's scripts on the ECO layout: floorplan check 13 of 13, scan
shift 8 of 8 chains (6,989 flops, the credit return register in chain 3),
four-state reset check on the patched RTL in every order, and the clock
report fails as in the base (0.659, 0.371 and 0.203 ns at ss, tt and ff).
