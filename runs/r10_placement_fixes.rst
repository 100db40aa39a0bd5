r10: test-enable repair and o21ai_0 left out
============================================

Two misses of w02 were answered in the flow, on the frozen RTL:

* The clock gates' test enables on ``scan_mode`` had no slew in the flow's
  timer, because the net is constant in both modes. Placement repaired the
  design rules with the constant lifted, which took the estimated slew at
  the gates from 1.81 to 0.41 ns.
* The npc.2 fault of w02 lay between an ``o21ai_0`` and an ``and2_0``. A
  free site beside every ``o21ai_0`` (1,275 of them) first raised
  utilization after global placement from 53.6% to 54.0%, and the global
  route then failed at the east gap::

      [WARNING GRT-1285] 2055 nets must cross the edge of the area from (1759.5, 0.0) to (2221.8, 1076.4) um,
      but at these settings the router counts 1561 tracks across it, so the route can't finish.

  The cell was then left out of synthesis and every repair instead
  (``o21ai_1`` has the same size), and the spare cells took ``o21ai_1``.

With the test-enable repair and ``o21ai_0`` left out the block routed, but
closed worse than r09:

::

    [INFO RCX-0911] Round 2 kept: setup slack -0.194, total -7.628, hold slack 0.052, pins at or over limits 199.
    [INFO RCX-0970] The rounds end short of the target (setup, limits), since round 5 was undone.

================================= =============== ===============
figure at ss                      r09             r10
================================= =============== ===============
setup WNS / TNS, extracted        +0.243 / 0 ns   -0.196 / -8.20 ns
hold WNS at ff                    +0.042 ns       +0.056 ns
pins over slew or load limits     45              182
================================= =============== ===============

The channel is close to its track limit, so small changes in placement move
the route by tenths of a nanosecond. Both changes were taken back, and the
flow is again that of r09 and w02, whose misses stay in the pending list.
Not checked on r10: sign-off, the clock report and antennas.
