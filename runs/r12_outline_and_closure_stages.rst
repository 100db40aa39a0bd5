r12: the 2.5:1 die with the closure changes in every stage
==========================================================

The first full run on the new outline (run record r11) took the pin placer's
own choice of pins and every change of this round in the stages after the
floorplan:

* placement: the scan_mode net's buffer tree built with its constant lifted,
  one free site on each side of every ``o21ai_0`` and tie cell, and a
  repeater in front of each SRAM input whose driver stood more than 100 um
  off (341 of them);
* clock tree: the SRAM ``clk0`` pins off the clock net while the register
  tree is built, then each on its own ``clkbuf_8`` whose input taps the
  ungated tree where the arrival matches the median of the fetch-buffer flops
  (all ten within 0.075 ns of 3.735 ns at ss, placement estimate), and a
  sink slew aim of 0.25 ns at ss;
* routing: antenna repair with diodes alone, no gates with open outputs,
  also after the routed repair, which now leaves antennas to the stage.

With the router's antenna margin at 90% as before, repair inserted 9,104
diodes and the first detailed route stopped with 460 violations::

    [WARNING DRT-9910] 460 violations are left after 9 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (719 to 863 in 16 passes).

The route stage was stopped and run again at a margin of 30% (684 diodes).
It then closed timing in the flow but not the limits::

    [INFO RCX-0911] Round 6 kept: setup slack 0.021, total 0.000, hold slack 0.051, pins at or over limits 270.

The pin placer had put 141 of the 256 ``dsp_slot_insn`` pins in the west
gap, so the issue queue and the aligner's output logic stood there, and the
hottest cut of the channel was the west gap (893 nets, 74%). The long nets
that repair could not mend lie in that region. Sign-off on this layout
(``--only antenna,electrical,clocks,slack``):

================================= ================ ================
figure                            w02 (r09)        r12
================================= ================ ================
setup WNS at ss, func             +0.304 ns        -0.080 ns
shift output budget, worst        met              -3.675 ns
                                                   (rst_n to axi_rready)
slews over 0.75 ns at ss          90               275
antenna nets                      28               91
port skew at ss                   met              1.095 ns (limit 0.5)
SRAM to fetch-buffer spread, ss   0.766 ns         0.820 ns
clock-gate test enables over      11               0
================================= ================ ================

The spread of 0.15 ns at the clock tree stage grew to 0.82 ns after routing
because one gated fetch-buffer subtree (block 5) was routed through the
crowded west gap: its second-level net carries 0.48 pF and a 0.73 ns slew.
The test-enable tree works (no clock-gate enable over the limit), and so
does the balance of the SRAMs at the clock-tree stage. The pins and the
antenna margin were changed for r13.
