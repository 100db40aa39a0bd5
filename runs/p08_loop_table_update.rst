p08: RTL update of the loop-exit table
======================================

The loop-exit table changed in the RTL (RTL hash ``f78a7275503e``) and the
flow ran again with no change of its own. Synthesis gave 1,096 cells more,
and the ``upd_pc`` paths still hold every failing end.

======================================= ======================= =======================
figure                                  p07                     p08
======================================= ======================= =======================
synthesis cells (registers)             31,522 (6,632)          32,618 (6,632)
core                                    2674.90 x 1068.96 um    2675.36 x 1068.96 um
utilization at start                    46.3%                   46.3%
after global placement                  54.0%                   53.6%
WNS / TNS, func (ss, 5% OCV)            -0.102 / -12.8 ns       -0.150 / -26.7 ns
hold, func (ideal clocks)               0.339 ns                0.303 ns
WNS / hold, shift                       1.742 / 0.381 ns        1.143 / 0.363 ns
failing ends (registers)                253 (32)                351 (64)
placed flops, logic, buffers            6,632, 22,512, 12,850   6,632, 22,695, 13,209
taps, spares                            10,979, 104             10,979, 104
cell area with taps and spares          424,332 um2             425,741 um2
south gap densities                     37, 29, 14%             38, 32, 15%
global route overflow                   0                       0
worst path from an SRAM ``dout0``       0.715 ns                0.591 ns
CI floorplan check                      12 of 12                12 of 12
======================================= ======================= =======================

The flow from a clean folder takes about 100 s, 70 of them in synthesis.

Not checked: clock tree, routing, IR drop and everything after placement. The
timing is on estimated wires with ideal clocks.
