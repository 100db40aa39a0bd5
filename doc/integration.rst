Aldeburgh-IFU integration notes
===============================

Aldeburgh-IFU is hardened as one flat block, ``ifu``, on sky130hd. It holds
its ten SRAM macros and runs on two asynchronous clocks. The dispatcher, with
its redirects and target-buffer updates, meets it on the north edge, and the
AXI4 interconnect and the APB register bus on the south edge. Ports and their
cycle rules are tabled in the interface document.

Clocks
------

==== ======================= ============= ===========================
port domain                  func period   shift period
==== ======================= ============= ===========================
clk  everything but the APB  12.5 ns       50 ns
     slave
pclk APB slave only          40 ns         50 ns
==== ======================= ============= ===========================

* ``pclk`` is asynchronous to ``clk`` and needs no phase relation to it. The
  block crosses between them itself, by a request and acknowledge handshake
  with two-flop synchronizers.
* Both clocks must run while either reset is asserted, because the reset
  lengths below are counted in clock cycles and the handshake clears itself
  through the synchronizers. Outside reset either clock may be stopped low.
  The block keeps its state and goes on when the clock runs again, and a
  register access waits while ``clk`` is stopped.

Resets
------

``rst_n`` resets the ``clk`` domain and ``preset_n`` the ``pclk`` half of the
register port. Both are active low, asserted asynchronously and released
inside the block through a two-flop synchronizer each. The chip may therefore
release them without regard to either clock.

* ``rst_n`` must also be the dispatcher's credit reset and the AXI4 port's
  ARESETn. The block starts with four credits (three in the ECO revision) and
  no reads outstanding after it, and a dispatcher or interconnect that kept
  state across it would overflow the credit count or return a beat for a
  read the block has forgotten.
* ``preset_n`` must also reset the APB master. A master that held an access
  phase across ``preset_n`` would see that access start again after the
  release, and a write would be performed a second time.
* Each reset must be held for at least four cycles of ``pclk`` and four cycles
  of ``clk``, which is 160 ns at the functional clocks. This lets the ``pclk``
  side see a ``clk``-side reset and drop a pending request.
* At power-up both resets must be asserted before either is released, each
  for its minimum length. Asserting them together from power-on meets this.
  Until each has been asserted once, the domain behind it is in an unknown
  state.

After ``rst_n`` is released the ``clk`` domain leaves reset at the second
rising edge of ``clk``, then clears the tags and the target buffer in 256
cycles (3.2 us). The first redirect (with ``rdr_flush``) can be given from
that first cycle on and is held until the sweep ends.

A register access whose access phase begins too soon after a release ends
with ``apb_pslverr`` and has no effect. The table gives the waits after which
an access is served. A late synchronizer resolution can add one cycle of the
receiving clock, so we advise software to wait 200 ns after the later of the
two releases.

============ ================================ =====================
release of   access served from               at functional clocks
============ ================================ =====================
rst_n        3 ``clk`` and 2 ``pclk`` cycles  117.5 ns
preset_n     4 ``pclk`` cycles                160 ns
============ ================================ =====================

Register port
-------------

The APB slave is the only logic on ``pclk``. It accepts one access at a time
and passes it to the registers in the ``clk`` domain. At the functional clocks
an access takes one setup cycle and five access cycles, 240 ns in all.

* ``apb_pready`` is high for exactly one cycle per access and is low while
  ``preset_n`` is asserted.
* An access ends with ``apb_pslverr`` when its address is unmapped or not word
  aligned, or when the ``clk`` domain is in reset or has not yet become ready.
* Writes to the read-only registers (``STATUS`` and ``ID``) are ignored
  without an error.
* ``apb_prdata`` is zero for writes and errors. It holds its value between
  accesses.
* When ``rst_n`` is asserted during an access that the ``clk`` side has not
  yet made, the access ends with ``apb_pslverr``. An access that it has made
  ends normally, and the reset then clears whatever a write had set.
* When ``preset_n`` is asserted during an access, the block forgets the
  access, but a write that had already reached the ``clk`` side is still
  performed.

AXI4 read port
--------------

Every read is a single 128-bit beat of one 16-byte line. The block has no
ports for the AR signals below, and the interconnect must take them at these
values.

======== ========= ==============================================
signal   value     meaning
======== ========= ==============================================
ARLEN    0         one beat
ARSIZE   3'b100    16 bytes
ARBURST  2'b01     INCR
ARCACHE  4'b0010   normal non-cacheable
ARPROT   3'b100    instruction, secure, privilege not marked
======== ========= ==============================================

* ``axi_araddr`` is a 24-bit byte address with bits ``[3:0]`` zero. The
  interconnect places the 16 MB program space in the chip's address map.
* ``axi_arid`` is 0 for demand reads and 1 for prefetches. Each ID has at most
  one read outstanding, and beats of the two IDs may return in either order.
* ``axi_rlast`` is not used. A beat with SLVERR or DECERR is not installed in
  the cache, and the packet that needed it leaves with ``dsp_error``.

Pins
----

The die is 2726.88 x 1090.72 um, a 2.5:1 rectangle with its long edges north
and south. The pins stand in the gaps between the macro columns, grouped by
interface as the floorplan notes table them: six of the eight dispatcher lanes
in the east gap, the rest of the dispatcher port and the redirect in the
middle gap, the target-buffer update in the west gap, and in the south the
register port in the west gap and the clocks, ``rst_n``, the scan enables and
``axi_rready`` in the middle gap. The short edges carry no pins.

======= ===================================================== ======
edge    ports                                                 count
======= ===================================================== ======
north   ``dsp_*``, ``rdr_*``, ``upd_*``                       403
south   ``axi_*``, ``apb_*``, ``clk``, ``pclk``, ``rst_n``,   260
        ``preset_n``, ``scan_*``
east    none                                                  0
west    none                                                  0
======= ===================================================== ======

Signals use met1 to met4 only, and met5 is left for chip power.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``. Its own grid is made
of met1 rails under the cell rows and met4 straps. The met4 straps and the
macros' met4 rings connect up to met5 straps over the whole block, which are
its supply pins and join the chip's met5 power.

======= ====== ============== ========= ============================
net     layer  width          pitch     straps (run w16)
======= ====== ============== ========= ============================
vccd1   met5   1.6 um         27.2 um   39
vssd1   met5   1.6 um         27.2 um   39
======= ====== ============== ========= ============================

The straps run east to west across the whole core, 2,707 um long. The two
nets alternate 13.6 um apart, with a ``vssd1`` strap outermost at the north
and south core edges.

The specification holds the static drop on each rail within 3% of the
1.80 V supply (54 mV), counted from the chip's supply to the cells. The drops
of the chip's grid and of the block's own grid add, so the 3% is shared
between the two levels.

Sign-off run w16 (release 1.4) gave a worst drop of 0.605 mV (0.034%) on
``vccd1`` and 0.636 mV (0.035%) on ``vssd1`` at 94.8 mW (w11 of release 1.3
and w06 of release 1.2 gave the same drops at 94.0 and 92.6 mW), with each net fed as an ideal supply over
its met5 pin shapes, which
are the straps over their whole length. Both figures are estimates, because
the SRAM power rests on their typical-only view and 4 mW for each macro. The
block's grid thus takes 0.035 of the 3 points, about 1% of the budget, and
2.97% of the supply (53.4 mV) remains for the chip.

For that figure to hold, the chip must provide:

* A connection to every met5 strap of both nets. A strap left unconnected
  still reaches the others through the met4 straps and macro rings, but its
  cells then draw through the block grid and the drop is larger than w16's.
* The supply along each strap's length. The kit has no metal above met5, so
  the chip can only meet the straps at their ends on the east and west edges,
  where each must continue into the chip's met5 or met4 ring. Fed from both
  ends only, a strap adds its own drop, about 8 mV (0.44%) at its middle by
  hand estimate: 47.9 ohms over its length (0.0285 ohm per square) and
  1.3 mA per strap (52 mA over 39 straps), with uniform load, gives I R / 8. This is not in w16's
  figure, and no run has fed the straps at their ends only. Counted against
  the chip, it leaves about 2.5% for the chip's grid from its supply to the
  strap ends.

Scan
----

Every flip-flop is a scan flip-flop, in eight chains. Chains 0 to 6 shift on
``clk`` and chain 7 on ``pclk``, with ``scan_in[k]`` and ``scan_out[k]`` at
the ends of chain k.

======================= ========= ==========
mode                    scan_mode scan_en
======================= ========= ==========
functional              0         0
shift                   1         1
capture                 1         0
======================= ========= ==========

* ``scan_mode`` bypasses both reset synchronizers, so ``rst_n`` and
  ``preset_n`` act directly on the flops. They must be held high during shift.
* ``scan_mode`` also holds every clock gate open.

Port budgets
------------

The budgets are the time taken outside the block, counted from the clock edge
at the block's registers. Inputs are assumed driven by a
``sky130_fd_sc_hd__buf_4`` and outputs loaded with 10 fF.

============= =================== ===== ============ ============= ===============
interface     ports               clock input delay  output delay  left in block
============= =================== ===== ============ ============= ===============
dispatcher    ``dsp_*``           clk   5.0 ns       5.0 ns        7.5 ns
redirect      ``rdr_*``           clk   6.25 ns      none          6.25 ns
update        ``upd_*``           clk   6.25 ns      none          6.25 ns
AXI4 read     ``axi_*``           clk   5.6 ns       5.6 ns        6.9 ns
register port ``apb_*``           pclk  16 ns        16 ns         24 ns
============= =================== ===== ============ ============= ===============

The redirect inputs have the tightest budget, because the target drives the
SRAM address pins in the same cycle.

Clock latency
-------------

The chip's clock tree must allow for the block's insertion delay. The
arrivals at the registers and SRAM clock pins of the base (run w17, on
sign-off's parasitics, SRAMs on their typical view), in ns:

====== ============== =============== ===============
clock  ss_100C_1v60   tt_025C_1v80    ff_n40C_1v95
====== ============== =============== ===============
clk    3.44 to 4.50   1.89 to 2.48    1.25 to 1.62
pclk   0.68 to 0.78   0.39 to 0.44    0.26 to 0.30
====== ============== =============== ===============

The port budgets are counted from the mean arrival at the registers, as the
timing views and the SDC by mode express them.

Revisions and views
-------------------

Two revisions are handed over, and each must be paired with its own
dispatcher stepping:

============== ============================= =================================
revision       dispatcher stepping           build
============== ============================= =================================
base           current, four-entry skid      ``make views``, into
               buffer                        ``build/ifu/handoff``
ECO revision   next, three-entry skid        ``make eco-views``, into
               buffer, credits a cycle later ``build/eco/layout/handoff``
============== ============================= =================================

The base on the next stepping would overflow its skid buffer, as the
specification's section on the revision shows. Each folder holds the GDS,
the abstract LEF, the netlist without fill, SPEF at ss, tt and ff, a Liberty
timing model at each corner and the SDC of each mode (``func``, ``shift``).
Every view that carries SRAM timing or power rests on the SRAMs' typical
view and is an estimate.

Release 1.4 hands over a new layout of the same RTL (run r68) and the ECO
revision on it (run e20). The die, pins, macro places and grid are those of
release 1.3. The netlist, the timing views and the SPEF are new: the
netlist holds six copies of each fetch-buffer clock gate, and the mean
clock arrival at the registers is 0.26 ns earlier at ss (3.896 ns). Both
revisions pass every check of the sign-off command (w16, e20, and the
clean runs w17, e21). The SRAM
clock pins spread by 0.351 ns against the fetch-buffer flops at ss, over
the project's 0.3 ns, with the half-cycle paths met; that item is open.

Metal revisions of release 1.5 were built on both layouts of release 1.4
(runs m04, w18 and w19): the base metal revision would pair with the
current stepping and the ECO metal revision with the next, as their start
layouts do. They differ from release 1.4 only in that a prefetch line that
returns SLVERR or DECERR is never held (specification section "Metal
revisions"), and the ``ID`` register does not tell them apart. Neither is
released: each fails the slew limit on the one net that its spare drives
into the refill unit. No revision handed over holds the change, so the
views of release 1.4 above are the ones to integrate, and a prefetch error
line is held as the base specification says. ``make metal-views`` and
``make eco_metal-views`` still build their views, into
``build/metal/layout/handoff`` and ``build/eco_metal/layout/handoff``, for
review only.

Release 1.3 handed over a new base, in which the aligner's issue is one net
formed last (run r47), and the ECO revision on it (run e18). The die, pins,
macro places and grid are those of release 1.2, so the block's footprint,
pin plan and supply straps are unchanged. The netlist, the timing views
and the SPEF are new. Both revisions pass every check of the sign-off
command in w11 and e18 but the record of figures, since brought up to date,
and the ECO revision's setup closes at ss (+0.008 ns). The base's SRAM clock
pins spread by 0.343 ns against the fetch-buffer flops at ss, over the
project's 0.3 ns, with the half-cycle paths met; that item is open. The
views of release 1.2 (r23 and e08) stay as described in the release notes.

Not checked for integration: the chip-level drop with the met5 straps fed at
their ends, and flat timing of the block inside the chip.
