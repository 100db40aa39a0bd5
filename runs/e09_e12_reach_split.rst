e09 to e12: the two-credit rule split by the reach
==================================================

The two-credit rule is ``issue = run & ~queue_full & filled_ok &
~(credit_short & ~error_packet & any_loop)``. The cone of e06 took the error
term after the reach, so every form before these runs had the reach, the
error, the rule and the entry gates in series. Both ``filled_ok`` and
``error_packet`` are late only because they read ``reach_one`` and
``reach_two`` (11.32 and 11.19 ns at ss on w06). The window flags that they
combine are early (7.25 to 7.91 ns), and ``reach_two`` implies
``reach_one``.

The form
--------

In each of the three reach cases the credit and error part of the rule is a
constant of the window: m0 = ``credit_short & ~window_error[0]``, m1 adds
``~window_error[1]`` and m2 adds ``~window_error[2]``. Since m2 implies m1
and m1 implies m0, the part is one o211ai whose last inputs are the reach
bits::

    part = ~((reach_one | ~m0) & ~(~reach_two & m1) & ~m2)

``error_packet`` (12.04 ns) leaves the rule. The loop-end bit, which
arrives last, is built as in e06 from the instruction starts and the
halfwords' loop-branch bits, in two halves, each NANDed with the part in one
o31ai. Both halves join the three gates behind the partial issue as two
more inputs (``nand2`` to ``nand4``, ``nor2`` to ``nor4bb``), so the rule
adds one gate after the loop-end bit. The filled term stays where it was in
the base, whose reach selects are already the issue's last inputs.
``ECO_RULE=split`` builds this form; the stage checks every endpoint on the
random and the shaped patterns, and the sign-off proves it equal.

The implementation follows what e06 lost to its layout:

* each term stands beside its instruction start, and each halfword bit is
  taken from the copy nearest to it; an AND of far bits stands beside them,
  so that one wire leaves a far copy;
* each new cell is sized for its load (pins and the wire estimated from
  its place), and a gate over 40 fF, or over 20 fF where three or four
  transistors stand in series, drives it through a buffer of its own;
* a base net over 300 um from its new load reaches it through a buffer of
  the patch's own beside its driver, sized for the wire;
* the three join gates keep their names and places where they fit;
* the repair holds the rule's cells and nets, and a late base driver of a
  rule input near its new load takes the next drive in place where that
  fits (``_35167_`` and two inverters in e10), since a repair buffer costs
  such a path about 0.5 ns; the forms' other nets are repaired with a third
  of the slew limit in hand, since the estimate reads the far wires short.

Runs
----

All four were signed off whole (``signoff run signoff/ifu_eco.toml -D
layout=... -D rule_except=u_issue_queue.credit_return_q*``, not recorded).
These forms keep ``_28249_``, so its ``except`` entry is replaced by the
credit return register, which every form adds.

e09
  The form with its cells placed, sized and held for the repair, and the
  halves buffered, but the far bits and the credit comparison left to the
  repair, which put a 0.76 ns buffer on the worst far bit. 82 cells for the
  rule. This state of the stage was not committed; e10 supersedes it::

      SIGNOFF FAIL ifu_eco (not signed off): 26 passed; failed: frozen, electrical, goals, record; open: slack
          fail slew/func/ss_100C_1v60: 165 pins over; worst eco_cell_22/Y 1.111 ns (at most 0.75)
          fail setup/func/ss_100C_1v60: -2.6536 ns (at least 0), ... 1503 of 21330 endpoints miss
          fail placement: 2 changes: _28261_ (was 1179.44 573.92 MX, is 1176.22 573.92 MX), _33083_ (...)
          fail eco_cells_added_or_moved: 151 (at most 150)

e10
  The scripts of commit ``3011904``: the same form with the patch's own
  buffers for far copies and long wires,
  the credit comparison placed and sized as well, the late starts entering
  their terms without an inverter, and the repair margin of a third. 98
  cells for the rule, 26 of them buffers for far copies::

      SIGNOFF FAIL ifu_eco (not signed off): 26 passed; failed: frozen, electrical, goals, record; open: slack
          fail slew/func/ss_100C_1v60: 7 pins over; worst _35167_/Y 0.8163 ns (at most 0.75)
          fail setup/func/ss_100C_1v60: -2.3478 ns (at least 0), u_fetch_ctrl.current_q[13]$_DFF_PP0_/Q to
          u_fetch_ctrl.wait_block_q[6]$_DFFE_PP0P_/D; 1987 of 21330 endpoints miss, by 1328 ns in all
          fail placement: 2 changes: _28261_ (was 1179.44 573.92 MX, is 1177.6 573.92 MX), _33083_ (was
          1183.58 576.64 R0, is 1183.58 571.2 R0)
          fail eco_cells_added_or_moved: 166 (at most 150)

e11
  The rule entering at the issue's fan-out frontier (``ECO_RULE=frontier``,
  scripts of commit ``3011904``).
  The stage pushes the entry through each gate that passes the rule
  unchanged and widens whatever it meets with a cell of the library found by
  truth table. The issue net's own first gates number 51, behind its buffer
  tree, so that frontier is out of reach. The latest entry within reach
  (four gates at most past a net) is the other partial issue
  ``net14687`` with one more level on the fetch control's side:
  ``_28261_`` (two ``nand4_4``), ``_28424_`` (``nand2_4`` to ``o31ai_4``,
  with the rule's own halves) and ``_33084_`` (``a21o_1`` to ``a41o_1``),
  required 11.73 ns against 11.61 ns::

      SIGNOFF FAIL ifu_eco (not signed off): 26 passed; failed: frozen, electrical, goals, record; open: slack
          fail slew/func/ss_100C_1v60: 6 pins over; worst eco_cell_103/A 0.8213 ns (at most 0.75)
          fail setup/func/ss_100C_1v60: -2.5916 ns (at least 0), ... 2053 of 21330 endpoints miss, by 1584 ns in all
          fail placement: 3 changes: _28261_ (...), _28424_ (...), _33084_ (...)
          fail eco_cells_added_or_moved: 172 (at most 150)

e12
  e10's form with the scripts of commit ``daa7570``: a late base driver of a
  rule input takes stronger drives until its estimated slew is 0.3 ns, and
  stays as it was where the stronger cell does not fit (``_35167_`` among
  them, which then takes a repair buffer)::

      SIGNOFF FAIL ifu_eco (not signed off): 26 passed; failed: frozen, electrical, goals, record; open: slack
          fail slew/func/ss_100C_1v60: 3 pins over; worst eco_cell_10/B 0.7756 ns (at most 0.75)
          fail setup/func/ss_100C_1v60: -2.3558 ns (at least 0), ... 1982 of 21330 endpoints miss, by 1327 ns in all
          fail placement: 2 changes: _28261_ (...), _33083_ (...)
          fail eco_cells_added_or_moved: 167 (at most 150)

  A trial of the same with the repair's slew margin back at a fifth (not
  signed off) added 11 cells fewer and left 10 slews over the limit after
  the flow's own route, so the forms keep a third.

Equivalence, RTL and gate-level simulation, DRC, LVS, antennas, IR drop,
hold and the five-packet loop goal (714) pass in all four. The widened
join gates are wider than the gates that they replace, and the legalizer
moved two (three in e11) by 2 to 5 um, so the frozen placement fails on
them; a released form would name them in ``except``.

==================================== ========== ========== ========== ========== ==========
figure                               e08        e09        e10        e11        e12
==================================== ========== ========== ========== ========== ==========
form of the rule                     base's net split      split      frontier   split
setup WNS at ss (sign-off)           -4.397 ns  -2.654 ns  -2.348 ns  -2.592 ns  -2.356 ns
endpoints that miss                  634        1,503      1,987      2,053      1,982
aligner loop (``make loop-slack``)   -2.776 ns  -0.132 ns  -0.055 ns  -0.197 ns  -0.064 ns
cells added or moved (sign-off)      17         151        166        172        167
slews over 0.75 ns                   0          165        7          6          3
base cells moved by the legalizer    0          2          2          3          2
equal to the revision                yes        yes        yes        yes        yes
==================================== ========== ========== ========== ========== ==========

The loop slack is ``make loop-slack`` (``scripts/loop_slack.tcl`` in
OpenROAD on the final DEF) on the sign-off command's extraction at ss. It
reads e08 at -2.776 ns and the base at +1.320 ns, as recorded at e03 and
r23. The aligner loop itself is now within 0.06 ns of closing in e10; what
misses is the issue's fan-out into the fetch control, which has less time
than the loop.

The worst path of e10
---------------------

From ``python3 scripts/path_stages.py --report
build/signoff/ifu_eco_split2/timing/func/ss_100C_1v60/setup.rpt --def
build/eco/split2/6_final.def``, the rule's stages with the wire span of each
output net, beside a bound of 0.25 ns per gate with no wire and no buffer
from the same input arrival:

============== ========== ====== ======= ======= ======== ======== =========
cell           master     fanout load fF wire um delay ns arrival  bound
============== ========== ====== ======= ======= ======== ======== =========
``_34493_``    inv_2      5      58.7    188     0.547    10.973   10.973
eco_cell_110   and4bb_2   1      16.0    12      0.700    11.672   11.223
eco_cell_212   buf_16     2      175.2   653     0.321    11.993   (none)
eco_cell_118   nand4b_1   1      6.4     9       0.446    12.439   11.473
eco_cell_166   nand4_2    1      8.8     5       0.335    12.774   11.723
eco_cell_194   o31ai_4    1      14.9    25      0.471    13.245   11.973
eco_cell_196   buf_12     4      129.7   441     0.421    13.666   (none)
``_28411_``    nor4bb_2   1      4.9     5       0.594    14.260   12.223
============== ========== ====== ======= ======= ======== ======== =========

``_34493_`` is a halfword bit of a window block whose only copy stands
0.65 mm east of the aligner; the AND of the far bits takes it there and one
buffer carries the result to the term. ``_28411_`` feeds the fetch
control's wait register through nine more gates (3.08 ns), whose base
arrival at ``_28411_`` is 11.87 ns against 11.95 ns required. The bound
reaches ``_28411_`` at 12.22 ns, 0.27 ns late, and the layout adds 2.0 ns to
it: 0.45 ns in the slow AND of inverted bits, 0.74 ns in the two buffers
over 1.1 mm, and the rest in loaded gates.

Why it misses
-------------

The split takes the error term off the path, as intended: the part from the
reach bits is ready by about 11.6 ns. What is left is the loop-end bit. Its
latest inputs, the instruction starts (10.5 to 10.9 ns) and the loop-branch
bits of the upper halfwords, whose copies lie 0.5 to 1.1 mm east (26 of
them needed a buffer), arrive at 10.9 to 11.0 ns, and four gates and about
0.5 to 1.1 mm of wire follow them to the gates behind the partial issue,
where the fetch control needs the rule by about 11.75 ns. Even unloaded
gates without wire miss there by about 0.3 ns. The form also needs 166 cells
against 150, because the far copies need their own wires.

Not checked: the layouts were not timed at the fast corner beyond
sign-off's hold check; the frontier was searched four gates deep only; the
membership form was not built.
