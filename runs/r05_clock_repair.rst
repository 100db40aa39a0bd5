r05: evening out the routed tree (taken back)
=============================================

On the netlist of 31,940 cells the route stage ended with the
router's clock repair after the timing repair, as r03 had suggested. The
routed tree was far from what the tree builder had built::

    [INFO CTS-0903] Routed: skew of clk 1737.4 ps, slew 252.7 ps, setup slack -148.9 ps, hold slack 53.0 ps
    [INFO CTS-0904] Round 2 kept: skew of clk 725.2 ps, slew 296.6 ps, setup slack -1527.2 ps, hold slack -60.5 ps

The clock repair kept rounds that took setup from -0.149 to -1.43 ns and hold
at ff to -0.020 ns, and the spread between the SRAM clock pins and the
fetch-buffer flops grew to 0.713 ns at ss. Running it ahead of the timing
repair ended at -0.433 ns with a spread of 0.668 ns. The step was removed.

The skew came from one clock net. ``clknet_8_2_0_clk`` joins three cells
over a half perimeter of 467 um at the west end of the channel, and its
global route ran 3,574 um, out to the west die edge and along the south
margin, because clocks were held to met3 and met4 and met3 was full in the
channel. r06 takes that up.

================ ===================== ==================
figure           timing repair alone   then clock repair
================ ===================== ==================
WNS / TNS, ss    -0.149 / -3.3 ns      -1.428 / -66.9 ns
hold, ff         0.054 ns              -0.020 ns
spread, ss       not measured          0.713 ns
================ ===================== ==================

The first column is the repair's own reading at its last round, the second
the final extraction.
