r07: routed layout of the depth-7 netlist
=========================================

The flow ran from the placed block of the depth-7 netlist (31,928 cells after
synthesis) to the GDS and the hand-off views with the fixes of r01 to r06:
no repair on global routes, antennas repaired at a 90% margin, repair on the
routed wires with ``-all_gains``, the port nets kept as placed, and clocks on
met3 and met4 without a repair of the routed tree.

::

    [INFO RCX-0910] Routed: setup slack -2.952, total -660.695, hold slack -0.016, pins at or over limits 835.
    [INFO RCX-0911] Round 41 kept: setup slack -0.541, total -119.823, hold slack 0.051, pins at or over limits 67.
    [INFO RCX-0970] The rounds end short of the target (setup, limits), since they mend nothing more.

The first run of this configuration stopped in round 42, whose extraction met
a short that the round would have taken back. The repair's hook now lets that
message pass, and the stage's own checks still fail any short that stays.

================================ ==================== ====================
figure                           ss_100C_1v60         ff_n40C_1v95
================================ ==================== ====================
setup WNS / TNS (extracted)      -0.541 / -120.05 ns  +3.545 / 0 ns
hold WNS                         +0.352 ns            +0.060 ns
clk latency / skew               3.787 to 4.591 ns    1.348 to 1.642 ns
pclk latency / skew              0.681 to 0.762 ns    0.261 to 0.294 ns
SRAM to fetch-buffer spread      0.392 ns (fail)      0.124 ns
================================ ==================== ====================

At tt the spread is 0.217 ns. Skews are the clock report's, early against
late arrival with derates.

* The 50 worst ends are 32 event counters in ``u_csr`` and 17 registers of
  ``u_fetch_ctrl``, all behind the 6.25 ns ``rdr_`` input budget. The
  reference register of the input delays sees the clock at 4.33 ns and the
  capturing registers at 3.84 ns, so half a nanosecond of each miss is tree
  skew. They missed by 0.392 ns already at placement on ideal clocks.
* The spread is now set by two SRAMs, bank 2 of way 1 at 4.199 ns and the tag
  at 4.591 ns. The fetch-buffer flops lie between.
* 67 pins stay over the SDC's 0.75 ns slew limit, among them antenna load
  gates and load buffers on long channel nets.
* Sign-off's antenna check finds 26 nets over the ratio, against 78 in w01,
  most of them long met4 runs into SRAM pins and output buffers.

Partial sign-off on this layout (``--only placement,macros,grid,routing,antenna
--out build/signoff-route``): placement, macros, grid and routing pass with 0
router violations and no open or short, antenna stays open.

=================================== ===============================
figure                              r07
=================================== ===============================
gcell edges over the cut capacity   6,165 (0 short of free tracks)
router violations                   0
placed cells, no fill               44,393
cell area                           453,180 um2
utilization, cells, taps and macros 82.3%
wire length                         2.78 m
vias                                450,660
=================================== ===============================

====================== =======
stage                  time
====================== =======
synthesis              33 s
floorplan to placement 27 s
clock tree             22 s
route                  615 s
final                  9 s
GDS merge              16 s
views                  13 s
picture                6 s
====================== =======

The route stage spends 8 s in global routing, 321 s in the detailed route and
the rest in the repair. Not run: DRC, LVS, timing, power and IR drop of
sign-off on this layout, and the equivalence of the final netlist.
