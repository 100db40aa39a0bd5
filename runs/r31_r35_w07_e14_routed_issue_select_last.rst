r31 to r35, w07 and e14: the issue selecting last, routed
==========================================================

The base in which the issue selects last (p14, r30) was taken back up on its
own branch (commits ``9ce4398`` to ``e6fadda``), with the released die and the
leaf-slew rule of the clock balance. r30 had stopped on three shorts at the
corner of bank 3's north macro and on a clock spread of 0.356 ns at balance.
This round found the cause of the shorts, routed the base without violations,
and ran its whole sign-off and the ECO revision on it. A fresh build of
``c324c63`` gave the release's final DEF byte for byte (SHA-256
``87fddc7f...19db7fc9``). The base missed checks
that the release passes, so main is back on the base of release 1.2.

The corner of bank 3's north macro
----------------------------------

The shorts sat at (2236.7, 682.5) um, on the met1 and met2 tracks between the
macro's outline and its own obstruction and in the halo beside it. That corner
is where the east north gap meets the channel. The nets in the shorts were
dispatcher lanes on their way from the queue's storage beyond the gap to the
pins in the gap. From the layout and the route's reports:

* r30's global route put 30 horizontal and 25 vertical nets into the two
  gcells at the corner, against capacities of 19 and 3 (the macro fills most
  of the second one). The channel's top row of gcells from x = 2200 to 2270
  um was 50 to 70% over its horizontal capacity.
* The router's mend of the markers (run on a copy of r30's final database)
  gave up. Windows of three and six pitches round each marker held 17 to 26
  nets, which the tracks there cannot carry with the jogs that the turn
  needs.

So the cause is the demand at the gap's mouth, not the macro's pins or the
antenna stage's cells, and not the router's effort.

r31
  r30's placement, with a rule that cut every macro corner beside a gap to
  20% of its global-route capacity within two gcells. The global route
  stayed saturated there (30 and 25 nets against a capacity of 2), and the
  route stage ended with two shorts at the same two places as r30. The rule
  was taken out (``acc1b85``).

Room at the east end of the channel
-----------------------------------

The channel's cut at bank 3's west edge carried 963 nets (80% of its tracks)
on r30's placement, 700 of them the issue queue's, while the cuts at the west
gap carried 32%. We measured where the round's extra area lies by
synthesizing each changed unit alone for area, before and after the round:

============== ================ =============== ===========================
unit           area added (um2) e13's ends      note
============== ================ =============== ===========================
loop-exit table +6,790           320
fetch control   +3,080           163
aligner         +1,510           54
refill          +360             24
issue queue     +80              22
fetch buffer    +40              7
cache control   -660             2
============== ================ =============== ===========================

Nearly all of the added area is in the two units that hold 483 of e13's 594
failing ends, so keeping the doubled form only where those ends need it
would return less than 2,000 um2 (0.25 points of utilization). It was not
built.

r32
  Routability-driven global placement. The placement and its cuts were those
  of r30 (963 nets at bank 3's edge), since the placer already makes room
  for routes unasked.

p15
  The channel beyond the east gap held to 55% density while global
  placement runs, at the released target density of 0.62. The placer
  refused it: its least feasible density became 0.6604.

r33
  The same cap with the target density raised to 0.67, which the cap needs.
  The loop-exit table packs tighter in the west, and the queue's nets across
  bank 3's west edge fell from 700 to 340. Most of the queue's storage
  stays beyond the gap (61% of its registers' area), so the cap acts by what it keeps
  out of the east end, not by moving the storage. The first detailed route
  ended with no violation (r30: 790 after the first call). The antenna stage
  then stopped on a tie cell left driving a net with no wire: one SRAM
  port-1 pin already had a tie of its own under a net name that the stage
  did not know, and the stage moved it to a new tie. The stage now leaves
  such a pin alone (``4220606``), and r33 reached its final DEF.

================================= ============ ============ ===========
figure                            r23          r30          r33 to r35
================================= ============ ============ ===========
starting utilization              46.4%        47.9%        47.9%
cells after global placement      54.2%        56.3%        56.0%
hottest cut (cut-demand script)   74% (2242.0) 80% (2242.0) 65% (2135.6)
cut at bank 3's west edge         896 nets     963 nets     683 nets
global-route overflow (tracks)    26,995       24,634       19,178
violations after the first route  436          790          0
routed design-rule violations     0            3            0
================================= ============ ============ ===========

The clock balance
-----------------

Round 3 left the SRAM and fetch-buffer spread at 0.291 ns on r33's tree. Two
forms of a fourth round were tried and neither helped:

* r33: a further delay on every early leaf. The delay cells come in steps of
  about 0.25 to 0.29 ns, so the bulk of the leaves moved past the latest
  ones (0.291 to 0.292 ns, port skew 0.330 to 0.364 ns).
* r34: earlier taps for the late leaves. Moving a leaf took away the delay
  cell in front of it, and others went early (0.291 to 0.338 ns, setup
  -0.236 ns on the flow's extraction).

r35 is r33 with three rounds (``e6fadda``). On sign-off's extraction its
spread is 0.295 ns at ss, 0.176 ns at tt and 0.136 ns at ff (limit 0.3 ns),
against 0.293 ns at ss in the release.

Whole sign-off of r35 (w07)
---------------------------

``SIGNOFF FAIL ifu``: 26 checks pass, among them bench, coverage, mutants,
equivalence, crossings, placement, routing, antennas, clocks, power, IR drop,
goals and LVS. Four fail::

  fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (514.82, 512.85) in ifu, (415.92, 485.65) in ifu
  fail slew/func/ss_100C_1v60: 17 pins over; worst u_issue_queue.g_entry[1].u_gate.u_cell/SCE 1.231 ns (at most 0.75), load_slew18277/X 1.122 ns (at most 0.75)
  fail setup/func/ss_100C_1v60: -0.14506 ns (at least 0), rdr_packet_id[3] to u_refill.buffer_line[11]$_DFF_P_/D; 31 of 21327 endpoints miss, by 2.118 ns in all
  fail recovery/shift/ss_100C_1v60: -0.11314 ns (at least 0), rst_n to u_issue_queue.lane_head_q[42]$_DFF_PP1_/SET_B; 10 of 949 endpoints miss

The record check fails as well, since the figures are those of another
netlist. The slews are the test-enable tree at the clock gates of the queue
and the fetch buffer (1.02 to 1.23 ns), which placement builds and keeps, and
two long lane nets. Their cause is the tighter packing of the rest of the
channel at 0.67. The project's scripts pass on r35: the floorplan check 13 of
13 (utilization 47.86%), scan shift through all eight chains, the clock
report and the four-state reset check in every order. The aligner's loop
reads +0.859 ns on w07's extraction (``make loop-slack``), against +1.320 ns
on w06.

The issue's required time
-------------------------

On w07's extraction at ss the issue's root (``_30997_/X``) arrives at
12.010 ns and its worst path through it meets the clock with 1.603 ns, so the
root is needed by 13.61 ns. e13 needed its join by about 11.68 ns. The
round's aim of 1.5 ns later is met on routed wires, by 1.93 ns. The worst
path through the root starts at a fetch-buffer flop and touches no SRAM.

The ECO revision on r35 (e14)
-----------------------------

The ECO stage (K3's form of the rule) used 1 spare cell and placed 11 new
cells, 19 cells added in all, none moved. Its whole sign-off gave
``SIGNOFF FAIL ifu_eco`` (26 passed): setup at -0.328 ns on 351 ends (e08:
-4.397 ns on 634 ends, e13: -1.393 ns on 587), the base's slews, shift
recovery and npc.2 pair, the record, and the frozen check, whose exceptions
name the spare cells and a gate of the release base. LVS, equivalence, the
bench and the gate-level simulation pass. The aligner's loop reads +0.275 ns
(``make loop-slack`` on e14's extraction), the first positive figure of the
revision. The worst path through the rule at ss:

====================================== ========= =========
stage                                  delay ns  at ns
====================================== ========= =========
clock to the fetch buffer's filled_q   4.590     4.590
aligner's loop to the issue's root     7.606     12.196
rule: and2_4, nand2_8, and2_4          1.439     13.635
issue's fan-out tree (six cells)       1.964     15.599
a22o_1 into the loop-exit table        0.448     16.047
required at the loop-exit table       15.720
====================================== ========= =========

The rule itself took 1.44 ns where K3 planned one inverting gate beside the
root, and the fan-out after it 2.41 ns. This is the best figure of the two-
credit rule so far.

Outcome
-------

The base routes clean in the released outline and gives the ECO the room
that the round aimed at, but its sign-off misses setup, shift recovery,
slews and two npc.2 spacings that the release passes. Main is therefore
back on the base of release 1.2 (commit ``c324c63``),
whose RTL, constraints, flow and ECO sources equal those of commit
``9f4879d``. The pending row gives these figures and the rule gets no
further form.

Not run: a further closure pass on r35 (routed repair of the lanes, sizing of
the test-enable tree, the npc.2 pair), a clean ``make signoff`` of the
branch, and the ECO's scripts on e14.
