p05: RTL update
===============

The aligner, fetch buffer and issue queue changed in the RTL, and the test
enable's delays were rewritten so that the SDC can be sourced again after the
clock tree without one delay replacing the other. The flow ran from a clean
build folder in about 100 s.

===================== ======
stage                 time
===================== ======
SRAM views            1.8 s
synthesis             68 s
floorplan             2.6 s
taps                  1.9 s
power grid            2.2 s
placement             22 s
shift-mode check      2.6 s
===================== ======

======================================= ===============
figure                                  p05
======================================= ===============
synthesis cells (registers)             31,198 (6,632)
core                                    2673.52 x 1068.96 um
utilization at start                    46.2%
after global placement                  53.9%
placed flops, logic, buffers            6,632, 22,174, 12,157
taps, spares                            10,979, 104
cell area with taps and spares          421,458 um2
WNS / TNS, func (ss, 5% OCV)            -0.028 / -0.117 ns
hold, func (ideal clocks)               0.417 ns
WNS / hold, shift                       4.087 / 0.637 ns
worst path from an SRAM ``dout0``       0.388 ns slack
global route overflow                   0
early sign-off                          lock, placement, constrained, exceptions, sdc pass
======================================= ===============

* The few ends that still miss are the ``upd_pc`` paths into the loop-exit
  table.
* The 117 APB slave registers stand in the south gaps, as planned, but so do
  154 of the 195 register-port registers, which the plan puts in the channel.
  The gap between banks 0 and 1 reached 75% density (p06 mends it).
* Synthesis gave 31,198 cells and placement 40,963 without taps and spares,
  a growth of 31%, almost all of it buffers and inverters from the timing-driven
  placement and repair.

Not checked: clock tree, routing, IR drop and everything after placement. The
timing is on estimated wires with ideal clocks.
