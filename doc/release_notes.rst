Release notes
=============

Each release hands over both revisions from one commit: the base, for the
dispatcher's current stepping (four credits), and the ECO revision, built
from the base's routed database for the next stepping (three credits). The
integration notes say which pairing is allowed. ``make views`` and ``make
eco-views`` write the hand-off views (GDS, LEF, Liberty at ss, tt and ff,
netlist, SPEF per corner and SDC by mode) to ``build/ifu/handoff`` and
``build/eco/layout/handoff``. A release's figures come from the stages run
one by one with pinned thread counts, and one clean ``make signoff`` from a
fresh checkout repeats them.

Release 1.5, not released
-------------------------

* Planned: both revisions of release 1.4 again, each with one metal-only
  change made with the base's spare cells (a prefetch line that returns an
  error is never held). The RTL and testbench changes are patches in
  ``eco/metal/``, and the layouts are made by ``make metal`` and ``make
  eco_metal`` on the final databases of r68 and e20.
* Runs m04, w18 and w19: the logic is proved equal to the patched RTL by
  the sign-off's ``equiv`` and ``rtl`` checks, and the bench, gate-level
  simulation, frozen table (no cell added or moved), DRC, LVS, antennas and
  timing pass. Both fail the electrical check: the spare ``or2_1`` that
  feeds the refill unit stands 296 um away and slews 1.32 ns (1.34 ns on
  the ECO metal revision) against 0.75 ns. No spare of the plan can drive
  that branch, so neither metal revision is released, and release 1.4
  stays the current release. The run record of m01 to m04 and w18 to w20
  says what limited the change and what the next spare plan needs.

Release 1.4
-----------

* Base: layout r68, the flow of commit ``d6a50fe`` on the RTL of
  release 1.3. The fetch-buffer clock gates are copied by column of their
  flops, which lowers the mean clock arrival by 0.26 ns, the balance reads
  the sign-off's extraction, the paths from ``rdr_packet_id`` close at ss
  (+0.009 ns), and the upper levels of the reset and test-enable trees are
  repeated and spaced so that the router's crosstalk estimate names no
  net. Run w16 gave ``SIGNOFF PASS ifu`` (29 passed, with ``--record``).
  The project's clock report fails at ss (0.351 ns against 0.3 ns), so the
  base is not signed off by the project's own rule; the half-cycle paths
  meet setup and hold.
* ECO revision: run e20 on r68, the rule at the issue's root as in 1.3,
  ``SIGNOFF PASS ifu_eco`` (30 passed, with ``--record``), setup +0.009 ns,
  14 cells added and none moved.
* A clean ``make signoff`` of commit ``d6a50fe`` rebuilt the final DEFs of
  r68 and e20 byte for byte in 57 minutes and gave ``SIGNOFF PASS ifu`` (30
  passed, run w17) and ``SIGNOFF PASS ifu_eco`` (31 passed, run e21). The
  floorplan check, scan shift and four-state reset check passed on both
  layouts. The clock report failed at ss on both (0.351 and 0.356 ns), so
  the make target ended with an error, as it must while that item is open.
* The netlist holds 42 fetch-buffer clock gates where the RTL has seven;
  each copy takes the clock, enable and test enable of its original.

Release 1.3
-----------

* Base: layout r47, the flow of commit ``48e39a4`` on the RTL in which the
  aligner's issue is one net formed last (taken up at ``9ce4398``). Run w11
  passes every check of the sign-off command but the record of figures,
  which named release 1.2's and is now brought up to date (w12 passes it).
  The project's clock report fails at ss (SRAM clock pins against the fetch-buffer flops,
  0.343 ns against 0.3 ns), so the base is not signed off by the project's
  own rule; the half-cycle paths meet setup and hold.
* ECO revision: run e18 on r47, the two-credit rule as one ``a31oi_4`` at the
  issue's root (``ECO_RULE=root``). Setup closes at ss (+0.008 ns), with 14
  cells added and none moved. Its pending setup row is removed, and the
  record brought up to date (e19 passes both).
* A clean ``make signoff`` of commit ``0b4961c`` rebuilt the final DEFs of
  r47 and e18 byte for byte in 55 minutes and gave ``SIGNOFF PASS ifu`` (30
  passed, run w12) and ``SIGNOFF PASS ifu_eco`` (31 passed, run e19). The
  floorplan check, scan shift and four-state reset check passed on both
  layouts. The clock report failed at ss on both (0.343 ns), so the make
  target ended with an error, as it must while that item is open.
* The hand-off views of release 1.2 (r23 and e08) stay as listed below.

Release 1.2
-----------

* Base: run w06 on layout r23, ``SIGNOFF PASS ifu`` (30 passed). The flow
  of commit ``7758084`` on the RTL frozen at ``3e647d0``.
* ECO revision: run e08 on the base of w06, ``SIGNOFF OPEN ifu_eco`` (30
  passed, setup open by 4.397 ns). 17 cells added, none moved. The ECO's
  frozen check holds the placement of every base cell, and its
  configuration holds the five-packet loop rate as a goal.
* A clean ``make signoff`` of commit ``ccb007d`` rebuilt the final DEFs of
  r23 and e08 byte for byte in 52 minutes and repeated both verdicts, with
  the floorplan check, scan shift, clock report and four-state reset check
  passing on both layouts. A second one of commit ``daa7570``, which adds
  the split and frontier forms of the rule (``ECO_RULE=split`` and
  ``ECO_RULE=frontier``, runs e09 to e12, not used by the release) and
  ``make loop-slack``, did the same in 42 minutes.
* Not released since: the base in which the issue selects last, routed
  without violations in the same outline (r35), failed its sign-off (w07),
  and main's layout sources are again those of this release. A fresh build
  of commit ``c324c63`` gave the release's final DEF byte for byte.

Release 1.1
-----------

* Base: run w06 on layout r23, ``SIGNOFF PASS ifu`` (30 passed), the first
  signed-off base: clock balance on the routed tree, antenna repair against
  the sign-off model, slews and the outline goal closed since 1.0.
* ECO revision: run e03, ``SIGNOFF OPEN ifu_eco`` (30 passed, setup open).
* A clean ``make signoff`` of commit ``106b628`` rebuilt the base's final
  DEF byte for byte in 48 minutes and repeated both verdicts.

Release 1.0
-----------

* Base: run w04 on layout r17, ``SIGNOFF OPEN ifu`` (26 passed, every miss
  pending). ECO revision: run e02, ``SIGNOFF OPEN ifu_eco`` (26 passed).
* A clean ``make signoff`` of commit ``3bcf88a`` rebuilt the base's final
  DEF byte for byte and gave the same verdicts, with the clock report
  failing at ss and tt on both layouts. Both revisions were handed over
  unsigned.
