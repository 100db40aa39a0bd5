e01: functional ECO of the next dispatcher stepping on r09
==========================================================

The ECO revision (specification section "Revision for the next dispatcher
stepping") was carried into the routed database of r09 by ``make eco`` (clock tree and
routing notes, section "Functional ECO"), with the RTL patch of commit
``8af00e0`` and the ECO scripts of this run's commit. The patch starts the
credit count at 3, adds the credit return register, and holds a packet with
``loop_end`` while fewer than two credits are in hand. The comparison reads
``credit_q`` and the queue's valid bits directly, so it needs no flop of its
own.

Changes
-------

The logic patch compared the routed netlist of r09 with the resynthesized
RTL on 16,384 random states and mended three nets::

    eco_patch: net _03262_ mends 224 endpoints with 7 new cells, 4.168 ns late by the estimate
    eco_patch: net net165 mends 3 endpoints with 0 new cells, 0.000 ns late by the estimate
    eco_patch: net eco_d_2 mends 1 endpoints with 0 new cells, 0.000 ns late by the estimate

================================= ============================================
change                            cells
================================= ============================================
credit count flops, reset value   ``credit_q[0]`` and ``[1]`` from
3 in place of 4                   ``sdfrtp_1`` to ``sdfstp_1``, ``credit_q[2]``
                                  from ``sdfstp_1`` to ``sdfrtp_1``, on the
                                  same nets and clock leaf
credit return register            one ``sdfrtp_1`` on ``clknet_leaf_29_clk``,
                                  in chain 3 behind
                                  ``u_fetch_ctrl.m_addr_q[17]``; its D takes
                                  the net of the ``dsp_credit`` input buffer
                                  and its Q the loads of that net
two-credit rule                   six gates form "fewer than two in hand"
                                  from ``credit_q`` and existing nets of the
                                  queue count, and a ``nand2`` of that and
                                  the base's loop-end net replaces one
                                  ``nand2`` of the issue decision
repair of the touched nets        four buffers; six new gates took the next
                                  drive over nets longer than 40 um
================================= ============================================

====================== ========== ==============
figure                 ECO script sign-off
====================== ========== ==============
cells added            15         15
cells moved            0          0
cells removed          4          4
base cells resized     0          0
nets rerouted          39         145
spare cells used       0          n/a
====================== ========== ==============

Sign-off counts a net as rerouted when any of its wires differ, which also
takes in the nets that the detailed route moved aside. No spare cell was
within 50 um of a new gate with the drive it needed. A first trial that
reached 200 um for spares used 13 of them and left slews of 2 to 7 ns on
their long nets, so the reach was cut. ``repair_antennas`` put 3,040 diodes
on untouched nets in a trial and is no longer used in the stage.

Checks
------

The whole sign-off ran once on this layout (``signoff run
signoff/ifu_eco.toml --record``, folder ``build/so-eco-whole``), with the
testbench and design file of the revision from the patched copy, and wrote
the ``ifu_eco`` rows of ``runs/signoff.csv`` (19 figures). It took 20
minutes::

    SIGNOFF FAIL ifu_eco (not signed off): 25 passed; failed: antenna, drc, slack, clocks, electrical
    fail setup/func/ss_100C_1v60: -3.8509 ns (at least 0), u_fetch_ctrl.current_q[14]$_DFF_PP0_/Q to u_aligner.block_q[7]$_DFFE_PP0P_/D; 634 of 21330 endpoints miss, by 2010 ns in all

Equivalence, the RTL check, the bench (14 of 14), gate simulation, mutants,
frozen, structure, crossings, placement, routing, grid, LVS, power (94.0 mW,
an estimate) and IR drop (0.03%, an estimate) pass. Hold is met by
+0.052 ns at ff, and shift-mode setup by +0.206 ns at ss. Antenna (28 nets), slew (90 pins), the clock
slew at tt (3 pins) and the npc.2 fault are those of w02, unchanged. The
frozen check found no change to the clock tree but the four listed flops,
and none to pins, pin order, outline or the met5 grid, and the goal of at
most 150 added or moved cells passes. Setup is the ECO's own miss.

================================== ===============================================
own check                          result
================================== ===============================================
``make eco-equiv``                 EQUIVALENT (exit 0); the unpatched r09
                                   netlist against the patched RTL ends with
                                   exit 1, NOT-EQUIVALENT
``make scan-shift`` (ECO netlist   8 of 8 chains flushed, 6,989 flops, chain 3
and chain list)                    now 987
``make check-floorplan``           12 of 12 pass, 6,989 scan flops in 8 chains
``make clock-report``              as w02: spread 0.764 ns at ss and 0.433 ns at
                                   tt fail, 0.269 ns at ff passes
``make reset-xcheck`` (patched     4 of 4 reset orders pass
RTL)
revision testbench (``eco-bench``) 10 of 10 runs pass, straight-line 1000
                                   packets/kcycle
================================== ===============================================

The aligner loop
----------------

``scripts/loop_slack.tcl`` on the extracted layouts at ss:

========================================= ===============
layout                                    loop slack
========================================= ===============
r09 (base)                                +0.918 ns
e01 (ECO)                                 -3.258 ns
========================================= ===============

The new term itself is shallow: the credit comparison reads registers and
settles early, and its ``nand2`` takes the place of one in the issue
decision, so the decision is no deeper. The miss comes from the loop-end
net of the base, which synthesis built for the queue's entry flops, where it
had most of a cycle to spare. It arrives at 14.69 ns (``rebuffer7947``),
while in r09 the output of the ``nand2`` that it now feeds (``_28258_``)
was due by 12.02 ns (arrival 11.59 ns, slack +0.436 ns), so every path
through the issue decision misses by about 3 ns. The patch's own estimate saw it (4.2 ns late) and found no
choice among the base's nets or the new netlist's cones that was on time,
because the new netlist's loop-end cone reads the same late nets of the
base. No timing repair of that path was tried, because sizing would have
to take about 3 ns off the ten or so gates between the instruction walk and
the loop-end net.

Open
----

* Setup at ss, -3.851 ns on 634 endpoints, all behind the aligner's issue.
  Closing it needs a loop-end detection that runs beside the instruction
  walk, as a full synthesis of the patched RTL builds it (its estimate meets
  12.5 ns with 0.08 ns to spare). That is a new layout of the revision or a
  larger ECO of the aligner's walk, not a change of a few cells.
* The misses of w02 that the ECO leaves as they were. They stand in
  ``signoff/pending`` under ``ifu_eco`` too, with the setup miss.
* The rerun on the closed base: the stage takes ``ECO_BASE`` and finds every
  object by query, but it has only run on r09.

Not checked: hold and slews of the ECO at the typical corner beyond what
sign-off reports, and the ECO with spare cells in use on the final base.
