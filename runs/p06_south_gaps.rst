p06: south gap density
======================

After another RTL update we measured the density of each south gap below its
mouth and counted where the register-port registers stand. Without a limit
the gap between banks 0 and 1 held most of them::

    u_csr south_gaps 146 channel 49
    g1 y    5.4- 342.9 density 71.8%

That is the failing case of finding B3 in the design review. During global
placement the three south gaps are now held at 50% density by partial
blockages, which the stage removes before legalization, because the legalizer
counts the taps under a partial blockage as faults. Both columns below are
the same netlist (RTL hash ``47bbec03161f``).

======================================= =============== ===============
figure                                  no gap limit    p06
======================================= =============== ===============
gap densities (banks 0-1, 1-tag, 2-3)   72, 33, 31%     37, 31, 14%
register-port registers in the gaps     146 of 195      0 of 195
WNS / TNS, func (ss, 5% OCV)            -0.167 / -10.5  -0.127 / -4.4 ns
hold, func (ideal clocks)               0.538 ns        0.368 ns
======================================= =============== ===============

======================================= ===============
figure                                  p06
======================================= ===============
synthesis cells (registers)             31,522 (6,632)
core                                    2674.90 x 1068.96 um
utilization at start                    46.3%
after global placement                  53.9%
placed flops, logic, buffers            6,632, 22,505, 12,884
taps, spares                            10,979, 104
cell area with taps and spares          423,904 um2
failing ends                            160, on 26 registers
WNS / hold, shift                       0.777 / 0.418 ns
worst path from an SRAM ``dout0``       0.671 ns slack
global route overflow                   0
======================================= ===============

The failing ends are still the ``upd_pc`` paths into the loop-exit table.

Not checked: clock tree, routing, IR drop and everything after placement. The
timing is on estimated wires with ideal clocks.
