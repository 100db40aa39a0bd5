m01 to m04, w18 to w20: metal-only change on both revisions of release 1.4
===========================================================================

The change is the one of the specification's section "Metal revisions": a
prefetch line that returns SLVERR or DECERR is never held, so a later miss
on that line makes its own demand read. It was to be made in metal alone on
the final databases of release 1.4 (r68 for the base, e20 for the ECO
revision), with the 100 spare cells that the base placed in four groups
beside the aligner and the issue queue, and signed off as release 1.5.
Neither metal revision closes. The logic change is right (the sign-off's
equivalence and RTL checks, the bench, gate-level simulation and the
frozen check pass), but no spare stands near enough to the refill unit to
drive its one new net within the design's 0.75 ns slew limit. Release 1.5
is therefore not released, and main keeps release 1.4's layouts.

Runs m01 to m04 are metal stages on r68 (m04 also on e20), w18 and w20 are
whole sign-offs of the base metal revision of m04 and w19 that of the ECO
metal revision. All figures at ss are on the layout tool's extraction unless
marked as the sign-off's.

The logic
---------

Bit 1 of ``u_refill.buffer_state`` is set by a prefetch beat (state held).
The state register's next value has one case per value of the aligner's
issue, both kept nets (``u_refill.g_issue[0|1].buffer_state_d[1]``).
``eco/metal.tcl`` walks their fan-in and finds the one pin of bit 1's own
cone that takes an inverted copy of the beat flag (``u_refill.buffer_arrived``'s
D net, traced through its buffers and inverters): ``_44761_/B1``
(``o21ai_1``), on ``net15906``. The change moves that pin to a new net
driven by one spare:

    metal_beat_n = !beat | axi_rresp[1]

so an error beat no longer sets the held state. The sign-off proves the
result equal to the patched RTL (w18: ``equiv`` 6 of 6 and ``rtl`` 6 of 6).

A first RTL form (m01) dropped the line only when no block waited at the
start of the beat cycle. Its gate form needed the waited flag's D net
(``net5146``, driven by a ``buf_1``) and the error flag's next value
(``_23083_``, an ``a22o_1``) at the spares, and three spares. The RTL was
changed to drop every error beat, which differs only where a redirect
discards the waiting block in the beat cycle, and the specification says
so. A waiting block takes the error from the beat registers in either form.

Where the spares are
--------------------

========================= ================================= ===============
item                      place (um)                        to ``_44761_``
========================= ================================= ===============
``_44761_`` and bit 1's   x 1,131 to 1,181, y 424 to 510
cone in ``u_refill``
group ``aligner_1``       x 1,006 to 1,030, y 585 to 605    296.5 (or2)
group ``aligner_0``       x 946 to 970, y 585 to 605        about 360
groups ``issue_queue_0``  x 1,904 to 1,968, y 563 to 582    about 880
and ``_1``
========================= ================================= ===============

The nearest idle ``or2_1`` is ``spare_aligner_1_or2_1_0``. None of the
spares the ECO revision uses (``spare_aligner_1_sdfrtp_1_2``, its credit
return register) is taken.

Runs
----

===== ================================= =========== ========= ========== =========================
run   form                              setup (ns)  new net   its slew   other slews over 0.75 ns
                                                    (fF)      (ns)
===== ================================= =========== ========= ========== =========================
m01   three spares (inv, nand2, nand2)  -2.341      84        1.34       ``rebuffer5146`` 1.59,
      from the D nets, plain rules                                       ``_48944_`` 1.50
m02   one or2, inputs from the          +0.013      85        1.30       ``rebuffer25136`` 0.79,
      strongest copies (567 and 722 um                                   its loads 0.88
      away), new net at 3x spacing
m03   one or2, inputs from the copies   -0.425      85        1.26       none
      that best drive the branch
      (``rebuffer9672`` at 181 um)
m04   one or2, the copies nearest the   +1.049 on   85        1.32       ``input17690`` branch
      root that can drive the branch    the new                          0.753
      (``rebuffer16363`` and            nets
      ``input17690``)
===== ================================= =========== ========= ========== =========================

In m02 the rule of three times the layer spacing took the new net from
0.28 to 0.22 fF a micron, but the router laid 390 um of wire for 296 um
between the pins, with tapers near the pins, so the load stayed at 85 fF.
m04 is the committed form (``eco/metal.tcl``), and the ECO metal revision
takes exactly the same cells and nets on e20.

The limit is the spare's drive, not the route. From the slow library at a
0.2 ns input slew, the output transition of each spare type reaches 0.75 ns
at these loads: ``inv_1`` 61 fF, ``sdfrtp_1`` 57 fF, ``mux2_1`` 53 fF,
``or2_1`` 51 fF, ``and2_1`` 49 fF, ``nand2_1`` 47 fF; ``nor2_1``, ``xor2_1``,
``a21oi_1`` and ``o21ai_0`` are far weaker. Even the shortest route of
296 um at the spaced rule's 0.22 fF a micron is 65 fF with the pin, so no
spare of the plan can carry a net from the aligner groups into the refill
unit. An ``or2_4`` would drive 85 fF in 0.41 ns.

Sign-off
--------

w18 (``signoff run signoff/ifu_metal.toml``, layout of m04 on r68):

::

    FAIL  electrical   17 of 19 items passed, 108 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst _44761_/B1 1.317 ns (at most 0.75),
              spare_aligner_1_or2_1_0/X 1.316 ns (at most 0.75)
    PASS  slack        45 of 45 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  rtl          6 of 6 items passed, 189 s
    PASS  frozen       7 of 7 items passed, 239 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL ifu_metal (not signed off): 29 passed; failed: electrical, record

Every other check passes, among them bench, coverage, mutants, gatesim,
routing, antenna, drc and lvs, with setup +0.011 ns at ss and hold
+0.075 ns at ff on the sign-off's extraction, and
``metal_cells_added_or_moved`` 0. The record check failed only because
``runs/signoff.csv`` had no row for the level. The sign-off's extraction
reads the ``input17690`` branch within the limit.

w19 (``signoff run signoff/ifu_eco_metal.toml --record``, m04 on e20)
fails the same check on the same net, at ss and now at tt too, because its
route is longer (414 um):

::

    FAIL  electrical   15 of 19 items passed, 92 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst _44761_/B1 1.344 ns (at most 0.75), ...
            fail slew/func/tt_025C_1v80: 2 pins over; worst _44761_/B1 0.76 ns (at most 0.75), ...
    SIGNOFF FAIL ifu_eco_metal (not signed off): 29 passed; failed: electrical

Its setup is +0.010 ns at ss and hold +0.076 ns at ff, the five-packet loop
runs at 714 packets/kcycle, and no cell is added or moved. w20 repeats w18
with ``--record``, so that the record check has a row for each metal level.
It gave the same figures and ends ``SIGNOFF OPEN ifu_metal (not signed off):
29 passed; open: electrical``, because the miss now stands in
``signoff/pending``.

The project's own scripts on both metal layouts:

========================= ==================== ==================== =========================
script                    base metal (m04)     ECO metal (m04)      note
========================= ==================== ==================== =========================
``make metal-checks``     fail, 3 pins         fail, 3 pins         over the slew limit on
                                                                    the layout tool's
                                                                    extraction
``make check-floorplan``  13 of 13             13 of 13
``make scan-shift``       8 of 8               8 of 8
``make reset-xcheck``     pass                 pass                 three orders and the
                                                                    power-up proof
``make clock-report``     0.352 ns at ss       0.357 ns at ss       0.351 and 0.356 ns on r68
                                                                    and e20; tt and ff equal
========================= ==================== ==================== =========================

The tree's wires are untouched, but the clock report's figures are not
exactly those of r68 and e20. Every ``clk`` arrival at ss is 6 ps later (3.442 to
4.496 ns on r68, 3.448 to 4.502 ns here), and 3 and 2 ps at tt and ff,
with the same skew. The sign-off's extraction gives the root net
``clknet_0_clk`` 3.0 fF more, by coupling to the new ``input17690`` branch,
which climbs from the south pins past the tree's root. Three upper nets of
the ``rst_n`` tree gain 2 to 3 fF the same way. The route held every other
wire in place, but it kept no distance from them.

What the spare plan would need
------------------------------

* A group beside the refill unit. At the 0.28 fF a micron of a plain route
  in the channel, a ``_1`` output meets 0.75 ns up to about 170 um of wire,
  so the group should stand within about 100 um of ``u_refill``'s state
  and beat logic (x 1,130 to 1,180 um, y 420 to 510 um).
* Or spares of drive 4 (``or2_4``, ``nand2_4``, ``buf_4``) in the existing
  groups, one of which then also serves as a repeater.
* New nets kept two tracks from the clock and reset trees, so that a metal
  change leaves the clock report's figures as they were.

Not done or unchecked
---------------------

* The layout tool's end-of-run checks judge the held wires of the route
  session, which stand in as special shapes and break minimum area and
  spacing. That session therefore ends on its antenna check alone, which
  sees the routed nets only, and the finish stage checks placement,
  routing and antennas on the spliced layout. A run of the same session in
  OpenROAD took 18 minutes against 20 seconds and reported an antenna
  violation on its own route of the new net, so it was not kept.
* The project's own proof (``make metal-equiv``) ends without an answer
  (exit 2) on both metal netlists. It ends the same way on the final
  netlist of r68 (release 1.4), whose column copies of the fetch-buffer
  clock gates have no partner in the RTL, so the sign-off's ``equiv`` and
  ``rtl`` checks are the proof of record for the final netlists.
* The refill model was run with the metal behaviour afterwards
  (``refill_metal``, protocol models document). It passes, and a variant
  that drops a waited-for line deadlocks as it must.
* The directed run gained a case for review row V1 afterwards: an OKAY
  beat whose waiting block a flush discards in r is installed in r+1 (the
  flush target appears 6 cycles after r, and a later flush to the line hits
  3 cycles after it, with no second read), and with the discard in r-1 the
  line is held and taken from the buffer. A model that holds the line in
  the first pass fails it ("OKAY prefetch case, discard in r"). The
  sign-off's bench, rtl, coverage, gatesim and mutants checks were run again
  on both metal levels with the new bench (w21, w22: all pass, figures
  unchanged). A block that the switch releases in r is left to the random
  runs.
