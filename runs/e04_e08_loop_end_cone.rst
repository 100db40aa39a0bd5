e04 to e08: a fresh loop-end cone for the two-credit rule
==========================================================

The ECO revision misses setup because the two-credit rule gates the
aligner's issue decision with the packet's loop-end bit, and the only
loop-end net of the base (``_10464_``) was built for the queue's entry flops.
The earlier attempts (e01 to e03) changed the credit side of the rule, which
settles early, and every one took that net. These runs build the loop-end
bit again beside the issue decision, from nets of the aligner that arrive
early, as edits of the ECO stage (``ECO_RULE=cone``, ``eco/loop_end.py``).

Where the nets are
------------------

The ECO stage finds the nets by what they compute. A model of the aligner's
packet walk runs on the same random register values as the simulation of
the base netlist, and every net whose value matches a signal (or its
complement) carries it. The arrivals are those of the base of w06 at ss on
its own extraction (``reports/loop_end.txt`` of the ECO folder)::

    member[1..7]       8.27  8.51  8.75  9.26  9.26  9.70 10.10
    start[1..7]        7.35  7.60  8.23  8.21  8.69  8.94  9.97   (latest halfword)
    taken[1..21]       8.77 to 10.94 (taken[13] latest)
    window_error[0..2] 7.91  7.25  7.60
    reach_one          11.32      reach_two   11.19
    error_packet       12.04      loop_end    14.32 (_10464_)
    issue              12.01 (_03274_), required 12.06

The per-halfword loop-branch bit exists for ten halfwords only, at 10.19 to
11.86 ns, so the cone builds it from the window's halfword bits (6.1 to
10.7 ns, several only as copies 0.9 to 1.1 mm east of the aligner) or from
existing nets that AND some of them.

A first cone entered at the issue's own driver, the last gate before the
issue's buffer tree (required 12.06 ns). Random register values pass it, but
the sign-off's equivalence check found 2,559 registers different (e05), and a
second set of patterns (one-hot positions and window selects, filled blocks,
parallel bits and loop-branch opcodes mostly set) found 71 endpoints
different as well. The partial issue ``net6987`` also feeds two gates of the
fetch control whose functions take the rule, so the rule has to enter
before them: at the three gates behind ``net6987``, required 11.61 ns. The
stage now takes every net and the entry point only where both pattern sets
match, and checks every endpoint on both at the end.

Runs
----

e04
  The rule from ``taken[k] & loop_branch[k]`` over 22 halfwords, each
  loop-branch bit from two new four-input ANDs, an OR of four levels, the
  error and credit terms, entering at the issue's driver (nand2_8 to
  nand3_4). 86 cells for the rule and 93 repair buffers, 183 cells added
  against 150; six shorts in the incremental route; setup at ss -1.76 ns on
  placement estimates. Not equal to the revision (entry point, see above).
e05
  Existing partial ANDs of the halfword bits (49 cells), the driver split in
  two nand3_4 so that each drives half the tree, an a211o_4 at the end. 149
  cells added. ``signoff run`` (not recorded): FAIL on equivalence, RTL,
  gate-level simulation (the entry point), 62 slews over 0.75 ns, setup
  -3.389 ns on 2,220 endpoints.
e06
  Both pattern sets, entry at the three gates behind ``net6987``, complement
  starts through a NOR so that no late start passes an inverting input, and
  each new cell placed between the drivers of its inputs and the loads of
  its outputs. 68 cells for the rule, 64 repair buffers, 137 added or moved.
  ``signoff run`` (not recorded)::

      SIGNOFF FAIL ifu_eco (not signed off): 27 passed; failed: frozen, electrical, record; open: slack
          fail setup/func/ss_100C_1v60: -4.1954 ns (at least 0), u_fetch_ctrl.current_q[13]$_DFF_PP0_/Q
          to u_fetch_ctrl.wait_block_q[6]$_DFFE_PP0P_/D; 2269 of 21330 endpoints miss
          fail slew/func/ss_100C_1v60: 59 pins over; worst eco_cell_78/B 0.946 ns (at most 0.75)
          fail placement: 3 changes: _28411_ (removed), _33083_ (removed), _49971_ (moved 0.46 um)

  Equivalence, RTL, gate-level simulation, DRC, LVS, the cell goal (137)
  and the five-packet loop goal (714) pass.
e07
  The repair's own rule (``ECO_RULE=repair``, the default) on the placement
  rule of e06, signed off whole: 20 cells added, setup -4.229 ns on 634
  endpoints, and five pins of the rule at 0.80 ns of slew::

      SIGNOFF FAIL ifu_eco (not signed off): 28 passed; failed: electrical; open: slack
          fail slew/func/ss_100C_1v60: 5 pins over; worst eco_cell_16/B 0.8004 ns (at most 0.75)

  The placement rule was taken back (commit ``9b5950c``), so e06 rests on
  the scripts of commit ``1f6a99d``.
e08
  The ECO as released: the repair's own rule with the centroid placement,
  which rebuilds the final DEF of e03 byte for byte, signed off whole with
  the frozen placement and the loop-rate goal (``--record``)::

      PASS  frozen       8 of 8 items passed
              note: placement: frozen.except allows 4 changes
      PASS  goals        6 of 6 items passed
      SIGNOFF OPEN ifu_eco (not signed off): 29 passed; open: slack

============================== ============ ============ ============ ============ ============
figure                         e05          e06          e07          e03          e08
============================== ============ ============ ============ ============ ============
loop-end source                cone         cone         ``_10464_``  ``_10464_``  ``_10464_``
entry point                    issue driver ``net6987``  ``_03262_``  ``_03262_``  ``_03262_``
equal to the revision          no           yes          yes          yes          yes
setup WNS at ss (sign-off)     -3.389 ns    -4.195 ns    -4.229 ns    -4.397 ns    -4.397 ns
endpoints that miss            2,220        2,269        634          634          634
aligner loop (loop_slack.tcl)  -1.567 ns *  -1.536 ns    -2.871 ns *  -2.776 ns    -2.780 ns
cells added or moved           149          137          20           17           17
slews over 0.75 ns             62           59           5            0            0
============================== ============ ============ ============ ============ ============

The loop slack is ``scripts/loop_slack.tcl`` on the sign-off command's
extraction at ss, except where marked with an asterisk: the layouts of e05
and e07 were not kept, and their figures come from the flow's own
extraction, which read e06's loop 0.5 ns worse (-2.034 ns) than sign-off's.
The base's loop reads +1.318 ns on the same extraction.

A clean ``make signoff`` from a fresh checkout of commit ``ccb007d`` rebuilt
the final DEFs of r23 and e08 byte for byte and repeated both verdicts with
``record`` passing: ``SIGNOFF PASS ifu`` (30 passed) and ``SIGNOFF OPEN
ifu_eco`` (30 passed, setup open). The floorplan check, scan shift, clock
report and four-state reset check passed on both layouts.

Why the cone misses
-------------------

The rule needs the packet's loop-end bit, the reach into window blocks 1 and
2 (for the error term) and the credit comparison, and enters where the
partial issue has 11.61 ns. The instruction starts that the bit is built
from arrive at 10.5 to 10.9 ns for the upper halfwords, and the reach at
11.19 and 11.32 ns. Four levels of logic and the 360 um from the aligner to
the gates behind the issue cost e06's loop 2.9 ns against the base: the start's net and the
first term each gained a repair buffer (0.5 ns each), and the rule's last
NAND and the entry gates take 0.6 to 0.9 ns each on their wires. Even with
unloaded gates and no wire the bound is about 11.7 ns. The worst endpoint of
e06, the fetch control's wait register behind the issue, is 0.2 ns better
than in e03, while more endpoints miss.

A cone from the membership (``member[i]``, 10.10 ns at the latest) and a
per-instruction loop-branch hit (``start[i][k] & loop_branch[k]``, 92 pairs
for eight instructions) would leave out the last levels of the walk. Its
cells were counted and not built: about 31 AOI cells for the pairs, 30 for
the loop-branch bits, 12 per-instruction ORs, 11 for the membership and 12
for the error, credit and entry terms, some 96 cells against the 146 that
the credit registers leave, before the repair buffers that every run so far
needed (64 to 93). Its bound, about 11.8 ns, still misses 11.61 ns.

Speeding up the base's own loop-end cone is bounded by its inputs: its error
term reads ``error_packet`` at 12.04 ns, after the rule's required time.

Not checked: hold, power and IR of e04; e04 and e05 were judged on
placement estimates and an unrecorded sign-off only.
