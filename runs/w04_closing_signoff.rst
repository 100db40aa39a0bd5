w04: whole sign-off of the closing base
=======================================

The layout of r17 (frozen RTL ``3e647d0``, flow of commit ``c16d634``) was
copied to a fixed folder and signed off whole with ``--record``, which wrote
``runs/signoff.csv``::

    SIGNOFF FAIL ifu (not signed off): 25 passed; failed: drc, clocks; open: antenna, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The DRC failure is only the pending row of w02's npc.2 fault, which no longer
fails, and the row is now removed. The clock failure is the port skew at ss.

================================== ===================== =====================
figure                             w02 (r09)             w04 (r17)
================================== ===================== =====================
die                                2707.56 x 1096.16 um  2726.88 x 1090.72 um
                                   (2.47:1)              (2.50:1, goal met)
setup at ss, func                  +0.304 ns             +0.156 ns
hold at ff                         +0.052 ns             +0.053 ns
shift output budget                met                   +0.908 ns
antenna nets                       28                    18
slews over 0.75 ns, ss / tt        90 / 0                27 / 0
clock slew at tt (limit 150 ps)    157.6 ps              126.4 ps
port skew at ss (limit 0.5 ns)     met                   0.574 ns
npc.2 faults                       1                     0
LVS, equivalence, gate simulation  pass                  pass
power (estimate)                   92.4 mW               92.4 mW
IR drop (estimate)                 0.03%                 0.035%
================================== ===================== =====================

The project's scripts on the same layout: the floorplan check passes 13 of
13 (the die's aspect among them), scan shift passes all eight chains (6,988
flops), and the four-state reset check passes on the RTL. The clock report
fails at ss and tt: the SRAM ``clk0`` pins and the fetch-buffer flops spread
by 0.661 and 0.371 ns on sign-off's parasitics (0.203 ns at ff). At ss the
fetch-buffer flops alone span 3.86 to 4.21 ns: the ungated ``filled_q`` flops
come first and the data flops behind the block clock gates of blocks 0 and 6
last. Six SRAMs lie at 3.82 to 3.90 ns and the three east ones (``w0_b2``,
``w0_b3``, ``w1_b3``) at 4.48 ns, whose shared branch was routed long. Even
with the SRAMs moved to the middle, the gated and ungated fetch-buffer
flops would still spread by 0.35 ns, so the balance has to reach into the
fetch buffer's own tree, which no run has done yet.

Not checked here: the channel's crossing demand was measured at placement
(74% at the east gap, record r11), not on the routed layout.
