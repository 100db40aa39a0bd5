r14: a repeater at every SRAM input and antennas in a stage of their own
========================================================================

r14 keeps the pin groups of r13 and changes four things:

* every port-0 input of every SRAM gets a repeater (448 of them), since
  drivers that stood within 100 um at placement were routed round the
  crowded channel in r13;
* the SRAM clock tap search keeps the best tap it has tried and widens its
  reach after three tries (all ten within 0.05 ns of the fetch-buffer median
  at the clock-tree stage, against one 0.301 ns late in r13);
* the routed repair aims at 0.15 ns of setup margin, and the antenna margin
  is 50%;
* ``axi_rready`` stands beside ``rst_n`` in the middle south gap.

The routed repair closed with two pins at their limits::

    [INFO RCX-0911] Round 4 kept: setup slack 0.063, total 0.000, hold slack 0.051, pins at or over limits 2.

The route stage then failed its own antenna check on 13 nets, all from a
port to its buffer. Those nets are ``dont_touch`` so that repair keeps the
port buffers, and the antenna repair leaves such nets as they are
(ANT-9406). The antenna repair after the routed repair is now a stage of its
own (``flow/antenna.tcl``), which opens the port nets for diodes, adds
bridges where diodes are not enough, and can be run again from the repaired
database ``5_3_repaired.odb``. On r14 it added 708 diodes and 106 bridges
and left no violation by the router's check.

Sign-off (``--only antenna,electrical,clocks,slack``) and the clock report:

================================= ================ ================
figure                            r13              r14
================================= ================ ================
setup WNS at ss, func             -0.115 ns        met
hold WNS at ff                    met              -0.019 ns (14 ends,
                                                   ``axi_rdata`` inputs)
shift output budget, worst        -0.294 ns        -2.498 ns
slews over 0.75 ns at ss          51               53
antenna nets                      29               41
port skew at ss                   met              0.523 ns (3 flops)
SRAM to fetch-buffer spread, ss   0.620 ns         0.484 ns
spread at tt and ff               0.367, 0.232 ns  0.282, 0.192 ns
hottest column cut                909 (75%)        898 (74%)
================================= ================ ================

* The 41 antenna nets are port nets, each from a pin to a repair buffer
  that had taken the place of the port buffer away from the pin. The
  router's check counts the pin as a guard, and sign-off's does not.
* Eight of the worst slews are ``addr1[0]`` of port 1, tied off by a shared
  tie cell up to 450 um away, and 13 are the clock-gate test enables again:
  the routed repair took the test-enable tree's buffers out, because the
  timer sees the net as a constant.
* ``rst_n`` to ``axi_rready`` in shift mode now missed by 2.5 ns, because the
  pin's buffer hangs on a leaf of the reset tree.
* The spread passes at tt and ff. At ss the fetch-buffer flops of block 2 came
  out 0.48 ns after the earliest SRAM once routed.

For r15 the port buffers and their nets are kept from placement on, the
test-enable tree is kept once built, ``axi_rready`` gets its own branch from
the root of the reset tree, each SRAM's port-1 pins get their own tie cell
and buffers in the nearest rows, and both hold repairs aim at 0.1 ns.
