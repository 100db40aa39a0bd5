p01: first placement of the RTL
===============================

The first synthesis of the RTL gave 31,817 cells with 6,632 registers and
called the clock met with 0.07 ns to spare. Placed, it missed by far.

::

    worst slack max -1.841
    tns max -1336.434
    upd_pc[22] -> u_loop_table...entry_speculative[3]  logic 4.22 ns  buffers 2.51 ns  wire 0.45 ns

Every failing end started at an input port, 142 of them at ``upd_pc`` into
the loop-exit table, the rest at ``rdr_packet_id``. Synthesis counts an input
delay from the clock source, so it gave each input the depth of the clock tree
on top of its budget. Our port delays count from the mean clock arrival at the
registers, so the inputs never get that time. Synthesis now sets a zero clock
latency, and then saw the ``upd_pc`` path miss by 0.12 ns. At high effort it
met it again (0.01 ns by its estimate).

================= ========== ==========
figure            p01        p02
================= ========== ==========
synthesis cells   31,817     32,103
WNS               -1.841 ns  -0.632 ns
TNS               -1336 ns   -221 ns
hold              0.315 ns   0.360 ns
================= ========== ==========

Synthesis at high effort takes about 70 s in place of 12 s.
