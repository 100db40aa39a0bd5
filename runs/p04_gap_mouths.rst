p04: south gap mouths
=====================

A global route of the p03 placement (met1 to met4, outside the flow) ended
with overflow on 11 gcell edges, 10 on met2 and 1 on met4::

    violation type: Vertical congestion
    comment: capacity:18 usage:20 congestion:2
    bbox = (483.0000, 393.3000) - (489.9000, 400.2000)

All of them lay where the south gap between banks 0 and 1 opens into the
channel. The placer had filled the gap with loop-table cells, whose wires all
turn up into the channel there. The floorplan now puts a 60 um soft blockage
over the top of each wide south gap.

================= ========== ==========
figure            p03        p04
================= ========== ==========
overflow (edges)  11         0
WNS               -0.318 ns  -0.267 ns
TNS               -85 ns     -56 ns
hold              0.312 ns   0.306 ns
================= ========== ==========

p04 also sets the routing layers (met1 to met4) before placement.
