r24 to r26 and e13: a base that holds the loop-end term early
==============================================================

Every form of the two-credit rule on the base of release 1.2 (e06, e10,
e11) rebuilt the packet's loop-branch term from the instruction starts and
from halfword copies far east of the aligner, because the base's own term
fed only the queue's loop-end field and arrived at 14.32 ns. These runs
move the term into the base. The aligner forms it per instruction and
selects it by the packet's last instruction, as ``next`` is selected, and
keeps it as a net of its own (``u_aligner.any_loop``, without the error
term). ``q_loop_end`` is ``~error_packet & any_loop`` as before, so no cycle
changes, and every testbench run and the ECO revision's testbench pass on
it (714 packets/kcycle on the five-packet loop). A bound in a layout-only
constraint file (``set_max_delay -through`` the net, never read by
sign-off or the hand-off views) holds the net early.

The figures of the placed runs are on the placement's wire estimate with
ideal clocks (``make eco-trial``). Routed figures are on the sign-off
command's extraction at ss, with the clock tree's 4 ns of insertion.

Placement trials
----------------

p09
  The term as ``|(member & loop_at)`` and no bound: the net arrived at
  10.08 ns against ``reach_one`` at 6.84 ns. The change's review (row J1)
  asked for the per-end form, which gave 10.09 ns, the same without a
  bound.

p10
  The per-end form with a bound of 7.4 ns: the net at 5.96 ns,
  ``reach_one`` 6.89 ns, ``reach_two`` 6.57 ns. The trial patch placed the
  rule's allow at 7.14 ns against 7.99 ns required at its join, with 13
  gates, 1 register and 3 swapped gates. The aligner loop read +1.628 ns
  (+1.522 ns without the bound).

Routed bases
------------

r24
  The bound of 7.4 ns through the routed repair as well. The repair's
  rounds stopped at -0.412 ns on the bound (queue entry
  ``g_entry[2].stored[1]``, the loop-end field), round 12 was taken back
  and 7 design-rule violations stayed, so the route stage failed.

r25
  The bound before routing only. The layout routed (flow's setup -0.005 ns
  at ss), but the net arrived at 11.91 ns against ``reach_one`` at 11.06 ns,
  since the estimate had read the window wires behind it 1.9 ns short. The
  patch's estimate put the allow at 12.41 ns against the issue's 12.03 ns.

r26
  7.4 ns before routing and 7.9 ns for the routed repair, which then ended
  its rounds at +0.160 ns. The net arrives at 11.17 ns, ``reach_one`` at
  11.13 ns and ``reach_two`` at 10.78 ns. Its whole sign-off (not
  recorded) fails on two items that w06 passed::

      SIGNOFF FAIL ifu (not signed off): 27 passed; failed: clocks, goals, record
          fail slew/func/tt_025C_1v80: 185.74 ps (at most 150), spare_issue_queue_0_sdfrtp_1_2/CLK; 7 of 7008 pins over
          fail die_area_um2/max: 2.9892e+06 (at most 2.985e+06)
          figures: synth_cells=32059 setup_slack_ns=0.16816 hold_slack_ns=0.07827 power_mw=93.409

  ``record`` fails because the figures differ from the recorded w06, as
  any unrecorded run does. The die grew because the 46% starting
  utilization sizes the core from the new netlist's cell area, and the
  spare flops' clock leaf took a longer wire in the new placement.

e13: the split rule on r26
--------------------------

With the base's net the rule is one nand3 (credits, the first block's
error and ``any_loop``) and one a221o whose reach inputs come last,
joined as one more input of the issue's gate ``_28363_`` (``and3_2`` to
``and4_2`` in place). The ECO stage added 25 cells, moved none and removed
3 (the credit flops that it replaces), and every endpoint matched the
revision's netlist. The flow's own extraction reads setup at ss at -1.562
ns (TNS -416.6 ns). The sign-off command's slack and electrical checks
(``signoff run signoff/ifu_eco.toml -D base=build/r26 -D layout=build/e13
-D rule_except=u_issue_queue.credit_return_q* --only slack,electrical``)::

      FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 13 pins over; worst eco_cell_8/B1 1.076 ns (at most 0.75)
      OPEN  slack        44 of 45 items passed
          fail setup/func/ss_100C_1v60: -1.3927 ns (at least 0), u_fetch_ctrl.current_q[17]$_DFF_PP0_/Q to
          u_csr.count_pending[1]$_DFF_PP0_/D; 587 of 21330 endpoints miss, by 306.2 ns in all

The worst path of the flow's final report:

============== ========== ======= ======== ========
cell           master     load fF delay ns arrival
============== ========== ======= ======== ========
``_36988_``    nand3_4    23      0.155    11.203 (``any_loop``)
eco_cell_22    nand3_4    20      0.257    11.460
eco_cell_26    a221o_2    13      0.732    12.192
eco_cell_28    buf_12     124     0.332    12.524
``_28363_``    and4_2     24      0.717    13.241
============== ========== ======= ======== ========

The path ends at ``u_csr.count_pending[1]`` through the fetch control's
issue fan-out at 16.661 ns against 15.099 ns required. The rule takes 2.04
ns from the loop-end net to the join's output, where the join needs it
about 0.5 ns after the net: the a221o's internal inverter and weak output
(0.73 ns), the wire from the reach's driver to the join (a buffer of 0.33
ns), and the widened join in its base size (0.72 ns). Unloaded gates
without wire would still take about 0.75 ns for the two gates and the
wider join, so this form on this base misses by a few tenths of a
nanosecond at best.

========================================= ========== ========== ==========
figure                                    r23 / e08  r26 / e13  limit
========================================= ========== ========== ==========
base setup at ss (sign-off)               +0.113 ns  +0.168 ns  0
base hold at ff (sign-off)                +0.063 ns  +0.078 ns  0
base clock slew at tt                     133.8 ps   185.7 ps   150 ps
die area                                  2.974e6    2.9892e6   2.955e6 to 2.985e6 um2
aligner loop, base (``make loop-slack``)  +1.320 ns  +1.077 ns  0
loop-end term on the routed base          14.32 ns   11.17 ns
ECO setup at ss (sign-off)               -4.397 ns  -1.393 ns  0
ECO endpoints that miss                   634        587        0
ECO slews over 0.75 ns                    0          13         0
ECO cells added or moved                  17         25         150
========================================= ========== ========== ==========

Outcome
-------

The ready base did not sign off, and the rule on it still misses, so main
is back on the base of release 1.2: the RTL, the constraints and the flow
of commit ``cd44931``. The ECO stage keeps the early form (it acts only on
a base that holds ``u_aligner.any_loop``) and ``make eco-trial``. The
commit that built r26 and e13 is ``0c22e12``. Main's flow (commit
``bcfde8f``) rebuilt the base's final DEF byte for byte against a build of
``cd44931`` (SHA-256 ``87fddc7f...19db7fc9``), and its ECO stage rebuilt the
final DEF of e08 byte for byte as well (``c3e12fe4...89fb41e``, 17 cells
added), both from a fresh build folder.

Not run: a whole sign-off of e13 (only its slack and electrical checks), the project's own scripts on r26 and
e13, and a fix of r26's clock slew and outline. The next steps would be a
clock-leaf repair for the spare flops, a starting utilization taken from
the release's cell area, and for the rule an a221oi with an inverting join
placed beside the join, sized for the wire from the reach.
