r13: pin groups by interface
============================

Run r12 showed that the pin placer's choice on the new outline moved the
queue to the west gap, where the channel's hottest cut then lay. r13 names
the gap of each interface (``flow/floorplan.tcl``, see the floorplan notes):
lanes 2 to 7 of ``dsp_slot_insn`` in the east gap, the other dispatcher
fields and the redirect in the middle gap, the update in the west gap, and
the register port in the south-west gap. The repeaters at the SRAM inputs
are now ``dont_touch`` with their nets, because timing repair in r12 had
taken some out again.

The hottest cut moved back to the east gap (909 nets, 75%), and the route
closed with far fewer pins over their limits::

    [INFO RCX-0911] Round 36 kept: setup slack 0.008, total 0.000, hold slack 0.059, pins at or over limits 18.

Sign-off (``--only antenna,electrical,clocks,slack``) and the clock report:

================================= ================ ================
figure                            r12              r13
================================= ================ ================
setup WNS at ss, func             -0.080 ns        -0.115 ns
shift output budget, worst        -3.675 ns        -0.294 ns
slews over 0.75 ns at ss          275              51
antenna nets                      91               29
clocks (slew, port skew)          fail             pass
SRAM to fetch-buffer spread, ss   0.820 ns         0.620 ns
================================= ================ ================

* Setup misses by 0.115 ns from ``u_fetch_ctrl.current_q`` into the issue
  queue. The flow's own extraction after the final antenna route read
  -0.074 ns, against +0.008 ns at the end of its repair, so the repair now
  aims at a margin of 0.15 ns.
* ``rst_n`` to ``axi_rready`` in shift mode runs through the bypassed reset
  synchronizer and the reset tree. ``axi_rready`` now stands beside
  ``rst_n`` in the middle south gap.
* The 29 antenna nets are six tie nets into SRAM ``csb1`` pins and two clock
  leaves into ``clk1`` (port 1's pins on the macros' far corners), four
  ``din0`` and one ``addr0`` whose drivers stood within 100 um at placement,
  and 16 long met4 runs into output and repair buffers, 3% to 9% over the
  side-area ratio. The router's own check passed all of them at a margin of
  30%. Every port-0 input now gets a repeater, and the margin is 50%.
* The spread is set by ``u_data_w0_b2``, whose tap search found no net
  within reach and stayed 0.301 ns late at the clock-tree stage. The search
  now keeps the best tap it has tried and widens its reach after three tries.
