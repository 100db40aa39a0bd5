Aldeburgh-IFU floorplan notes
=============================

The block is one flat level with ten sky130_sram_1kbyte_1rw1r_32x256_8
macros (479.78 x 397.50 um each) in two rows of five along the long edges,
and the standard cells in the channel between the rows and in the gaps
between the macros. The die, which is the outline that the parent receives,
is a 2.5:1 rectangle sized from the synthesized netlist. The scripts are
``flow/floorplan.tcl``, ``flow/tapcell.tcl``, ``flow/pdn.tcl``,
``flow/place.tcl`` and ``flow/spares.tcl``. The figures of the core size and
the macro placement are from the floorplan of runs r13 and r14 on the frozen
RTL, and the later sections name their runs (see ``runs/``).

Core size
---------

We read the 46% starting utilization of the plan as standard-cell area, tap
cells in and fill out, over the placeable area, at global placement before
repair. The placeable area is the core less the macros, their 10 um halos
(clipped to the core) and the three north pin corridors.

* The standard-cell area is taken from the synthesized netlist, with every
  flop counted at the size of its scan twin, because the scan swap follows the
  floorplan. Taps are added as a share of the rows. One tap of 0.46 um stands
  every 28 um of a row, which is 1.64%.
* With five macros a row, the gap between the tag column and bank 2 only two
  halos wide (see below), and a halo height of 407.5 um (macro plus halo), the
  blocked width of a row is 5 x 479.78 + 8 x 10 = 2478.9 um. The corridors
  take the rest of the north row's width over the same height.
* The die adds 10.12 um on the short edges and 10.88 um on the long edges, so
  that every halo lies inside the die. For a core width W the die is
  (W + 20.24) um wide, so at 2.5:1 the core height is (W + 20.24) / 2.5 -
  21.76 um. The placeable area is then W (W + 20.24) / 2.5 - 429.26 W -
  2478.9 x 407.5, which is solved for W.
* The height is rounded to whole rows of 2.72 um, and the die width that gives
  2.5:1 to the nearest site of 0.46 um. The floorplan check holds the die's
  aspect to within one site.

============================================ ==================== ====================
figure                                       r09                  r13, frozen RTL
============================================ ==================== ====================
standard cells, flops at scan size           347,367 um2          347,367 um2
placeable area needed (46% less taps)        783,114 um2          783,114 um2
core                                         2687.32 x 1074.40 um 2706.64 x 1068.96 um
die                                          2707.56 x 1096.16 um 2726.88 x 1090.72 um
die aspect                                   2.470:1              2.500:1
die area (goal 2,955,000 to 2,985,000 um2)   2,967,918 um2        2,974,263 um2
macros with halos                            2,020,303 um2        2,020,303 um2
north corridors                              84,931 um2           92,804 um2
placeable area built                         782,022 um2          780,182 um2
cells and taps before placement              46.2%                46.4%
============================================ ==================== ====================

The core of r09 was set to 2.5:1, which left the die at 2.47:1. The
port-1 pins on the outer edges of the macros are tied off in the die margin,
and the pins sit on its outer edge.

Macro placement
---------------

The macros are found by their master and matched to the RTL instances by the
prefix of their names. Port 0 has all its pins on the bottom edge and on the
lower part of the west edge, so every port-0 pin must face the channel. The
north row keeps the bottom edge down (R0 or MY) and the south row is flipped
(MX or R180). Neighbours are mirrored so that the west-edge pins of two macros
share one gap.

.. list-table::
   :header-rows: 1

   * - column
     - west edge
     - north
     - south
     - gap to the east
   * - 0
     - 10.12 um
     - bank 0, MY
     - bank 0, R180
     - 89.24 um, port-0 pins of both
   * - 1
     - 579.14 um
     - bank 1, R0
     - bank 1, MX
     - 89.24 um, port-0 pins of the tag and BTB
   * - 2
     - 1148.16 um
     - tag, R0
     - BTB, MX
     - 20.00 um, port-1 pins only
   * - 3
     - 1647.94 um
     - bank 2, MY
     - bank 2, R180
     - 89.94 um, port-0 pins of both
   * - 4
     - 2217.66 um
     - bank 3, R0
     - bank 3, MX
     - core edge

* The north row is way 0 and the south row way 1, so a bank's two ways face
  each other across the channel.
* Every macro sits flush with a long edge of the core, and the outer columns
  with the short edges, so no short row is left beside a macro.
* Between the tag column and bank 2 only port-1 pins face each other. They are
  tied off and need no more than the two halos, so that gap is 20 um and the
  other three share the rest of the width.
* Each macro keeps a 10 um halo on every side as a hard placement blockage,
  and the tap step cuts the rows under it. No two macros come closer than two
  halos, which the floorplan script checks together with the core edges and
  the manufacturing grid.
* The channel between the rows is 273.96 um (253.96 um between halos).

Corridors and gap mouths
------------------------

The dispatcher, redirect and update pins (403 in all) run down the three wide
north gaps. Each gap is a soft blockage from the core edge down to the halo
under the row, so the global placer keeps logic out and only the port buffers
are legalized into it. The corridors are 75.68 um wide between
the halos, outside the placeable area.

The south gaps are open for cells. In run p03 global routing ran short of
vertical tracks on 11 gcell edges where the gap between banks 0 and 1 opens
into the channel, because the cells in the gap send their wires up. The top
60 um of each south gap is now a soft blockage, and global routing of p04 to
p08 has no overflow on met1 to met4.

The APB slave stands in the south gaps beside its pins, and its registers and
counters belong in the channel. Left alone, the placer packed those registers
into the gap between banks 0 and 1 at 72% density (run p06, first try).
During global placement the three south gaps below their mouths are now held
at 50% density by partial blockages, which are removed before legalization.
In p08 the gaps came out at 38%, 32% and 15%, and all 195 register-port
registers stand in the channel.

Pins
----

Pins are grouped by interface, and each group stands in the gap that faces
the units using it.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - where
   * - ``dsp_slot_insn[255:64]`` (lanes 2 to 7)
     - north
     - east gap, above the issue queue
   * - the rest of ``dsp_``, ``rdr_``
     - north
     - middle gap, beside the fetch address mux
   * - ``upd_``
     - north
     - west gap, beside the loop-exit table
   * - ``apb_``, ``pclk``, ``preset_n``
     - south
     - west gap, with the ``pclk`` half of the APB slave
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``axi_rready``
     - south
     - middle gap, at the root of the clock and reset trees
   * - the rest of ``axi_``, ``scan_in``, ``scan_out``
     - south
     - any south gap

The short edges, the edge above and below every macro and the narrow gap carry
no pins. Pins go on met2 and met4 at every track, which gives each gap about
300 places. Within those ranges the pin placer picks the places by wire
length. ``axi_rready`` follows the reset, and in shift mode the reset
synchronizer is bypassed, so the pin stands next to ``rst_n`` (r12 and r13
missed its shift-mode output budget by 3.7 and 0.29 ns with the pin elsewhere).

The plan follows the measured crossing demand of the channel, which is
described in run record r11. The fetch buffer, aligner and issue queue stay
together wherever they are placed, and every plan that put the dispatcher
lanes in other gaps only moved the hottest cut, or failed global routing.

Power grid
----------

The supplies are ``vccd1`` and ``vssd1``, which are also the names of the SRAM
supply pins.

============== ====== ========= ========= ===================================
layer          width  pitch     direction where
============== ====== ========= ========= ===================================
met1 rails     0.48   2.72 row  along x   every row
met4 straps    1.6    27.14     along y   channel and gaps, not over macros
met5 straps    1.6    27.20     along x   whole block, the block's supply pins
============== ====== ========= ========= ===================================

The SRAM rings come up on met4 at the east and west edges of each macro. A
macro grid joins them to every met5 strap that crosses, which is 14 vias on
each of the four ring stripes. Signals use met1 to met4 only. The flow stops
if any supply pin is left off its net or ``check_power_grid`` finds a part of
either net unconnected.

Spare cells
-----------

Four groups of 26 cells (a tie cell, five scan flops, four muxes and 16 simple
gates) are created after global placement, two beside the aligner and two
beside the issue queue, 60 um apart. Their inputs are tied, resets released
and the flops clocked by ``clk``. The gates and ties are ``dont_touch``, the
flops are not, because the clock tree builder stops at a ``dont_touch`` flop.
A 60 um square around each group is held at 40% density during the last
global placement, which leaves room for about 150 more cells there.

Checked on the routed layout
----------------------------

The items that the floorplan could not settle were checked on the routed
base of release 1.2 (run w06, ``SIGNOFF PASS``) and again on those of
releases 1.3 and 1.4 (runs w11 and w16, on the same floorplan): the static
IR drop (0.035%
against 3%, an estimate), routing of the corridors and the macro pins with
no router violation and no antenna net at the SRAM inputs, and the clock
arrival at the SRAMs' ``clk0`` pins against the fetch-buffer flops (within
0.293 ns at ss on w06, by ``make clock-report``, 0.343 ns on w11 and
0.351 ns on w16, which is open). The channel's crossing demand is measured at placement only (74%
at the hottest cut for release 1.2, record r11, and 65% for releases 1.3 and 1.4,
whose placement holds the channel beyond the east gap at 55% density while
global placement runs, record r31 to r35).

The netlist of release 1.3 starts at 47.9% of the placeable area, against
the 46% of the plan, because the issue selects last among two copies of the
next-state logic. ``make check-floorplan`` holds it within 2 points.
