r18: the antenna diode's gate area
==================================

Runs r12 to r17 left 16 to 41 nets that sign-off's antenna check failed
while the router's own check passed them, even at a repair margin of 90%.
The rebuild of r17 on a new machine gave the same 18 nets (run b0 below,
the flow of release 1.0 unchanged), among them::

    clknet_leaf_179_clk on met4 at u_data_w1_b2.u_macro/clk1 (ratio 10878.00, at most 4046.20)
    net13792 on met4 at sram_repeater17750/A (ratio 3572.00, at most 3486.68)

The first net is 2.7 times over, which no margin on a shared model
explains. Both checks were therefore run on the same DEF with each
library set:

=========================================== ===================
LEF files read with the DEF                 nets over the ratio
=========================================== ===================
the kit's technology and cell LEF (flow)    0
the platform's technology and merged LEF    18
(sign-off)
=========================================== ===================

The two cell LEFs differ in one antenna value only: the kit's gives
``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA`` of 0.4347 um2 beside its
diffusion, and the platform's gives the diffusion alone. The flow counted
every diode it inserted as gate area too, which lowers the ratio of the
net, so repair stopped after one diode where sign-off needs several.

Fix:

* ``flow/setup.tcl`` writes a run-time copy of the kit's cell LEF without
  the diode's gate area, and the floorplan reads that copy. Geometry is
  unchanged, and the GDS merge still reads the kit's LEF.
* The margins follow from checks that now agree: 30% on the global routes
  (which cover the detailed route's detours) and 10% on the routed wires
  in the antenna stage, in place of 50% for both.
* The antenna stage opens the test-enable tree for the diodes as well as
  the port nets. One clock-gate test enable (``net16802``) kept its fault
  under ``dont_touch`` in the first try of this run.

Result, sign-off's checks on the rebuilt layout (``--only``):

============================ =============== ===============
figure                       b0 (as r17)     r18
============================ =============== ===============
antenna nets                 18              0
diodes inserted              not counted     479 and 8 bridges
slews over 0.75 ns at ss     27              34
setup WNS at ss              +0.156 ns       +0.185 ns
port skew at ss              0.574 ns        0.637 ns (flow's extraction)
============================ =============== ===============

The new diodes load long channel nets, and slews rose to 34, on
diode-loaded repair buffers and output buffers near the east gap and on four
clock-gate test enables of the loop-exit table. The slew margin of the routed repair
and the clock balance of r19 and r20 follow from it.
