r01: first clock tree and route
===============================

The first pass through the new clock tree, routing and final stages, on the
netlist of that hour (29,824 cells after synthesis). The tree builder met its
skew limit, and placement-level timing held after the tree. Global routing
ended with no gcell edge short of free tracks, and the detailed router closed
at 0 violations in 91 s. The extracted timing then missed by 1.2 ns::

    dsp_slot_insn[77]  rebuffer3872/Y  inv_6  0.601 pF  slew 1.746  delay 1.035
                       output15278/X   clkbuf_1          slew 0.295  delay 1.603
    slack -1.218 (global route, ss)

The net from the issue queue to the port buffer of ``dsp_slot_insn[77]`` was
globally routed from (2247, 505) east to the die edge, down to the die's south
margin, west along it to x = 1621 and back up, about 4,200 um for a
pin-to-pin distance of 630 um. 1,309 nets were routed at over twice their
half perimeter, all of them round the east end of the channel.

* 237 of the 264 dispatcher slot pins stand in the north gap between banks 2
  and 3, and most of the issue queue stands in the channel east of it. The
  congestion report peaks at x = 2194 to 2208 um (the mouth of that gap at
  the west edge of bank 3), over the full height of the channel.
* The channel carries only met1 and met3 horizontally, about 1,000 tracks
  over its 274 um. Across x = 2000 to 2200 um some 830 to 980 nets must pass.
* Repair on the global routes made it worse (-1.945 ns), because the
  incremental route took the new buffers round the same detours.

================================ ============ ============
figure                           after tree   routed
================================ ============ ============
WNS / TNS, ss                    0.379 / 0    -1.207 / -23.9 ns
hold, ff                         0.100 ns     0.072 ns
gcell edges over adjusted cap.   n/a          9,425 (0 short)
router violations                n/a          0
antenna violations               n/a          0
slew violations (0.75 ns)        2            117
route stage                      n/a          141 s
================================ ============ ============

The fix followed in r03: no repair on global routes, and repair on the
routed wires, where the detours are priced as they are.
