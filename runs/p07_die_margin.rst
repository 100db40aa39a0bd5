p07: die margin for the outer halos
===================================

The floorplan check of the CI (``scripts/check_floorplan.tcl``) failed on the
p06 layout::

    FAIL  macro_halo: the halos of 10 macros leave the die, with 5.44 um to the die edge at the least

The macros stand flush with the core edges, and the die added only 5.52 um
and 5.44 um around the core, so the 10 um halo on the outer side of every
macro lay partly outside the die. Port 1's ``clk1``, ``addr1`` and ``dout1``
pins face that side on the north row and must be tied off there. The die now
adds 10.12 um on the short edges and 10.88 um on the long ones. The core, and
with it the utilization, is unchanged, and the check passes in full (12 of 12
items, utilization 46.29% by the plan's definition).

===================================== ===================== =====================
figure                                p06                   p07
===================================== ===================== =====================
die                                   2685.94 x 1079.84 um  2695.14 x 1090.72 um
WNS / TNS, func (ss, 5% OCV)          -0.127 / -4.4 ns      -0.102 / -12.8 ns
hold, func (ideal clocks)             0.368 ns              0.339 ns
WNS / hold, shift                     0.777 / 0.418 ns      1.742 / 0.381 ns
failing ends (registers)              160 (26)              253 (32)
cells and taps after global placement 53.9%                 54.0%
placed flops, logic, buffers          6,632, 22,505, 12,884 6,632, 22,512, 12,850
cell area with taps and spares        423,904 um2           424,332 um2
global route overflow                 0                     0
worst path from an SRAM ``dout0``     0.671 ns              0.715 ns
===================================== ===================== =====================

The failing ends are the ``upd_pc`` paths into the loop-exit table, as
before. The small changes in slack come from the new origin of the core, which
moves every track and site against the cells.
