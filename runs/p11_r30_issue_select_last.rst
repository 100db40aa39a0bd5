p11 to p14 and r27 to r30: the issue selects last
=================================================

The sign-off report of e13 put the ECO revision's miss behind the aligner's
issue, not in the rule itself. The issue's join settled at 13.24 ns at ss,
and the gates that follow it to the registers it reaches needed it by about
11.68 ns. We grouped e13's failing ends by unit and by the number of gates
between the join and the end (``make issue-ends ENDS_LAYOUT=<e13>
ENDS_PIN=_28363_/X``, on the flow's extraction, which counts 594 ends where
sign-off counts 587):

=================== ====== ====== ======== ======== ===== ===========
unit                5 to 8 9 to 11 12 to 14 15 to 19 ends  worst slack
=================== ====== ====== ======== ======== ===== ===========
loop-exit table     0      200    120      0        320   -0.866 ns
fetch control       7      72     57       27       163   -1.492 ns
aligner             1      11     42       0        54    -1.231 ns
refill              0      0      1        23       24    -1.556 ns
issue queue         7      7      0        8        22    -1.220 ns
fetch buffer        0      5      1        1        7     -1.143 ns
register block      1      0      0        1        2     -1.562 ns
cache control       0      0      1        1        2     -1.547 ns
=================== ====== ====== ======== ======== ===== ===========

The six ends of 5 to 8 gates in the issue queue are its entry gates, whose
clock arrives ahead of the leaves.

The round
---------

Every register, gate enable and counter that the issue reaches now has its
next value formed twice from early signals, once for each outcome of the
issue, and the issue selects in the last gate. Signals that cross units
travel as pairs (``x_by_issue``, indexed by the issue). The issue queue's
entry gates open on the tail entry alone, so the issue is off every gate
enable. No register, port or cycle changes: every bench run passes, the ECO
bench passes on the patched copy (714 packets/kcycle on the five-packet
loop), and mutants and coverage pass as in CI. The proof of the release 1.2
netlist against the restructured RTL was equivalent until the queue's gates
changed; after that change the proof names exactly the six gate enables and
ends undecided, since the free entries' fields then differ, so the bench
alone covers that step.

The figures of the placed runs are the ECO trial's (``make eco-trial``), on
the placement's wire estimate with ideal clocks. Run p10 is the reference:
on the base of release 1.2 with the kept loop-end term the issue's join was
needed by 7.99 ns.

Placement trials
----------------

p11
  The restructured RTL as written. Synthesis folded the issue back into the
  registers' enable logic: the aligner's block register still had twelve
  gates (3.05 ns) after the issue's root, which was needed by 8.71 ns.
  Starting utilization 46.5%.

p12
  Both cases' next values kept as nets, with the kept loop-end term. The
  root was needed by 8.16 ns. The worst ends were the fetch control's packet
  ids, whose incrementers had taken the issue into their carry logic, and
  every end waited for a ten-level fan-out tree of 2.4 ns to some 1,200
  register selects. Worst slack behind the root by unit: fetch control
  0.647 ns, loop-exit table 1.027, refill 1.275, aligner 1.551 ns.
  Without the term the split rule found no net that carries ``reach_one``.
  Starting utilization 47.6%.

p13
  The incremented ids kept, the issue a named net at the top, and a
  layout-only bound of 10.2 ns (10.7 ns on routed wires) through it. The
  named net was needed by 9.74 ns, but synthesis had built a second copy of
  the issue for the aligner's own 59 registers, needed by 8.72 ns. With the
  term the rule took 21 cells and arrived by the estimate at 7.25 ns.
  Without the term (K4) the rule rebuilt the loop-end bit from the
  instruction starts in 125 cells and entered at a net of 8.55 ns, so the
  term is kept. Starting utilization 47.8%.

p14
  The issue kept at the aligner's output, one net for every select. It
  arrives at 7.15 ns and is needed by 9.51 ns, 1.52 ns later than p10. The
  rule (11 cells) enters after the issue's first buffer, needed by 9.78 ns,
  with its inverting last gate placed beside the root.

Routed bases
------------

r27
  The base of p13. Global routing stopped (GRT-0116): 1,539 nets must
  cross the bank 2 column against 1,253 tracks, up to 151% near
  (2235.6, 372.6) um. After global placement the cells fill 56.2% of the
  placeable area (r23: 54.2%), and the channel's hottest cut carries 81% of
  its tracks at placement (r23: 74%).

r28
  The base of p14 without the loop-exit table's kept cases. Global routing
  stopped: 1,003 nets must cross into the east end against 739 tracks.

r29
  The base of p14 without the issue bound. Global routing ended congested
  (overflow of 22,747 tracks; r23 left 27,774 at the same step and routed),
  so the bound is not what crowds the layout. It was stopped before the
  detailed route. A lower placement density (0.56) was refused by the
  placer, whose least feasible density is 0.6125 in this outline.

r30
  The base of p14. It routed, passed the repair and the clock balance, but
  the antenna stage left three shorts at the corner of bank 3's north macro
  (met1 and met2 at (2236.7, 682.5) um), and three further detailed routes
  left them. A reroute of the nets that the report names, run by hand on the
  routed database outside the flow, left two. Extraction refuses a layout with shorts, so no routed timing
  was taken. The clock balance ended with the SRAM and fetch-buffer clocks
  0.356 ns apart at ss, against 0.3 ns.

============================================ =========== ========== ==========
figure                                       p10 / r23   p14 / r30  target
============================================ =========== ========== ==========
issue's root needed by (placement, ideal)    7.99 ns     9.51 ns    +1.5 ns
rule cells (e13 on r26)                      25          11 (trial) 150
starting utilization                         46.2%       47.6%      46 +/- 2
cells after global placement                 54.2%       56.3%
hottest channel cut at placement             74%         81%
routed design-rule violations                0           3          0
SRAM and fetch-buffer spread at ss (balance) 0.251 ns    0.356 ns   0.3 ns
============================================ =========== ========== ==========

Outcome
-------

The round moves the issue's required time later by 1.5 ns at placement.
K1 asked for that on the routed base, which was not reached, because the
restructured base does not route cleanly in the released outline: the two copies of the next-state logic and the muxes add
1.4 points of utilization where the east end of the channel had the least
room. The new base did not sign off, so main is back on the base of release
1.2 (commit ``0b35edc``), and the ECO stage keeps the inverted form of the
rule for a base that holds the loop-end net. The commits of the round are
``79da8f4`` to ``79c98a2``. A fresh build of commit ``649adec`` gave the
release's final DEF byte for byte (SHA-256 ``87fddc7f...19db7fc9``), and its
ECO stage gave that of e08 (``c3e12fe4...89fb41e``, 17 cells added).

Not run: a whole sign-off of any new base, the ECO on a routed new base, the
project's own scripts on r30, and a placement of p14 with the fetch buffer's
and issue queue's cells moved west to relieve the east end.
