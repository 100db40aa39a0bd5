w05, w06 and e03: whole sign-off of the balanced base and its ECO
=================================================================

w05 was the first whole sign-off after the clock balance (layout r20, from
``make signoff``). Every check passed but three, and those only on pending
rows that no longer failed (antenna, port skew) and on ``record``, whose
figures were those of w04::

    SIGNOFF FAIL ifu (not signed off): 26 passed; failed: antenna, clocks, record; open: electrical
            fail slew/func/ss_100C_1v60: 2 pins over; worst u_data_w0_b1.u_macro/addr1[0] 0.7933 ns (at most 0.75)

The two slews led to r21 to r23 (record r19 to r23). The ECO of that run
passed everything but setup, as in e02. The project's scripts passed on
both layouts: floorplan check 13 of 13, scan shift 8 of 8, clock report
(spread 0.294, 0.218 and 0.142 ns), four-state reset check in every order.

w06 is the whole sign-off of r23, run with ``--record``, which wrote the
base's rows of ``runs/signoff.csv``::

    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

e03 is the ECO on the routed database of r23 (``make eco-views`` with the
base in a fixed folder), signed off with ``--record``::

    eco: 17 cells added, 0 moved, 4 removed, 42 nets rerouted
    SIGNOFF OPEN ifu_eco (not signed off): 29 passed; open: slack
            fail setup/func/ss_100C_1v60: -4.397 ns (at least 0), u_fetch_ctrl.current_q[13]$_DFF_PP0_/Q
            to u_fetch_ctrl.wait_block_q[6]$_DFFE_PP0P_/D; 634 of 21330 endpoints miss

================================== ============ ============ ============
figure (sign-off)                  w04          w06          e03
================================== ============ ============ ============
verdict                            FAIL         PASS         OPEN (setup)
setup WNS at ss, func              +0.156 ns    +0.113 ns    -4.397 ns
hold WNS at ff                     +0.053 ns    +0.063 ns    +0.063 ns
shift output budget at ss          +0.908 ns    +0.933 ns    met
antenna nets                       18           0            0
slews over 0.75 ns at ss           27           0            0
port skew at ss (limit 0.5 ns)     0.574 ns     0.376 ns     0.375 ns
clock slew at tt (limit 150 ps)    126.4 ps     133.8 ps     133.8 ps
SRAM to fetch-buffer spread, ss    0.661 ns     0.293 ns     0.293 ns
spread at tt / ff                  0.371/0.203  0.218/0.142  0.218/0.142
aligner loop slack at ss           +0.875 ns    +1.320 ns    -2.776 ns
placed cells                       n/a          46,448       46,461
power (estimate)                   92.4 mW      92.6 mW      94.2 mW
IR drop (estimate)                 0.035%       0.035%       0.035%
================================== ============ ============ ============

The spread is the clock report's on sign-off's parasitics, the loop slack
``scripts/loop_slack.tcl``'s on the same SPEF, and the rest sign-off's.

The ECO's miss is the one of e01 and e02: the two-credit rule needs the
packet's loop-end bit inside the aligner's loop, and the ECO can only take
the base's loop-end net. Its row in ``signoff/pending`` lists the three
RTL forms and the spare-cell variant that were tried.

Not checked here: the channel's crossing demand on the routed layout (74%
at placement, unchanged since r17).

A clean ``make signoff`` from a fresh checkout of commit ``106b628`` then
rebuilt the final DEF of r23 byte for byte and repeated both verdicts, with
``record`` compared and passing: ``SIGNOFF PASS ifu`` (30 passed) and
``SIGNOFF OPEN ifu_eco`` (30 passed, setup open). The floorplan check, scan
shift, clock report and four-state reset check passed on both layouts.
