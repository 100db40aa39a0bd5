r52 to r68, w13 to w16 and e20: SRAM clock spread, port paths and the reset trees
==================================================================================

Release 1.3 signs off on the command (w12, e19) but its clock report fails
at ss: the SRAM ``clk0`` pins and the fetch-buffer flops spread by
0.343 ns against the 0.3 ns of the plan. This round looked for the cause of
that spread, tried to close it without taking the port paths' margin, and
protected the upper levels of the reset and test-enable trees against
crosstalk. Every run restarts from the placement of release 1.3
(``4_place.odb``, unchanged), with the RTL, die, macros, pins, grid and the
east-end cap kept. Runs r52 to r68 are layouts, w13 to w16 whole
sign-offs and e20 the ECO revision on r68. Figures marked "sign-off's extraction" come from OpenROAD's
extractor with the sign-off's rules and via resistances on the run's final
DEF, timed with the functional constraints read after the parasitics, as
the sign-off reads them. Paths that touch the SRAMs rest on their typical
view and are estimates.

Where the spread comes from (S1)
--------------------------------

On w12 each of the seven fetch-buffer clock gates drives 156 flops. The
flops hold words of every bank, so they stand beside their banks along the
whole channel (x = 727 to 2,349 um), and every gate is in the middle
(x = 1,208 to 1,224 um). Each gate's tree runs four to six levels across
1,600 um. The leaves themselves are tight (no leaf spans more than 0.01 ns),
but the leaves of one gate arrive up to 0.23 ns apart at ss: ``g_block[5]``
from 4.376 to 4.605 ns, ``g_block[3]`` from 4.327 to 4.553 ns. The two
extremes of the spread are both fetch-buffer flops (``g_block[4].data[25]``
at 4.262 ns and ``g_block[5].data[93]`` at 4.605 ns); the SRAM pins lie
between, at 4.280 to 4.581 ns.

The first fix at this cause copies every fetch-buffer gate once per column
of its flops before the tree is built (``flow/cts.tcl``, "CLOCK GATES BY
COLUMN"): the flops of a gate are split at the widest gap in x until no
column is wider than 300 um, and each copy takes the original's ``CLK``,
``GATE`` and ``SCE`` nets and stands beside its column. Each gate then has
six copies (42 in all), with 3 to 78 flops each. Equivalence, crossings and
the scan chains pass on the copies (w13, w14).

The second fix reads every arrival of the balance stage on the sign-off's
extractor (``flow/extract.tcl`` through ``flow/signoff_parasitics.tcl``), in
place of the layout tool's own, which had put the latest fetch-buffer leaves
up to 0.19 ns earlier than the sign-off's (r50). The balance's own figures
and the clock report now agree to 0.001 ns (r58: 0.324 and 0.323 ns). A
fourth round delays the early branches that the third leaves.

Spread at each corner on the sign-off's extraction (``make clock-report``
figures; w13 and w14 are the whole sign-offs of r58 and r59):

========= ======================================== ======= ======= =======
run       form                                     ss      tt      ff
========= ======================================== ======= ======= =======
w12       release 1.3                              0.343   0.228   0.150
r53       gate copies                              0.370   0.199   0.121
r55       spaced and repeated reset trees only     0.331   0.200   0.137
r56       copies, small columns joined, balance    0.337   0.203   0.138
          on sign-off's extraction
r58 (w13) copies, balance on sign-off's extraction 0.323   0.218   0.131
r59 (w14) as r58, four rounds, capture leaves      0.337   0.195   0.123
r60       no copies, as r59                        0.295   0.199   0.134
r61       as r60, capture aim 0.3 ns               0.295   0.198   0.134
r63       as r59, one extraction procedure         0.353   0.193   0.120
r64       copies of every clock gate               0.471   n/a     n/a
r68 (w16) as r63, trim, a delayed port register    0.351   0.196   0.121
========= ======================================== ======= ======= =======

The copies did not lower the spread. With them, the spread moves from the
gates' trees to the ungated tree, which reaches the east columns about
0.2 ns after the middle ones, and to the copies with three to five flops,
which the tree builder hooks late (r59: ``g_block[2]`` column 2 at
4.459 ns, the latest sink). Joining small columns to their neighbours gave
columns of 500 um and a routed spread of 0.82 ns (r56). Copying the issue
queue's and loop table's gates as well (117 copies, r64) made the balance
diverge (0.471 ns after four rounds, port skew 0.830 ns), so it was stopped
after the balance. The balance on the sign-off's extraction closed the
spread without copies: 0.295 ns at ss on r60 and r61.

Worst half-cycle path from an SRAM to the fetch buffer, on the sign-off's
extraction (estimates: SRAM typical view):

========= ================= ================= ================= =================
run       setup ss          setup ff          hold ss           hold ff
========= ================= ================= ================= =================
w12       +0.191 ns         +3.537 ns         +6.559 ns         +6.542 ns
r59       +0.090 ns         +3.501 ns         +6.923 ns         +6.659 ns
r60       +0.023 ns         +3.480 ns         +6.678 ns         +6.587 ns
r68 (w16) +0.055 ns         +3.515 ns         +6.880 ns         +6.647 ns
========= ================= ================= ================= =================

In each the worst setup path starts at the tag SRAM (``u_tag`` ``dout0[6]``,
the tag compare and way select) and ends at a fetch-buffer data bit.

Port paths and the mean arrival (S2)
------------------------------------

Input delays count from the mean clock arrival at the registers, and the
sign-off takes the capture clock early and the reference register late,
with no common-path credit for an input. On a tree of 4.2 ns at ss the two
5% derates take about 0.4 ns from every input path. The paths from
``rdr_packet_id`` are 38 cells and 5.1 ns of logic. Synthesis sees the
6.25 ns input delay on them: its own estimate of the worst, into
``u_aligner.block_q[6]``, starts at 6.294 ns and meets by 0.073 ns
(``synth_estimate.txt``), so the cone was built for the budget and has
nothing left for the tree.

Every change to the tree moved these paths. r55, which only rebuilt the
reset trees, put the refill unit's line buffer at 3.721 ns (early derate)
against a reference of 4.266 ns, and the paths missed by 0.16 ns in the
flow and 0.23 ns on the sign-off's extraction. The fixes, in order:

* Capture leaves (``flow/balance.tcl``, "PORT CAPTURE LEAVES"): a leaf
  with a register that captures an input path short of 0.1 ns, whose
  registers have the slack at their outputs, takes delay cells up to
  0.1 ns after the mean. Judged on every short endpoint, 120 issue-queue
  leaves moved too and the mean rose by 0.044 ns (r57), so the pass now
  looks only at paths from input ports (r59 on). A leaf that also drives
  fetch-buffer flops, SRAM pins or clock cells is left alone, because the
  delay would move them too.
* A higher aim of 0.3 ns (r61) moved the mean later (4.370 ns) and more
  paths failed (-0.31 ns), so the aim stays at 0.1 ns.
* The gate copies lowered the mean arrival: 3.896 ns at ss on w14 and w16
  against 4.155 ns on w12 (the sign-off's ``clock_latency_ns``), with the
  port skew at 0.351 and 0.345 ns against 0.346 ns. This is what brought w13 to +0.002 ns, where
  the same balance without copies (r60) missed by 0.27 ns.
* The layout tool's extraction read these paths about 0.09 ns shorter than
  the sign-off's (r59: +0.072 ns in the flow, -0.019 ns in w14). The last
  repair therefore sees the redirect and update inputs later than their
  budget (0.1 ns in r65), and a trim at the end of the antenna stage
  upsizes cells on the sign-off's extraction, in passes that are taken back
  when the new wires lose (``flow/antenna.tcl``).
* The trim reads the constraints again after the parasitics, because the
  port delays take their reference register when the constraints are read:
  on the reference of the first reading the worst path read +0.082 ns where
  the sign-off read -0.019 ns (r62).

Worst setup at ss on the sign-off's extraction, and the mean arrival of the
registers in the balance report:

========= ================ ============ ====================================
run       setup at ss      mean (ns)    worst endpoint
========= ================ ============ ====================================
w12       +0.009           4.198        ``rdr_packet_id`` paths
r55       -0.234           4.221        ``u_refill.buffer_line[12]``
r58 (w13) +0.002           4.123        met
r59 (w14) -0.019           4.089        ``u_fetch_ctrl.wait_addr_q[4]``
r60       -0.28            4.369        ``u_refill.ar_valid``
r61       -0.31            4.370        ``u_fetch_ctrl.wait_addr_q``
r63       -0.037           4.089        ``u_fetch_ctrl.current_base_q[13]``
r65       -0.022           4.089        ``u_fetch_ctrl.wait_addr_q[4]``
r68 (w16) +0.009           4.089        met
========= ================ ============ ====================================

On r65 the only failing end is ``wait_addr_q[4]``. Its path ends in two
``a22o_1`` (0.40 and 0.36 ns), which the trim does not upsize because a
larger ``a22o`` gains nothing on a 5 fF load. The trim took one cell a pass.
A larger margin in the last repair did not help (0.2 ns in r66, 0.3 ns in
r67: -0.023 ns). r68 gives that register alone a ``clkbuf_1`` ahead of its
clock pin, since its outputs had the slack and its inputs the hold margin
at ff, and the worst path went from -0.022 to +0.007 ns on the new wires
(+0.009 ns in w16). In r66 a trim pass that lost was swapped back and routed
again, and the worst path then read -0.154 ns: taking a pass back does not
restore its wires. No pass was taken back in r68.

Reset and test-enable trees (S3)
--------------------------------

The router's crosstalk estimate on w12 named three nets ahead of set or
reset pins, the worst ``rst_n_tree_net_5_115`` at 0.71 of the supply. That
net ran 1,500 um from a ``buf_16`` at the root in the south gap to the two
level-4 buffers at x = 784 and 1,708 um. The fixes:

* Every net above the leaf level of the ``rst_n``, ``preset_n`` and
  ``scan_mode`` trees gets a non-default rule of three times the layer's
  spacing (``flow/route.tcl``). Twice the spacing would not clear the next
  track on met2 and met4. Alone (r52) this left one net at 0.67.
* The last buffer stands among its loads, and repeaters carry the signal
  from the root through the south gap (``flow/signal_trees.tcl``).
* Above the leaf level, a load further than 300 um from its driver takes
  repeaters along the channel. Groups held to 500 um instead (r54) left a
  top net of 2,675 um (0.76), and repeaters every 400 um still left a net
  routed over 1,009 um (r56, r58: 0.62).
* A single point goes up a level instead of taking a buffer beside it
  (review item R4).

From r59 on no net is named by the estimate, in every run. The coupled
capacitance of the upper-level nets on the sign-off's extraction
(``scripts/tree_coupling.py``, which fails on a SPEF without tree nets):

=============================================== ================== ==================
upper-level nets (level 2 and above)            w12                w16
=============================================== ================== ==================
largest net                                     0.360 pF           0.155 pF
                                                (``rst_n`` top)    (``rst_n`` level 3)
coupled share of the largest net                0.47               0.34
largest coupled share on a net over 0.01 pF     0.63               0.53
                                                (``scan_mode``)    (``rst_n`` level 2)
nets named by the router's estimate             3, worst 0.71      none
=============================================== ================== ==================

The ``rst_n`` tree has 131 buffers in six levels on w16 (115 in five on w12).

The sign-off's routing check notes that nets with a non-default rule were
held to the LEF's spacing, so the rule itself is checked by nothing but the
router.

Whole sign-offs
---------------

========= =================================================================
run       verdict
========= =================================================================
w13 (r58) SIGNOFF FAIL: electrical (5 pins over 0.75 ns on one net,
          ``load_slew60375/A`` at 1.014 ns, a ``buf_4`` driving 900 um);
          slack passed at +0.002 ns; clock report 0.323 ns at ss
w14 (r59) SIGNOFF FAIL: slack (-0.019 ns, two ends from ``rdr_packet_id``)
          and record (excepted endpoints 16,978 against 16,976 recorded);
          every other class passed, equivalence included
w15 (r61) SIGNOFF FAIL: slack (-0.128 ns, 31 ends from ``rdr_packet_id``)
          and record; the clock report's spread is 0.295 ns at ss
w16 (r68) SIGNOFF PASS ifu (29 passed), run with ``--record``, which wrote
          the figures of ``runs/signoff.csv``; setup +0.009 ns at ss, hold
          +0.076 ns at ff
========= =================================================================

ECO revision and clean sign-off (e20, w17, e21)
-----------------------------------------------

The ECO stage built the revision on r68 by its script, unchanged: the rule
at the issue's root, 14 cells added and none moved, the credit return
register on a spare flop 22.3 um away, and its frozen exceptions (the
credit flops, the credit return register and the spare cells) matched by
name. Its whole sign-off with ``--record`` gave ``SIGNOFF PASS ifu_eco``
(30 passed, e20), setup +0.009 ns at ss, hold +0.076 ns at ff and the
five-packet loop at 714 packets per 1,000 cycles.

A clean ``make signoff`` of commit ``d6a50fe`` from a fresh clone, with an
empty HOME, took 57 minutes:

================================ ======================== ========================
item                             base (w17)               ECO revision (e21)
================================ ======================== ========================
final DEF                        r68's, byte for byte     e20's, byte for byte
sign-off command                 SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
setup at ss / hold at ff         +0.009 / +0.076 ns       +0.009 / +0.076 ns
floorplan check                  13 of 13                 13 of 13
scan shift                       8 of 8 chains            8 of 8 chains
reset check and power-up proof   pass                     pass
clock report at ss / tt / ff     0.351 / 0.196 / 0.121    0.356 / 0.196 / 0.119
                                 ns, fails at ss          ns, fails at ss
================================ ======================== ========================

The make target ends with an error because the clock report fails.

Outcome
-------

* Three fixes at the cause of the spread were built and signed off: the
  gate copies (r53, w13), the balance on the sign-off's extraction (r60,
  r61, w15) and the capture leaves with a fourth round (r59, w14). The
  spread met 0.3 ns only without the copies (0.295 ns), where the port
  paths missed by 0.128 ns (w15). With the copies the port paths close and
  the spread stays at 0.323 to 0.358 ns. The spread gets no further work,
  and its best figure and causes stand in ``signoff/pending``.
* r68 passes its whole sign-off (w16) with the spread at 0.351 ns, and
  carries the reset-tree protection. It is the base of release 1.4, with
  the ECO revision e20 on it.

Not run or not done
-------------------

* r63, r65 to r67 had no whole sign-off; their figures are on the
  sign-off's extraction as above. r68's figures before w16 are on the
  same extraction.
* r52 and r57 were not measured on the sign-off's extraction.
* The trim does not check hold after its swaps; the final stage reports
  hold on the flow's extraction only.
