r11: the 2.5:1 die, pin groups by interface and the channel's crossing demand
=============================================================================

This round started from the layout of r09 and changed the outline, the pin
plan and the placement of the big units, judged at placement and global
route. All runs use the frozen netlist of commit ``3e647d0`` (32,007 cells
after synthesis).

Outline
-------

The die of r09 was 2707.56 x 1096.16 um, 2.47:1, because the floorplan set
the core and not the die to 2.5:1. The floorplan now solves for the die:
with the die margins the core height is (W + 20.24) / 2.5 - 21.76 um for a
core width W, and the placeable area is solved for W as before. Whole rows
are taken first, then the die width that gives the aspect is rounded to the
site.

==================================== =================== ===================
figure                               r09                 r11 and later
==================================== =================== ===================
core                                 2687.32 x 1074.40   2706.64 x 1068.96
die                                  2707.56 x 1096.16   2726.88 x 1090.72
die aspect                           2.470               2.5000
die area, goal 2,955,000 to 2,985,000 2,967,918 um2      2,974,263 um2
channel between the macro rows       279.40 um           273.96 um
cells and taps before placement      46.2%               46.4%
==================================== =================== ===================

The floorplan check now holds the die to 2.5:1 within one site, and its self
test shows it failing on a die 20 um narrower.

Crossing demand
---------------

The channel's horizontal tracks are the scarce resource. Across a vertical
line through a macro column only the channel carries met1 and met3, so the
binding cuts lie just inside each column edge. ``scripts/cut_demand.tcl``
counts, for each such cut, the nets with pins on both sides, which is the
least number of tracks that the cut must give, and charges each net to the
unit of the first flop that its driver feeds. A gate is charged to the unit
whose flop it feeds, so the aligner's extraction and steering logic counts
as issue-queue demand. The cut has 806 met1 and 402 met3 tracks (1,208),
and global routing takes 45% and 10% of them for pin access.

The hottest cut of r09 lay at the east gap (901 nets at x = 2222.7 um, 73%),
where the aligner-to-queue logic and the queue met 196 of the 256
``dsp_slot_insn`` pins. That is where r10's placement change made global
routing fail (2,055 nets against 1,561 tracks across the gap's area).

We then grouped the pins by interface and tried to put the queue between its
pins and the aligner. Every plan that named the gaps moved the
fetch-buffer, aligner and queue complex (about 1,200 um of channel at 62%
density) to whichever end of the channel was free, so the hot cut only moved:

======= ================================================== ============== =====================
run     pin plan                                           hottest cut    global route
======= ================================================== ============== =====================
r09     pin placer's choice, old outline                   901 (73%)      routed, +0.243 ns
r11     lanes 0 to 3 west gap, lanes 4 to 7, other         1,024 (85%)    failed: 1,613 nets
        dispatcher pins and redirect middle, update east,                 against 1,278 tracks
        AXI4 middle south                                                 at bank 1's edges
p-a     all dispatcher and redirect pins in a middle gap   924 (76%)      not run
        widened to 40% of the gap width, update west
p-b     lanes 0 to 3 and update west, the rest middle      994 (82%)      not run
p-c     flops of the loop table, issue queue and fetch     n/a            placement stopped:
        buffer held to the columns by regions                             the tool takes the
                                                                          regions as fences
                                                                          (GPL-0302)
r12     pin placer's choice, new outline                   893 (74%)      routed, see r12
======= ================================================== ============== =====================

Figures are from ``cut_demand.tcl`` on each run's placed DEF. At r12 the hot
cut is the west gap (893 and 864 nets at x = 484.9 and 590.6 um), where the
queue and its lanes 0 to 3 meet.

Findings
--------

* The queue's pins are not what decides its place. The fetch buffer pulls the
  aligner, and the aligner pulls the queue, and the three stay together at
  whichever end of the channel the other units leave free.
* The demand at the hot cut is the aligner-to-queue logic and the queue
  itself (about 650 nets), whichever gap it sits at. Only a placement that
  keeps the 768-bit fetch-buffer-to-aligner bus and the queue's 6-entry
  storage inside one macro column would take it below two thirds of the
  tracks, and the placer's regions are fences that leave the units' logic
  outside, so this was not reached.
* The pin placer's own choice, which puts each pin next to its logic, is as
  good as any fixed plan that we tried, and it is kept: the north pins in the
  three north gaps, the south pins in the south gaps.

The channel therefore keeps no margin at its hottest cut (74% against 73% in
r09), and finding R2 stays open in the pending list with these figures.
