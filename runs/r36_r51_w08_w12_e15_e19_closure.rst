r36 to r51, w08 to w12 and e15 to e19: closure of the base in which the issue selects last
==========================================================================================

The routed base of the last round (r35) missed its whole sign-off (w07) on
four classes: slews at the clock gates' test enables, recovery in shift
mode, two npc.2 spacings and setup from ``rdr_packet_id``. This round
restarted from that base's placement (``4_place.odb`` of r35, unchanged)
and fixed each class at its cause, with the die, macros, pins, grid and the
east-end cap kept. It also built the ECO's two-credit rule as one gate at
the issue's root. Runs r36 to r51 are layouts, w08 to w12 whole sign-offs,
e15 to e19 ECO layouts and their sign-offs. r47 is the base of release 1.3.

Test enable at the clock gates (Q1)
-----------------------------------

Placement builds the ``scan_mode`` tree and keeps it ``dont_touch``. The
tree builder then moved the clock gates towards their registers: on r35
four issue-queue gates moved by 220 to 660 um (``g_entry[1]`` from x = 1105
to 1762 um) after their enable buffers were fixed, so one SCE pin hung
1,291 um from its buffer. The 17 slews of w07 were all on that tree (the
SCE pins and ``load_slew18277``, one of its buffers). No functional lane
net was among them.

``flow/signal_trees.tcl`` now runs at the end of the clock-tree stage,
when every gate stands at its final place. It walks the tree from the
port buffer, takes every buffer down, and builds it again from the loads:
groups of at most 16 loads within 150 um, then 8 within 400 um, 6 within
800 um and 4 within 1,600 um, one buffer per group on the member nearest
the group's centre, sized from the pins and the half perimeter. The
tree's buffers and nets are kept. On r47 the tree has 10 buffers for its
19 loads, and no pin of it is among sign-off's slews.

Reset tree in shift mode (Q2)
-----------------------------

In shift mode ``scan_mode`` takes ``rst_n`` past its synchronizer to the
``clk`` side's 907 reset pins. On r35 that net ran from the bypass
multiplexer through 25 stages, most of them ``clkbuf_1`` and ``buf_1`` that
the repairs had added one by one (8.5 ns from the pin, w07: recovery
-0.113 ns). The same procedure now builds the trees of ``rst_n`` and
``preset_n`` from their bypass multiplexers, which are found as the
``S`` loads of the test-enable tree. The buffer in front of the
``axi_rready`` port buffer stays on the root, as placement built it, and
the multiplexers are sized to ``mux2_8`` and kept, because the routed
repair had taken one down to ``mux2_1`` (r36: 1.41 ns of slew at its
output). The rst_n tree has 107 buffers in five levels.

Recovery and removal on the flow's extraction, before (r35) and after
(r44, whose trees r47 keeps):

=============================== =========== ===========
check                           r35         r44
=============================== =========== ===========
func recovery, ss               +2.918 ns   +8.069 ns
func recovery, ff               +8.995 ns   +10.682 ns
func removal, ss                +0.353 ns   +0.814 ns
func removal, ff                +0.103 ns   +0.265 ns
shift recovery, ss              -0.198 ns   +4.977 ns
shift recovery, ff              +8.097 ns   +9.810 ns
=============================== =========== ===========

Removal in shift mode is not timed: the resets have no hold relation to
either clock (a false path in the common constraints), and the
synchronizers are bypassed. The router's crosstalk estimate still names
the tree's top net (``rst_n_tree_net_5_*``, up to 0.72 of the supply), which
no sign-off check covers. That is listed, not fixed.

npc.2 (Q3)
----------

Both markers of w07 were an ``and2_0`` abutting a ``buf_1`` on its left:

============ ================== ================== =========================
marker (um)  and2_0             buf_1              npc edges (um)
============ ================== ================== =========================
514.82,      ``_46307_``,       ``rebuffer5693``,  514.90 (and2_0, 0.16 inside
512.85       x 514.74           x 513.36           its edge), 514.74 (buf_1)
415.92,      ``_46751_``,       ``rebuffer12333``, 416.00 and 415.84
485.65       x 415.84           x 414.46
============ ================== ================== =========================

The two buffers were placement's repair buffers. The clock-tree stage's
legalization moved each ``and2_0`` next to one (``_46307_`` from
(513.36, 508.64) to (514.74, 511.36)), and the padding list, written by hand
after w02, held only the tie cell and ``o21ai_0``. ``flow/npc_padding.py``
now reads the cell library's GDS, abuts every pair of cells with npc in
both mirror states, and checks the spacing across the shared edge: 70
pairs fail, and ``and2_0`` and ``conb_1`` cover all of them. The stages
from the clock tree on pad those two. Placement keeps its own list, so that
its database is r35's. w08 to w10 have no npc.2 marker.

Setup from rdr_packet_id (Q4)
-----------------------------

The 31 ends of w07 start at ``rdr_packet_id`` and end at the refill unit's
line buffer, its state and the queue's lane valid bits. The worst path has
38 cells and 5.13 ns of cell delay. The delay on the wires at the input
pins adds 0.03 ns, and the largest fan-out is 13. The release's path to the
same register (w06) has 4.75 ns, with the capture registers 0.43 ns before
the mean clock arrival in both. The tighter packing therefore did little
to these paths. They are longer by logic: the round's refill unit keeps its
line buffer as plain flops behind two ``a22o_1``. The routed repair left
them short, because each further step gained less period than it cost in
area (RSZ-9933).

The capture registers are early mostly by the 5% derate. The capture clock
is timed early and the port budget counts from the mean of early and late,
so a register of 4.2 ns latency loses about 0.2 ns against the port. The
fixes, in order:

* The routed repair prices a percent of period at 20 percent of area
  (``tools/route_repair.tcl``).
* The antenna stage lowers its slew aim to 0.55 ns and runs the routed
  repair again after the diodes, which had cost the last paths 0.07 ns
  (r39).
* The balance's last round delays every leaf of registers more than 0.3 ns
  before the mean (r44).
* That last repair may swap the inputs of a gate (``tools/final_repair.tcl``,
  r45), which the earlier repairs leave alone.
* It keeps 0.3% of the period in hand for the fill (r47). The final stage's
  extraction, which follows the filler placement, had read the last paths
  0.037 ns later than the antenna stage's wires, and w10 missed by 2 ps on
  one end.

Two forms were tried and taken out. A pass that tried each cell of the last
paths at the next drive (r44b) made them worse once the cells were legalized
and their nets routed again, and one that only allowed a larger cell where
it fitted in place found no room beside any of them. The balance's last
round at 0.25 ns before the mean (r46) moved no further leaf and gave r45's
layout again.

=================== ============ ================ =======================
run                 flow, ss     session on the   sign-off
                                 final SPEF
=================== ============ ================ =======================
r35 (w07)           -0.235 ns    n/a              -0.145 ns, 31 ends
r40 (w08)           -0.070 ns    n/a              -0.029 ns, 10 ends
r44 (w09)           -0.019 ns    -0.055 ns        -0.049 ns, 13 ends
r45 (w10)           +0.033 ns    -0.004 ns        -0.002 ns, 1 end
r47 (w11)           +0.044 ns    +0.008 ns        +0.009 ns
=================== ============ ================ =======================

Clock balance (Q5)
------------------

The 57 delay cells of r37 took 0.17 to 0.38 ns at ss, by what each drove,
against the model's 0.25 ns (0.288 ns measured on r35). A single measured
step (0.29 ns, r37) left 0.358 ns. The model now takes 0.17 ns plus 20 ns
per pF of the clock input that the last cell of a chain drives, and 0.15 ns
for each cell before it. The last round used to delay every branch outside
the aim of 0.2 ns, which moved the bulk of the sinks and left new latest
ones (r38: 0.381 ns). It now delays only branches that start more than
0.25 ns before the latest sink, to the middle of that window and never past
the latest sink, and it delays leaves of registers that the earlier rounds
left early.

============ ======== ======== ======== =========== =========================
run          routed   round 2  round 3  port skew   note
============ ======== ======== ======== =========== =========================
r37          0.395    0.571    0.358    n/a         one step of 0.29 ns
r38          0.395    0.415    0.381    0.385       load model, old last round
r39          0.261    0.367    0.256    0.509       window of 0.25 ns
r40, r43     0.261    0.367    0.256    0.362       early port leaves
r44 to r47   0.261    0.367    0.256    0.351       early leaves at 0.3 ns
============ ======== ======== ======== =========== =========================

The figures are the balance stage's, at ss, in ns. Sign-off's spread at each
corner is in the table of w11 below.

Antenna ties on the release (Q6)
--------------------------------

The antenna stage of r33 moved an SRAM port-1 pin that already had a tie of
its own (``4220606``). In the release's balanced database (the fresh build of
``c324c63``, whose final DEF equals r23's) 52 of the 80 ``addr1`` pins are on
placement's ties, the rest share tie nets, and none stands alone on a tie
under another net name. r35 had one such pin (``u_data_w1_b1`` ``addr1[0]``).
The release's layout is therefore not affected.

The rule at the issue's root (Q7)
---------------------------------

The default ECO form maps the revision's synthesized logic onto the base
from two-input gates and joins it where it mends the most ends. In e14 it
joined after two inverters behind the root, so its last gate took the root's
nine loads, and the latest input (``_06825_``, the error term, 12.06 ns, which
shares the reach net with the root) passed all three gates. The form
``ECO_RULE=root``, now the default, swaps the root (``_30997_``, ``o21a_4``)
for its inverting twin (``o21ai_1``) and forms the issue in one ``a31oi_4``:
the error term on A1, ``u_aligner.any_loop`` and the credit comparison on A2
and A3, the inverted root on B1. The gate's function is checked against the
model of the packet walk, and the patch matches on 16,384 random and on the
shaped patterns.

e15, on r35, sign-off's slack and electrical checks only: 15 cells added,
none moved. The rule path has +1.136 ns at ss on sign-off's extraction
(e14: -0.328 ns). The remaining misses were the base's own, on the same 31
ends as w07.

========================================== ========= =========
stage of the worst path through the rule   e14 (ns)  e15 (ns)
========================================== ========= =========
clock to the fetch buffer's flop           4.590     4.590
loop to the rule's latest input            12.196    11.965
rule gates                                 1.439     0.408
issue's fan-out tree                       1.964     1.561
last gate into its register                0.448     0.412
required                                   15.720    15.482
slack                                      -0.328    +1.136
========================================== ========= =========

The ECO stage now opens the base's kept nets for its edits, since it replaces
flops on the reset tree, and keeps them again before its repair. The frozen
exceptions named the release's cells (``_28249_``) and failed on e14. A first
form named the root gate from the base's netlist, which failed on e17 as an
exception that matches no change, because the swap keeps the gate's name and
place. The exceptions are now the credit flops, the credit return register
and the base's spare cells (``spare_*``), one of which the new register takes.

e17 (on r45), sign-off's frozen, slack and electrical checks only: the
electrical check passes, and setup misses only on the base's end
(-0.0019 ns), with no miss of the ECO's own.

e18, on r47, whole sign-off: 14 cells added (three flops replaced, the
credit return register on a spare flop, the comparison, the swapped root,
the ``a31oi_4``, a buffer on the comparison's wire and three repair
buffers), none moved. Setup at ss is +0.008 ns and every check passes but
two. The slack check fails only because the pending row of the ECO's setup
now fails nothing and must be removed, and the record named the release's
figures. Both are mended in the repository. On e18's extraction the
aligner's loop reads +0.936 ns (``make loop-slack``), and the worst path
through the rule (a session on sign-off's parasitics at ss) is:

========================================== =========
stage of e18's worst path through the rule at (ns)
========================================== =========
clock at ``u_fetch_ctrl.current_q[1]``     4.474
loop to the error term (``_31485_``)       11.890
``a31oi_4`` (0.513 ns)                     12.403
issue's fan-out tree (six cells)           14.094
``a22o_1`` into ``target_base_q[8]``       14.540
required                                   15.365
slack                                      +0.825
========================================== =========

Whole sign-offs
---------------

w08 (r40): ``SIGNOFF FAIL``. The tree nets carried their buffers' names, so
the netlist reader refused the netlist (gate-level simulation, equivalence,
power, IR drop, structure and crossings) and 120 nets had no parasitics.
Besides that: eight slews of 0.76 to 0.83 ns on long lane nets at the east
end, setup -0.029 ns on 10 ends, and the record. DRC, LVS, antennas, routing
and the clocks passed.

w09 (r44): ``SIGNOFF FAIL``, 28 checks pass, among them DRC, LVS, the
electrical check, equivalence and the gate-level simulation. Setup misses by
0.049 ns on 13 ends, all from ``rdr_packet_id``, and the record.

w10 (r45): the same, with setup at -0.0018 ns on one end
(``lane_valid_q[4]``).

w11 (r47): ``SIGNOFF FAIL``, 29 checks pass, among them slack (setup
+0.009 ns at ss, hold +0.085 ns at ff), electrical, DRC, LVS, antennas,
equivalence, the gate-level simulation, power (94.0 mW) and IR drop
(0.035%). The record fails only because it named the release's figures
(cell area, synthesized cells, excepted ends). The aligner's loop reads
+0.935 ns on w11's extraction (r35: +0.859 ns).

The project's scripts on r47: the floorplan check passes 13 of 13, scan
shift passes on all eight chains, the four-state reset check passes in all
three orders, and the clock report fails at ss:

============ ============== ================================
corner       spread (ns)    limit 0.3 ns
============ ============== ================================
ss           0.343          fails by 0.043 ns
tt           0.228          0.072 ns in hand
ff           0.150          0.150 ns in hand
============ ============== ================================

The balance stage read the same tree at 0.256 ns on the layout tool's own
extraction. Sign-off's extraction, which is OpenROAD's on the written DEF,
puts the latest fetch-buffer leaf (``g_block[5]``) 0.19 ns later and the
earliest (``g_block[4]``) 0.11 ns later. The tree does not change after the
balance (0.257 ns on its database, 0.259 ns on the antenna stage's). Two
forms that read sign-off's extraction in the balance (``flow/extract.tcl``,
kept out of the release) were tried on the same routed database:

* r48, three rounds: 0.337 ns routed, 0.622 ns after round 1, 0.331 ns after
  round 3. The first round's delays leave one ``g_block[5]`` leaf 0.2 ns
  after the others, and later rounds only delay, up to that leaf.
* r49, a fourth round of the last round's rule: 0.317 ns.
* r50, rounds 2 to 4 without the first round's taps: 0.493 ns after round 2
  and 0.315 ns after rounds 3 and 4. The earliest sink's leaf spans 0.15 ns
  itself, so even one delay cell (at least 0.21 ns) would push its latest
  sink past the latest of the spread.
* r51, as r50 with a later tap for a leaf too wide for a delay cell:
  0.244 ns after round 4, and 0.249 ns on OpenROAD's extraction of the
  final DEF, within the limit. But the mean arrival moved later with the
  delayed leaves, and the paths from ``rdr_packet_id`` to the refill unit
  and the lane valid bits then missed setup by 0.145 ns in a session on that
  extraction (flow's final report: -0.169 ns). It was not signed off or
  released.

The delay cells of r48 took 0.24 ns ahead of another delay cell, 0.21 ns
ahead of a ``clkbuf_4``, 0.24 ns ahead of a ``clkbuf_8`` and 0.31 ns ahead of a
``clkbuf_16`` on sign-off's extraction, within 0.03 ns of the model. The
first round's tap moves and the spread inside single leaves are what the
spread needs, and r51 shows that closing it moves the mean arrival that the
port budgets count from, so the balance and the input paths from
``rdr_packet_id`` must be closed together. The row stands in
``signoff/pending``, with the half-cycle paths that it protects met in w11
and e18.

Clean sign-off (w12, e19)
-------------------------

A clean ``make signoff`` of commit ``0b4961c``, from a fresh clone, rebuilt
the final DEFs of r47 and e18 byte for byte (SHA-256 ``567e08d7...`` and
``694c096a...``) in 55 minutes::

  signoff: ifu SIGNOFF PASS ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: ifu_eco SIGNOFF PASS ifu_eco: 31 passed; not applicable: rebuilt, levels, faults
  FAIL  spread_ss_100C_1v60: 0.343 ns from u_fetch_buffer.g_block[4].data[25]$_DFF_P_/CLK (4.262)
        to u_fetch_buffer.g_block[5].data[93]$_DFF_P_/CLK (4.605), limit 0.3 ns

The floorplan check (13 of 13), scan shift (8 of 8) and the four-state
reset check pass on both layouts, and the clock report fails at ss on both.

Outcome
-------

The base of release 1.3 is r47: the flow of commit ``48e39a4`` on the RTL of
the round in which the issue selects last. Its ECO (e18) closes the
two-credit rule. Both give ``SIGNOFF PASS`` in the clean run (w12, e19). The
SRAM spread at ss stays open in the project's own clock report, so neither
revision is signed off by the project's rule. Release 1.2 stays described in
the release notes.

Not run or not done
-------------------

* Reviewer findings R4 (a single load passed up a level without a buffer of
  its own) and R5 (0.15 ns for the inner cells of a delay chain) were built
  and run on another route (r41, r42), which missed setup by 0.24 and
  0.37 ns. They are not in the released scripts. The model's 0.21 ns for an
  inner cell is nearer sign-off's 0.24 ns than R5's 0.15 ns.
* The crosstalk estimate on the rst_n tree's top net is not covered by any
  check.
