Aldeburgh-IFU clock tree and routing notes
==========================================

The placed block (``4_place.odb``) is taken through the clock trees, the
route and the final stage to a GDS and the hand-off views. The scripts are
``flow/corners.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``,
``flow/antenna.tcl``, ``flow/finish.tcl``, ``flow/stream_gds.py`` and ``flow/views.tcl``, and the
make targets are ``cts``, ``route``, ``final``, ``gds``, ``views`` and
``picture``. The figures are from the runs named with them in ``runs/``.

Corners
-------

Every stage from the clock tree on times two corners at once and repairs at
both.

============== =================================== ===================
corner         cell library                        extraction rules
============== =================================== ===================
ss_100C_1v60   ``sky130_fd_sc_hd__ss_100C_1v60``   ``*.max.calibre``
ff_n40C_1v95   ``sky130_fd_sc_hd__ff_n40C_1v95``   ``*.min.calibre``
tt_025C_1v80   ``sky130_fd_sc_hd__tt_025C_1v80``   ``*.nom.calibre``
============== =================================== ===================

The typical corner is extracted for the hand-off views and the clock report
only. The SRAM has a typical view alone, so both timing corners read it, and
the SDC derates its cells by 10%. Every SRAM figure below is therefore an
estimate. The timer takes a library into one corner only, so
``flow/setup.tcl`` writes a second run-time copy of the SRAM view under
another library name for the fast corner.

Clock trees
-----------

``clk`` reaches about 6,950 sinks, 51 of them clock gates, and ``pclk`` 82
flops. The root buffer stands next to the ``clk`` pin in the middle south gap,
and the tree builder runs its trunk along the channel with ``clkbuf_4``,
``clkbuf_8`` and ``clkbuf_16``, a ``clkbuf_16`` at the root, skew bounded
at 0.15 ns and a sink slew aim of 0.25 ns at ss, which keeps the leaves under
the 150 ps clock slew limit at tt.

The SRAMs give their read data after the falling edge of ``clk``, and the
fetch-buffer flops take them at the next rising edge, half a cycle later.
The ``clk0`` pins of the ten SRAMs and the fetch-buffer flops (every instance
under ``u_fetch_buffer``, most of them behind the block clock gates) must
therefore see ``clk`` within 0.3 ns of each other at every corner. Left to
the tree builder, the SRAM pins sat at the ends of its longest branches and
spread by 0.77 ns at ss (w02). ``flow/cts.tcl`` therefore builds them apart:

* Before the tree is built, the ten ``clk0`` pins are taken off the clock
  net, found by their master.
* After it, the median ``clk`` arrival at the fetch-buffer flops is measured
  at ss on the placement's wire estimates.
* Each ``clk0`` pin gets its own ``clkbuf_8`` just outside its halo. The
  buffer's input joins the ungated tree (every net reached from the ``clk``
  port through buffers alone) at the net whose arrival plus the buffer's
  delay comes nearest the median, among nets driven within 400 um of the pin.
  The choice is made again with the measured delay, up to six times, the
  reach doubling after three, and the best tap is kept.
* ``build/ifu/reports/cts_sram_balance.txt`` lists each tap and the error.

Each fetch-buffer block holds words of every bank, so its 156 flops stand
beside their banks along the whole channel (x = 727 to 2,349 um), while its
gate stands in the middle. One gate's tree across that length put its
leaves 0.23 ns apart at ss (w12). Before the tree is built, each of the
seven fetch-buffer gates is therefore copied once per column of its flops
(split at the widest gap in x until no column is wider than 300 um), and
each copy takes the original's clock, enable and test-enable nets and
stands beside its column. There are six columns to a gate, with 3 to 78
flops. The copies lower the mean clock arrival by about 0.26 ns (3.896 ns
at ss on w14 against 4.155 ns on w12), which the input paths gain through
their derates. They did not lower the spread, which moves to the ungated
tree and to the smallest copies (run record r52 to r67).

At the clock-tree stage all ten pins come within 0.05 ns of the median (run
r15). Once routed, the wires load some tree buffers far more than the tree
builder's estimate, the gated fetch-buffer subtrees spread by up to 0.48 ns
inside one gate, and the east SRAMs and the refill unit's branch arrive
0.6 ns after the mean (r18). The balance stage (``flow/balance.tcl``) works on
the routed database after the routed repair, on arrivals extracted at ss
with the sign-off's extractor and rules on a DEF of the design
(``flow/extract.tcl`` through ``flow/signoff_parasitics.tcl``). The layout
tool's own extraction put the latest fetch-buffer leaves up to 0.19 ns
earlier (r50), and the two now agree to 0.001 ns (r58).

* Weak tree buffers: a clock buffer whose output slew is over 0.4 ns with
  four loads or more gets a twin on the same input, placed beside it, which
  takes the half of its loads on the far side. A ``clkbuf_4`` or ``clkbuf_8``
  over 0.3 ns takes the next size.
* Branches: a branch begins at an SRAM clock buffer, a clock gate or a leaf
  buffer, and keeps its own delay when its input moves. It is moved to
  another net of its own domain (the ungated tree, or the subtree of its own
  gate, so that gated flops stay behind their gate), with up to three
  ``clkbuf_1`` delay cells behind the new tap. The choice is the one whose
  predicted arrival (the tap's extracted arrival, 0.4 ps per um of new wire,
  and a delay cell's model) comes nearest the aim, within 250 um, each tap
  net taking one new branch a round. A delay cell takes 0.17 ns at ss plus
  20 ns per pF of the clock input that it drives, and a cell ahead of another
  delay cell 0.21 ns: the cells of one run took 0.17 to 0.38 ns by their
  loads (r37).
* Capture leaves: before the rounds, a leaf whose registers capture a path
  from an input port with less than 0.1 ns of setup slack takes delay cells
  up to 0.1 ns after the mean, within the port target, where every one of
  its registers has the delay plus 0.15 ns of slack at its outputs. Input
  delays count from the mean, and the sign-off times the capture clock early
  and the reference late, so an early capture register loses twice (r55:
  the line buffer 0.55 ns early, 0.23 ns short). A leaf that also drives
  fetch-buffer flops, SRAM pins or clock cells is left, since the delay
  would move them too.
* Round 1 evens out the leaves behind each fetch-buffer gate, by delay cells
  alone, up to the latest leaf of that gate. Round 2 moves the fetch-buffer
  gates, the SRAM buffers and the ungated leaves that hold fetch-buffer
  flops to the median of the SRAM pins and fetch-buffer flops, and moves
  any other branch whose registers lie over 0.4 ns from the mean arrival of
  all registers. Round 3 delays only the branches of the spread that start
  more than 0.25 ns before its latest sink, to the middle of that window and
  never past the latest sink, since taps were off by up to 0.1 ns, and every
  leaf of registers more than 0.3 ns before the mean, which would capture the
  ports' input paths early (w08). A round starts only while the spread is
  over 0.27 ns or the port skew over 0.45 ns, and a fourth round repeats the
  third. Each round is legalized with
  every other cell locked, routed incrementally and extracted again.
* The routed repair then runs again, because the SRAM clocks moved by up to
  0.4 ns against their address and read paths.
* ``build/ifu/reports/balance.txt`` lists every change with the spread and
  port skew before and after each round.

Before the tree is built, every net between a port and its one buffer is
set ``dont_touch``. Repair had otherwise taken out the buffer behind
``preset_n``, which sign-off requires at each port, and moved other input
buffers away from their ports.

Once the tree stands, the functional SDC is read again with
``::clock_tree_built`` set, so that the port delays move from the clock
source to the mean arrival at the registers. The SDC adds the test enable's
delays with ``-add_delay``, so the stage takes off those of the first
reading before it reads the file again. Left in place, they stayed on the
clock source and made every scan-enable path miss hold by 2.4 ns. Setup is
then repaired at both corners without pin swaps, hold with a margin of
0.05 ns on top of the SDC's 0.05 ns uncertainty, and the cells are legalized.

Routing
-------

Signals are routed on met1 to met4 and clocks on met3 and met4, because met5
carries the chip's supply. The global router's capacity is cut by 45% on
met1, 35% on met2 and 10% on met3 and met4, which keeps room for pin access
in the rows and at the SRAM pins.

* The detailed route runs to zero violations.
* Repair then works on the extracted wires (``tools/route_repair.tcl``),
  because the global routes take some nets the long way round the crowded
  channel, and only the routed wires price that. Each round of sizing and
  buffering is routed again and taken back if it loses slack or adds
  violations. It aims at 0.15 ns of setup and 0.1 ns of hold, since the
  antenna stage and the fill that follow cost up to 0.08 ns (r13).
* The repaired database is saved as ``5_3_repaired.odb``, and the balance
  stage (see Clock trees) starts from it. The antenna stage
  (``flow/antenna.tcl``) starts from the balanced ``5_4_balanced.odb``.
* The routed repair keeps a quarter of each slew limit in hand, because the
  antenna diodes that follow load the long channel nets.

The channel between the macro rows carries only met1 and met3 along it
(1,208 tracks across a column, of which global routing keeps 45% of met1 for
pin access). ``make channel-demand`` counts the nets across each macro
column's edge by unit. At the hottest cut, the east gap where the aligner
output logic and the issue queue meet, 74% of the tracks are needed (r14),
and that has not been brought lower by any pin plan (run record r11).

Antennas
--------

The router's own antenna check agrees with sign-off's once both read the
same cell views. The kit's cell LEF gives the antenna diode a gate area
(0.4347 um2) beside its diffusion, and the platform's, which sign-off reads,
gives it the diffusion alone. Counted as gate, every inserted diode lowered
the net's ratio, so repair stopped one diode short, and 16 to 41 nets failed
at sign-off in r12 to r17 (record r18). ``flow/setup.tcl`` writes a run-time
copy of the cell LEF without the diode's gate area, and the floorplan reads
it. The flow also cures the causes before routing:

* Every port-0 input of every SRAM gets a ``buf_2`` just outside the halo in
  front of its pin, kept with its short net. The long run ends on a standard
  cell, and the edge at the macro pin gets sharper.
* Each tied-off port-1 pin (``csb1``, ``addr1``) gets its own tie cell and a
  ``buf_4`` in the nearest rows past a macro edge that the core does not
  share.
* Every input port keeps a buffer at its pin, placed there again after repair
  where repair had replaced it.
* The remaining faults are repaired with diodes, at a margin of 30% on the
  global routes and of 10% on the routed wires, and where diodes are not
  enough by bridges to another layer next to the gate. The port nets and the
  test-enable tree, which are otherwise ``dont_touch``, are opened for it.
  No gate with an open output is added as antenna load.
* Ahead of the last diodes, the driver of each net whose worst pin is over
  0.55 ns of slew at ss on the extracted wires takes the next drive of its
  family, with the test enable's constant lifted so that its tree is seen.
* After the diodes the routed repair runs once more
  (``tools/final_repair.tcl``), with pin swaps allowed and 0.3% of the
  period kept in hand for the fill, and its own routes get diodes. It sees
  the redirect and update inputs 0.1 ns later than their budget, because
  the layout tool's extraction reads the paths from ``rdr_packet_id`` about
  0.09 ns shorter than the sign-off's (r59).
* A trim then works on the sign-off's extraction, with the constraints read
  again after the parasitics so that the port delays take the sign-off's
  reference register. Cells of paths short of 0.05 ns take the next drive
  where the timer shows a gain, in up to three passes that are routed,
  extracted and taken back on a loss. A port register that still misses
  takes a ``clkbuf_1`` ahead of its clock pin where its outputs have 0.35 ns
  and its inputs 0.15 ns of hold at ff (r68: ``u_fetch_ctrl.wait_addr_q[4]``,
  -0.022 to +0.007 ns). ``build/ifu/reports/trim.txt`` lists each change. The
  diodes had cost the last paths 0.07 ns (r39), and the final extraction
  reads them another 0.037 ns later (r45).
* The stages from the clock tree on give ``and2_0`` and ``conb_1`` a free
  site on either side. ``flow/npc_padding.py`` finds them from the cell
  library's GDS: it abuts every pair of cells with npc shapes in both mirror
  states, checks npc.2 (0.27 um) across the shared edge, and writes the
  fewest cells that cover the 70 failing pairs. An ``and2_0`` beside a
  ``buf_1`` broke the rule twice in w07.

Test enables and reset
----------------------

``scan_mode`` is constant in both modes, so the timer gives its net no slew
and repair leaves it alone. Placement lifts the constant while the design
rules are repaired, so the net gets a first tree, and keeps it
``dont_touch``, since the routed repair otherwise takes the buffers out
again (r14). ``axi_rready`` is the ``clk`` side's reset, which scan mode
takes straight from ``rst_n`` past the synchronizer, so its port buffer gets
its own branch from the root of the reset tree, next to the pin.

The tree builder then moves the clock gates towards their registers, by up
to 660 um in r35, so the test-enable tree is built again at the end of the
clock-tree stage (``flow/signal_trees.tcl``), together with the trees of
``rst_n`` and ``preset_n`` behind their bypass multiplexers, which the
repairs had left as chains of small buffers (25 stages from ``rst_n`` in
r35). Each tree is taken down to its root and its loads are grouped by
position: at most 16 loads within 150 um, then 8 within 400 um, 6 within
800 um and 4 within 1,600 um, until one buffer is left. Each buffer stands on
the member nearest its group's centre and is sized from the pins and the
half perimeter, and a single point goes up a level without a buffer of its
own. Above the leaf level a load further than 300 um from its driver takes
repeaters along the channel, and repeaters carry the signal from the root
through the south gap to the last buffer, which stands among its loads.
Every net above the leaf level gets a routing rule of three times the
layer's spacing (``flow/route.tcl``), which clears the neighbouring track on
met1 to met4. With the last buffer at the root, the top net of the
``rst_n`` tree ran 1,500 um and the router's crosstalk estimate gave it 0.71
of the supply (w12). From r59 on that estimate names no net, and
``scripts/tree_coupling.py`` lists each tree net's coupled capacitance from
an extracted SPEF. The ``axi_rready``
branch stays on the root, the bypass multiplexers are sized to ``mux2_8``,
and every buffer and net of the trees is kept.

Final stage
-----------

* The netlist is written before the fill, because fill cells carry no
  logic. Fill cells of 8, 4, 2 and 1 sites fill the rows. Decap cells are left
  out, because after routing they can break spacing to the wires.
* The database and the DEF are written before any extraction, which drops
  the router's patches.
* Each corner is extracted with its own rules to ``build/ifu/spef``, and the
  final timing is read from those files.
* ``flow/stream_gds.py`` merges the DEF with the kit's cell GDS and the SRAM
  GDS in KLayout, copies the pin shapes of met1 to met5 from datatype 16 to
  20 so that the wires reach them, and drops the library cells that the
  design does not use.

Hand-off views
--------------

``make views`` writes these to ``build/ifu/handoff``. Each Liberty and SDC
view is written in a session of its own, because a session with several
corners or modes loaded mixes them.

=================================== =============================================
file                                content
=================================== =============================================
``ifu.gds``                         merged GDS
``ifu.lef``                         abstract, every used layer blocked over the die
``ifu.v``                           final netlist without fill
``ifu_CORNER.spef``                 parasitics at ss, tt and ff
``ifu_CORNER.lib``                  timing model at ss, tt and ff
``ifu_func.sdc``, ``ifu_shift.sdc`` constraints as read with the tree built
=================================== =============================================

The timing models are written from the functional SDC without its
``set_driving_cell`` lines, because the model would count the driver into
every arc and the parent adds its own. The model leaves out the exceptions
between ``clk`` and ``pclk``, so it is tighter than the block across the
crossing.

Results
-------

The RTL of release 1.3 routes with these scripts as run r68, the base of
release 1.4, and its whole sign-off is run w16. The figures are sign-off's,
on the extracted layout, at the slow and fast corners:

================================ ==================== ====================
figure                           ss_100C_1v60         ff_n40C_1v95
================================ ==================== ====================
setup WNS, func                  +0.009 ns            met
hold WNS                         met                  +0.076 ns
mean ``clk`` arrival             3.896 ns             1.407 ns
mean ``pclk`` arrival            0.727 ns             0.281 ns
SRAM to fetch-buffer spread      0.351 ns (open)      0.121 ns
port skew at the port registers  0.345 ns             met
================================ ==================== ====================

* The spread is 0.196 ns at tt. At ss it misses the 0.3 ns limit by
  0.051 ns: with the gate copies the spread moves to the ungated tree and
  to the smallest copies (run record r52 to r68). The half-cycle paths meet
  setup and hold.
* The clock slew at tt is 111.1 ps at worst, against 150 ps.
* The router leaves 0 violations. Sign-off's antenna check finds no net, and
  no pin is over the 0.75 ns slew limit.
* DRC, LVS, equivalence, gate-level simulation, power (94.8 mW) and IR drop
  (0.035%) pass; the last two are estimates.
* From synthesis to the GDS the flow takes about 16 minutes on 8 threads,
  and a whole sign-off run about 17 minutes (w17).

Not checked
-----------

* The channel's crossing demand on the routed layout; it is measured at
  placement (record r11).
* The trim checks no hold after its swaps. Hold is read in the final stage
  on the flow's extraction and by the sign-off.
* The routing rule of the tree nets is held by the router alone: the
  sign-off's routing check holds those nets to the LEF's spacing.

Functional ECO
--------------

The ECO revision (specification section "Revision for the next dispatcher
stepping") is carried into the base's routed database rather than laid out
again, so that the base and the revision share every cell and wire that the
change does not touch. The RTL change is the patch ``eco/rtl.patch``, which
``eco/source.mk`` applies to a copy of the sources under ``build/eco/src``.
The stage is ``eco/layout.mk`` with ``eco/eco_patch.py``, ``eco/eco.tcl`` and
``eco/base_timing.tcl``, and it writes to ``build/eco/layout``:

======================= ====================================================
target                  result
======================= ====================================================
``make eco``            ``5_route.odb`` of the ECO, then the flow's own
                        ``final`` and ``gds`` stages on that folder
``make eco-views``      the hand-off views of the ECO layout
``make eco-equiv``      the ECO netlist proved against the patched RTL
``make eco-edits``      the list of logic edits alone
======================= ====================================================

Each step has a content stamp, as in ``flow/flow.mk``, so the stage is redone
when the base, the patches or the scripts change. ``ECO_BASE`` names the base
folder (``build/ifu`` by default), which must hold ``5_route.odb``,
``5_route.def``, ``6_final.v``, ``6_final.odb``, ``spef/``, ``views/`` and
``scan_chains.txt``, for example ``make eco ECO_BASE=build/r12``. Every object
is found by name or by query, so the stage runs on a later base as it is.

The steps:

1. The patched RTL is synthesized with the base's script and settings.
2. The base's routed netlist and the new one are simulated on the same
   random values of their ports and registers, paired by name. Where a
   register input, clock-gate enable, macro input or output differs, one net
   of the base is mended at a time: its loads move to an existing net, to one
   new gate of that net and another, or to the new netlist's cone of the
   value that it needs. The choice that fits the net's slack in the base
   comes first, then the one with the fewest cells. Gates left without loads
   are swept. A register whose reset value changes is replaced by a flop of
   the other kind on the same nets.
3. New cells are placed where their pins are. An idle cell of the same
   family and at least the same drive within 50 um takes a gate's place
   instead. Every base cell is locked while the new cells are legalized.
4. A new flop joins the leaf net of the nearest flop on the same clock,
   gated or not, so no clock buffer is added. It goes into the scan chain
   right behind the nearest flop on such a leaf, and the chain list is
   rewritten.
5. A new gate whose output net spans over 40 um takes the next drive of its
   family, and slew and load are repaired on the touched nets alone, with
   every other cell and net held and a fifth of each limit kept in hand.
6. The wires of every touched net are taken out, the global route is
   updated and the detailed route finishes them and cures their antennas.
   ``repair_antennas`` is not used, because on a database read back from
   disk it takes every net as newly routed (3,040 diodes in a trial).
7. The flow's final stage writes the netlist, fill, DEF, the SPEF of each
   corner and the GDS, and ``flow/views.tcl`` the views.

The clock tree, macros, pins, outline and power grid are left as they are,
and ``signoff/ifu_eco.toml`` checks them against the base's routed DEF. Run
e01 in ``runs/`` is the first use, on r09.

By default (``ECO_RULE=root``) the rule is formed at the issue's root:
the gate that drives the base's kept issue net takes its inverting twin, and
one ``a31oi`` beside it forms the issue from that, the loop-end term's
inputs and the credit comparison. ``ECO_RULE`` selects another form, built
by ``eco/loop_end.py`` ahead of the repairs and checked on a second set of
shaped patterns as well:

======================= ====================================================
``ECO_RULE``            form (runs)
======================= ====================================================
``root``                one AND-OR-invert gate at the issue's root, the
                        default on a base that keeps the issue net (e15 to
                        e17)
``repair``              the repair's own choice, the release (e03, e08) and
                        e14
``cone``                a fresh loop-end cone, entered behind the partial
                        issue (e04 to e06)
``split``               the credit and error part split by the reach, the
                        loop-end bit joined last (e09, e10, e12); on a
                        base that keeps ``u_aligner.any_loop``, that net
                        taken first in one nand3 and one a221oi with the
                        reach bits last, placed beside the issue's root,
                        which takes it on an inverted input (e13 with an
                        a221o; trials p13 and p14)
``frontier``            the split rule joined as far out in the issue's
                        fan-out as four gates allow (e11)
======================= ====================================================

For ``split`` and ``frontier`` the new cells stand beside their latest
input and are sized for their loads, far copies and long wires get buffers
of the patch's own, widened gates keep their names and places, and step 5
holds the rule's cells and nets, gives a late base driver of a rule input a
stronger drive in place where it fits, and keeps a third of the slew limit
in hand on the other touched nets. The ECO stage opens the base's kept nets
for its edits, because it replaces flops on the reset tree, and keeps them
again before its repair. The frozen check of ``signoff/ifu_eco.toml``
excepts the credit flops, the credit return register and the base's spare
cells, one of which that register takes. The root form swaps its gate in
place, which the check does not count as a change.

``make eco-trial`` runs steps 1 to 3 of the split form on the base's
placed database (``4_place.odb``, the placement's wire estimate and ideal
clocks) and prints where the rule enters, the estimated arrivals and the
base's own arrival and required time at each root that the rule joins, so
that a change of the base can be judged before it is routed (runs p10 to
p14). ``make issue-ends ENDS_LAYOUT=<layout> ENDS_PIN=<cell/pin>`` groups
the failing ends of a routed layout behind one pin by unit and by the gates
after the pin.

Metal-only change
-----------------

A metal revision is made on a final database (``6_final.odb`` of the base
or of the ECO revision) by ``make metal`` and ``make eco_metal``
(``eco/metal.mk``), in four steps:

#. ``eco/metal.tcl`` finds the logic to change by query, from register
   and kept-net names of the RTL, takes the nearest idle spare of the
   needed function that the ECO revision does not use, rewires it, and
   writes the edited DEF with the touched nets' wires taken out.
#. ``eco/metal_route.tcl`` reads that DEF, makes every other routed net
   special with its shapes as special wires, and routes the touched nets
   alone on met1 to met4, so that no other wire, the clock, reset and
   test-enable trees and the grid among them, can move. It ends on the
   antenna check, which sees the routed nets only. No diode can be added,
   so an antenna violation stops it.
#. ``eco/metal_splice.py`` puts the routed nets' wires into the edited DEF
   and stops if any other net, component, pin or supply differs from the
   start DEF. It adds the wire lengths to the stage's report. ``make
   metal-splice-selftest`` moves one wire of a held net in a copy of the
   edited DEF, and the splice must refuse it and name the net.
#. ``eco/metal_finish.tcl`` writes the database, netlist and parasitics of
   the spliced DEF with the flow's final checks (placement, grid, routing,
   antennas) and holds every routed net to the slew limit and to setup and
   hold (``make metal-checks``). GDS and views are the flow's own stages.

No cell is added, moved, resized or swapped, fill and tie cells included.
``reports/metal_changes.txt`` lists each spare taken with its distance from
the cells it joins, the spares left in each group and each rerouted net's
wire before and after. ``signoff/ifu_metal.toml`` and
``signoff/ifu_eco_metal.toml`` hold the layouts to a frozen table against
their start DEFs and to zero cells added or moved, and ``make
signoff-metal`` runs both sign-offs and the project's scripts on both.

What the spare plan delivered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first metal change (an error prefetch line is never held, runs m01 to
m04) needs one ``or2`` in the refill unit. The plan could not carry it.

============================ ============================================
item                         figure (m04, w18, w19)
============================ ============================================
spare taken                  ``spare_aligner_1_or2_1_0``, 296.5 um from
                             the gate it feeds (``_44761_``), 310.7 um
                             from its inverted beat flag and 722.1 um
                             from the ``axi_rresp[1]`` pin buffer
its new net                  409 um of wire, 85 fF (89 fF on the
                             sign-off's extraction)
its slew at ss               1.32 ns (1.34 ns in the ECO metal revision),
                             limit 0.75 ns
spares left                  ``aligner_0`` 25, ``aligner_1`` 23 (one
                             taken by the ECO revision, one by the
                             change), ``issue_queue_0`` 25,
                             ``issue_queue_1`` 25
============================ ============================================

The next metal change can count on the spares for logic inside the aligner
and the issue queue, within about 170 um of wire of a group, since every
spare has drive 1 and reaches the 0.75 ns slew limit at 47 to 61 fF. It
cannot count on them for the refill unit, the fetch control or the ports.
A later spare plan needs a group beside the refill unit (within about
100 um of ``u_refill``), or drive-4 spares that can also serve as
repeaters, and a spacing rule that keeps new nets off the clock and reset
trees: in m04 the new branch added 3 fF to the clock root net and moved
every ``clk`` arrival at ss by 6 ps, with the tree's wires untouched.
