Design review
=============

The plan was checked before design work against the requirements and the
plan alone, by working concrete cases through it, and only faults with a
failing case are listed. A second round of cases came later from a reading of
the plan and the requirements, and the findings of the routed layout's
closure (R1 to R9) joined it. Every finding below has
a fix in the specification or the floorplan, or the reason why none is needed,
and a test or run that covers it. Test names are runs of the testbench
(``+test=NAME``) unless another script is named.

Severity is serious where the case breaks function or a target, and minor
where it costs rate, area or margin.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - serious
     - Fetch supplies exactly 128 bits a cycle. Alternating 192- and 64-bit
       packets at four blocks gave 667 packets per 1000 cycles, and three
       256-bit packets then six 64-bit ones at six blocks gave 900. No depth
       sustains a packet a cycle for every mix that averages 128 bits.
     - The rate is stated with a burst bound (running excess over 128 bits
       within 256 bits). Only depths 6 to 8 keep it, and the reference model
       takes the depth as a parameter.
     - ``workload`` prints ``packets_per_kcycle`` on the 256, 256, 64, 64, 64,
       64 window, held to at least 990 by a sign-off goal; random mixes are
       printed as further figures.
   * - O2
     - serious
     - A one-packet loop body at halfword 4 refetches partly used blocks. A
       predicted branch that learns where its fourth delay slot ends only
       from predecode brings its target to the aligner late.
     - The prediction acts when the aligner issues the branch packet, and the
       first target block is fetched in the next cycle, four packets ahead of
       need. The fall-through stream is fetched on until the fourth delay slot
       issues, with the target stream limited to ``B - 3`` blocks, so no
       recorded end is needed. The loop rate is stated from block alignment
       and measured.
     - ``workload`` prints ``loop_packets_per_kcycle``; ``predict`` runs
       BTB-predicted branches and table-predicted loops against the model on
       every cycle.
   * - O3
     - serious
     - A one- or two-packet loop needs branches inside delay slots, so two to
       four targets would be pending at once, which one delay count cannot
       track.
     - Program rule: no branch in the delay slots of a taken branch. The
       shortest loop is the loop-end packet and its four delay slots. A
       prediction is ignored while a target is pending.
     - ``predict`` runs a five-packet loop through its final iteration.
   * - O4
     - minor
     - Demand line X then prefetched X+1: X+1 went through the cache and cost
       two idle cycles, and a late prefetch caused a second request and a
       second install in the other way.
     - The prefetched line is held in the refill unit's line buffer and
       forwarded from there; a miss on a line being read waits for that read.
       A line is installed only after its own lookup missed.
     - ``miss`` counts AR requests per line while outstanding and checks the
       ways of each set; the refill model in the protocol models checks the
       same properties exhaustively.
   * - O5
     - minor
     - A redirect two cycles after the branch, with unaligned 256-bit delay
       slots: four blocks of delay slots are unfetched, so the target cannot
       appear within five cycles of the redirect.
     - The remaining delay-slot blocks are fetched first, and the bound counts
       from the later of the redirect and the fetch of the last delay-slot
       block.
     - ``redirect`` asserts the bound in those terms, with early and late
       redirects.
   * - L1
     - serious
     - ``rst_n`` rises and the start redirect comes while the synchronizer
       still holds reset, so it is lost and fetch never starts. A redirect in
       sweep cycle 10 reads unswept tags.
     - The specification names S0 as the first cycle in which a redirect is
       taken. One taken during the sweep is held, the latest winning, and is
       served after it. No lookup is made during the sweep.
     - ``reset`` redirects in S0 and during the sweep; the four-state reset
       simulation shows no unknown control output.
   * - L2
     - serious
     - The first redirect after reset, and recovery after ``dsp_error``, name
       a packet whose four delay slots do not exist.
     - ``rdr_flush`` restarts without delay slots. After an error packet
       nothing issues until a redirect, which then acts as a flush.
     - ``reset`` starts with a flush; ``miss`` returns error responses and
       recovers with a flush.
   * - L3
     - serious
     - ``rst_n`` pulses with four packets in a stalled dispatcher. Credits
       return to 4, four more come back, and the count overflows. Reads still
       outstanding on one ID return after reset and are installed under a new
       miss's tag.
     - ``rst_n`` is also the dispatcher's credit reset and the AXI4 port's
       ARESETn, as the integration notes state.
     - ``reset`` asserts ``rst_n`` alone in mid-traffic with credits out and
       reads outstanding, with the testbench's dispatcher and AXI4 models
       reset by ``rst_n``.
   * - L4
     - serious
     - ``preset_n`` alone while a request is in the ``clk`` synchronizer
       clears address and data, and the ``clk`` side acts on cleared fields.
       ``rst_n`` alone clears read data that the ``pclk`` side is about to
       return.
     - The crossing's holding registers have no reset and change only on
       launch or capture. Each side waits for the other's synchronized
       handshake signal to be low after its reset.
     - ``registers`` asserts each reset alone in each cycle of a register
       transfer, at minimum length, from a random start state.
   * - L5
     - serious
     - A delay slot spans line L (a miss) and L+1 while the redirect's target
       fills the free blocks. A contiguous ring window either takes a target
       block as the tail of the delay slot or waits forever.
     - Blocks are kept per stream in fetch order, and the target stream holds
       at most ``B - 3`` blocks until the fourth delay slot issues.
     - ``miss`` redirects while a delay-slot block misses; the model runs at
       depths 6 to 8.
   * - L6
     - minor
     - After the next dispatcher stepping about one credit is in hand at full
       rate, so each loop-end packet waits two cycles and a five-packet loop
       runs below a packet a cycle.
     - Stated in the specification; the straight-line rate is kept and the
       revision's loop rate is measured.
     - The revision's workload prints its loop rate.
   * - L7, B5
     - minor
     - The depth rule compared synthesized cells with 36,000, which is the
       placed count, so depth 7 would give about 38,700 placed cells.
     - The depth is chosen by the placed count (synthesis plus the growth
       measured at the first placement) nearest 36,000, among 6 to 8.
     - The run record of the first synthesis and placement gives the counts.
   * - B1
     - serious
     - Port 1's ``csb1`` and ``addr1`` pins on the right edge and ``clk1`` on
       the top edge of eight of ten macros face an abutting macro or the core
       edge, so they cannot be tied off.
     - Every macro keeps a 10 um routing halo, and no two macros abut.
     - ``make check-floorplan`` (halos, orientation); LVS in sign-off.
   * - B2
     - serious
     - About 400 north pins run down three 85 um gaps while the gaps were
       counted as placement area, so the true density was 52 to 59%.
     - The north gaps are pin corridors with placement blocked, outside the
       placeable area, and the core is sized from that.
     - ``make check-floorplan`` (utilization by the plan's definition) and
       the global-route overflow in the run record.
   * - B3
     - minor
     - The APB slave and the registers in one south gap would sit at 76%
       local density.
     - Only the ``pclk`` half of the APB slave stands in a gap; registers and
       counters are in the channel.
     - Placement picture and region density in the run record.
   * - B4
     - minor
     - The area estimate left out about 12,000 tap cells, so the real start
       was 47.7%.
     - Taps are counted in the estimate and in the definition.
     - ``make check-floorplan``.
   * - B6
     - minor
     - SRAM falling edge to the fetch buffer, with setup, predecode, fan-out
       and derate, summed to 6.03 ns against 5.875 ns.
     - Way mux at the fetch buffer, tag compare in parallel with the wire,
       predecode after the buffer, and the SRAMs' ``clk0`` pins and the
       fetch-buffer flops within 0.3 ns.
     - Placed timing of these paths in the run records; ``make clock-report``.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - The core cannot compute the fall-through address after a mispredicted
       taken branch, because expanded instructions hide their size: after a
       two-instruction packet at 0x1000 the next packet may be at 0x1004,
       0x1006 or 0x1008.
     - ``dsp_length`` gives every packet's size in halfwords, minus one, and
       the specification defines the fall-through address from it.
     - Every run compares ``dsp_length`` with the model; ``predict`` builds
       its mispredict redirects from it.
   * - S2
     - serious
     - ``rst_n`` alone during a register access: the ``pclk`` side holds its
       request for an acknowledge that never comes, and the ``clk`` side
       waits for the request to fall, so ``apb_pready`` stays low.
     - A ``clk``-side ready flag is synchronized into ``pclk``. While it is
       low, pending and new accesses end with ``apb_pslverr`` and the request
       drops. The minimum ``rst_n`` length covers it.
     - ``registers`` asserts ``rst_n`` in each cycle of a transfer.
   * - S3
     - serious
     - The BTB had room for a one-bit tag. A false hit on a recorded
       delay-slot end could stop the fall-through, so a long packet never
       completes and no redirect comes.
     - The entry holds the full 12-bit tag, the branch packet's position and
       a 16-bit target within the branch's 128 KB region. Nothing stops the
       fall-through before the fourth delay slot issues. A predicted packet
       that holds no taken branch is redirected by the core.
     - ``predict`` trains stale entries and checks recovery against the
       model.
   * - S4
     - serious
     - The frozen base gave the revision no reliable way to see a loop-end
       branch: the tables mark it only after training.
     - The base aligner decodes loop-end branches from the instructions and
       drives ``dsp_loop_end``. The revision adds only the credit comparison.
     - Every run compares ``dsp_loop_end`` with the model.
   * - S5
     - serious
     - Next-line prefetch installed line L+1 in way 1 while way 0 held it,
       losing a useful line and leaving two copies.
     - A prefetched line is not installed on return. It is held and installed
       only when a lookup of it misses, so it can never sit in both ways.
     - ``miss`` checks the ways of each set; the refill protocol model checks
       that no line is installed twice.
   * - R1
     - minor
     - The die of r09 was 2707.56 x 1096.16 um, 2.47:1, because the
       floorplan set the core to 2.5:1 and added the die margins after.
       The outline that the parent receives is the die.
     - The floorplan solves the die for 2.5:1 and the core follows less the
       margins: 2726.88 x 1090.72 um, 2,974,263 um2 (goal 2,955,000 to
       2,985,000), 46.4% before placement. The floorplan check holds the
       aspect within one site.
     - ``make check-floorplan`` (outline item) and its self test on a die
       20 um narrower; sign-off goal ``die_area_um2`` in run w04.
   * - R2
     - serious
     - The channel's horizontal tracks bind: 2,055 nets against 1,561
       tracks at the east gap made r10's global route fail, and small
       placement changes moved setup by tenths of a nanosecond.
     - Demand per column cut measured by unit (``make channel-demand``).
       The aligner's output logic and the issue queue make the hottest cut
       wherever they sit. Pins are grouped by interface. Four other pin
       plans and unit regions moved the hot cut or failed (record r11). The
       hottest cut stays at 74%, so the margin is not reached, and the row
       stands in the pending list.
     - Records r11 and r13 (demand before and after); open.
   * - R3
     - serious
     - The stock tree put the SRAM ``clk0`` pins at the ends of its branches:
       0.766 ns spread against the fetch-buffer flops at ss (w02, limit
       0.3 ns), and 157.6 ps clock slew at tt.
     - SRAM ``clk0`` pins taken off before the tree is built and each hung
       on its own buffer at the tree net whose arrival matches the
       fetch-buffer median; sink slew aim of 0.25 ns at ss. Routed, that
       still spread by 0.661 ns (w04), because wires loaded some tree
       buffers far beyond the builder's estimate and the leaves behind one
       fetch-buffer gate spread by up to 0.48 ns. A balance stage on the
       routed tree now splits or resizes weak tree buffers, evens out the
       leaves behind each gate with delay cells, and moves gates, SRAM
       buffers and late branches by tap and delay cells on extracted
       arrivals (record r19 to r23). Spread 0.293, 0.218 and 0.142 ns at
       ss, tt and ff; port skew 0.376 ns; clock slew at tt 133.8 ps.
     - ``make clock-report`` on sign-off's parasitics and sign-off's clock
       check on run w06; ``balance.txt`` of each run.
   * - R4
     - minor
     - ``scan_mode`` is constant in both modes, so repair left the clock
       gates' test enables on one wire (11 slews up to 1.05 ns in w02), and
       the routed repair took a built tree out again (r14).
     - The tree is built in placement with the constant lifted and kept
       ``dont_touch``; ``axi_rready`` gets its own branch of the reset tree
       for the shift-mode path through the bypassed synchronizer.
     - Sign-off's electrical check on runs w04 and w06 (no test enable over
       the limit; four loop-table test enables at 0.76 ns after the antenna
       diodes of r18 to r20 take a stronger driver in the antenna stage
       since r21) and the shift-mode output budget (+0.704 ns in w06).
   * - R5
     - serious
     - 28 antenna nets (long met4 runs into SRAM ``din0`` and ``addr0``) and
       90 slews on long channel nets in w02; the router's repair added 803
       gates with open outputs as antenna load.
     - A repeater at every SRAM port-0 input, each port-1 pin on its own tie
       and buffer, input buffers kept at their pins, diodes and bridges in
       an antenna stage of its own, no open-output gates. The 18 nets left
       in w04 came from the kit's cell LEF, which gives the diode a gate
       area that sign-off's does not, so the router's check passed nets one
       diode short; the flow now reads a copy without it, at margins of 30%
       and 10% (record r18). The last slews were diode-loaded nets and
       port-1 address pins that synthesis had put on shared constant nets:
       drivers over 0.65 ns take the next drive ahead of the diodes, and
       those pins get their own tie (record r19 to r23).
     - Sign-off's antenna and electrical checks on run w06: no antenna net,
       no slew over the limit.
   * - R6
     - minor
     - One npc.2 fault where a repair put an ``o21ai_0`` against an
       ``and2_0`` (w02).
     - One free site on each side of every ``o21ai_0`` and tie cell before
       each legalization, in placement, clock tree, route and antenna stages.
     - Sign-off's DRC on the GDS of runs w03 and w04: clean.
   * - R7
     - minor
     - Two mutants survived the sign-off's mutants check: bit 8 of one
       loop-table entry's speculative count stuck at 0 where it is read, and
       the lost reset of ``demand_request`` in the refill unit. Only one entry
       ever counted past 255, and the lost reset showed only in the four-state
       reset check.
     - The ``trips`` run holds a loop of 257 to 280 iterations in each of the
       32 entries and predicts every final iteration. The lost reset stays a
       survivor with its reason in the sign-off configuration: at every
       ``clk`` edge in reset the flag's next value is zero, and every reset
       the specification allows spans such edges. A probe showed that only a
       2 ns reset in scan mode with no ``clk`` edge tells it apart. A keep
       entry would take the whole refill unit out of the draw.
     - ``trips`` (32 of 32 entries past 255, no wrong prediction in its second
       pass); the mutants check on commit ``16fbe43`` catches 29 of 30 and 20
       of 20; ``make reset-xcheck`` sees the lost reset.
   * - R8
     - minor
     - The four-state reset check passed order apart, in which ``rst_n`` is
       released before ``preset_n`` has ever been asserted, only because the
       register file's ``if`` takes its else arm on the unknown request read
       from the ``pclk`` side. The specification did not say what each domain
       does before the other's first reset.
     - Power-up rule in the specification: both resets are asserted, each for
       its minimum length, before either is released, and what holds without
       the rule is stated. The check holds the handshake flags of both sides
       to known values and runs the three orders the rule allows. The case
       with ``rst_n`` alone first is proved over the register port from any
       start state: the ``pclk`` side drops its request by the third ``pclk``
       edge, and the ``clk`` side makes no access it did not launch.
     - ``make reset-xcheck`` (3 of 3 orders and the proof pass); its self test
       reports order apart and fails the proof on a copy that keeps its
       request.
   * - R9
     - minor
     - The IR figure of 0.03% was computed with every met5 strap of the block
       fed over its whole length, which the integration notes did not
       require, and they called the whole 3% the block's share although the
       drops of the chip's grid and the block's add.
     - The integration notes table the met5 straps, require the chip to join
       every one, and share the 3%: the block takes 0.034 points (run w02,
       estimate) and 2.97% remains for the chip. Straps fed at their two ends
       only, as the kit allows, add about 0.44% by hand estimate, which comes
       out of the chip's share.
     - The IR check of sign-off run w02 (estimate). The end-fed straps are a
       hand estimate, not run.

ECO revision
------------

The specification of the ECO revision was read against its requirements
alone, working concrete cases cycle by cycle. The findings are below, with
the fix in the specification and what covers it. Model runs are those of
the link model in the protocol models document, and bench runs those of
``make eco-bench``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The next stepping's credit contract at the pin was not stated, and
       the rate and overflow claims rest on it. Read as ``dsp_credit`` a
       cycle later at the pin (d = 2) on top of the unit's return register,
       the credit loop takes four cycles and three credits carry 750
       packets/kcycle, not one packet a cycle. The base on the next stepping
       overflows by two only if the entry frees two cycles after its credit.
       If it freed with the credit, a stall from cycle 0 and one credit in
       cycle 6 give 1, 2, 3, 4, 4, 4, 3, 4 in use against O = 1, 2, 3, 4, 4,
       4, 4, 5, an overflow of one.
     - A credit contract table for each stepping: ``dsp_credit`` in s + 1 at
       full rate and at the earliest for both (d = 1), the entry free from
       t + 1 with the current stepping and t + 2 with the next. The return
       register follows from it, the loop is one cycle longer in all, and
       three credits keep one packet a cycle. O(s) is the next stepping's
       occupancy under the contract, so the base overflows by two. The
       testbench's dispatcher already kept the contract and is unchanged.
     - ``fetch_link_eco`` and ``fetch_link_base_next``; the skid-buffer
       check on all eleven bench runs, the directed run's credit loop at
       d = 1 (1000 packets/kcycle), and the self test's ``four_credits`` and
       ``early_return``.
   * - E2
     - minor
     - The redirect bound had no figure for a loop-end target. At d = 1 and
       one packet a cycle, a redirect with d of 4 taken in the cycle that
       aligns the fourth delay slot sends a one-block loop-end target in
       t + 4, not t + 3. A delay-slot redirect whose loop-end target follows
       the fourth delay slot directly has it held two cycles.
     - At d = 1 the bound grows by max(0, 2 - b), two cycles at most, with b
       the cycles before the target that issue no packet that is sent. The
       specification lists the three cases, and the target of a redirect with
       d of 4 or more is still sent by t + 5.
     - Bench: the bound plus the cycles the rule held, up to two, on 438
       redirects (108 with the target held, one left out for a longer hold),
       and no hold of three cycles at full rate. Self test ``hidden_hold``
       and ``three_in_hand``. The bench does not compute b.
   * - E3
     - minor
     - The interface's entry "credit return and issue in one cycle" gave a
       credit in cycle t with a send in t + 1, not the case it names, and
       said issue for a send.
     - Renamed "credit return and packet sent in one cycle" in both tables.
       The ECO entry gives both cases (credit and send in t: -1 at the end of
       t, +1 at the end of t + 1; credit in t - 1 and send in t: no change at
       the end of t), and a new entry says a credit returned while a loop-end
       packet waits at the aligner is in hand from t + 2.
     - Every bench run compares ``dsp_valid`` with the model in every cycle;
       the directed run's credit probe (no packet in t + 1, one in t + 2).
   * - E4
     - minor
     - Deadlock freedom needed an unstated assumption on the dispatcher. One
       that keeps two credits until a further packet arrives, while the next
       packet is a loop end, holds it for good: a count of 1 or less, nothing
       queued, at most one credit in hand.
     - The contract obliges the next stepping, while no packet arrives, to
       return all but at most one of its credits in the end.
     - ``fetch_link_eco_keeps_one`` (one credit kept for good) passes;
       ``fetch_link_eco_keeps_two`` deadlocks as it must.
   * - E5
     - minor
     - The ECO revision's straight-line window "keeps its 990
       packets/kcycle", a figure derived nowhere. 990 is the limit, and the
       base measures 1000.
     - The base rate section defines the window (400 packets after the 30th
       of a pass, 1000 at one packet a cycle) and the limit of 990, which
       allows four cycles without a packet. The ECO revision states 1000, as
       in the base.
     - Bench ``workload``: 1000 on the ECO revision, as in run w02 on the
       base.
   * - E6
     - minor
     - The shortest loop's 5/7 (714 packets/kcycle) was stated without its
       condition. It holds only when the base runs that loop at one packet a
       cycle.
     - The condition is stated, and a loop that the base runs slower loses
       less, by the mix bound.
     - Bench ``workload``: the five-packet loop at 714, held to 704 to 724,
       against 1000 in the base.

ECO layout
----------

The ECO revision's layout runs (e01 to e03) were read against its
requirements and records. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - Every recorded attempt at the setup miss changed the credit side of
       the rule, which settles early, and took the base's loop-end net
       ``_10464_`` (14.32 ns at ss), while the issue decision needs the bit
       about 3 ns sooner. None changed where the bit comes from.
     - The ECO stage builds the loop-end bit again from the instruction
       starts and the window's halfword bits (``ECO_RULE=cone``), found by
       what they compute on two sets of patterns, and enters it at the gates
       behind the partial issue. It is equal to the revision but misses
       setup at ss by 4.195 ns (loop -1.536 ns against -2.780 ns without it),
       with 59 slews over the limit, so the release keeps the repair's own
       rule. The pending row lists the cone, the membership form (96 cells
       against 146 left, bound about 11.8 ns against 11.61 ns) and the
       base's own cone (bounded by ``error_packet`` at 12.04 ns).
     - Runs e04 to e08; the ECO stage's check of every endpoint on both
       pattern sets.
   * - F2
     - minor
     - The frozen check held the clock tree, pins, pin order, outline and
       the met5 grid, but not the macros: only the ``cells_moved`` figure
       held them.
     - ``[frozen]`` keeps ``placement`` as well, with an ``except`` for the
       three credit flops, the new credit return register and ``_28249_``,
       each with its reason in the configuration.
     - Run e08 (frozen passes); run e06, whose cone removes two more gates
       and whose legalizer moved a base cell by 0.46 um, fails it.
   * - F3
     - minor
     - The ECO configuration had no target of its own beside its size. The
       revision's five-packet loop rate (714 packets/kcycle) was held only
       by the bench.
     - Goal ``bench_short_loop_packets_per_kcycle`` of 704 to 724 in
       ``signoff/ifu_eco.toml``, from the workload's FIGURE line.
     - Runs e06 to e08: 714, goal met.

The rule's forms (e09 to e12) were read against the records of e04 to e08.
The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - The record's membership bound and the cone of e06 both took the
       error term after the reach, so every form had the reach, the error,
       the rule and the entry gates in series, and the bound of the base's
       own cone rested on ``error_packet`` (12.04 ns), which is late only
       through the reach.
     - ``ECO_RULE=split``: in each reach case the credit and error part is
       an early constant of the window, so it becomes one o211ai whose last
       inputs are the reach bits, and the loop-end bit enters last, in two
       halves, as two more inputs of the gates behind the partial issue.
       ``error_packet`` leaves the rule. The form misses by 2.348 ns, limited
       by the loop-end bit's own inputs.
     - Runs e09, e10 and e12, signed off whole; loop slack before and after in
       the restructuring record.
   * - G2
     - serious
     - e06 lost about 2.5 ns to its layout: repair buffers of 0.5 ns on base
       nets that the cone loads, cells at the centroid of their nets 360 um
       from the aligner, and halfword bits from copies 0.9 to 1.1 mm east.
     - The stage places each new cell beside its latest input, takes each
       bit from the copy nearest to its term and ANDs far bits beside them,
       sizes each cell for its load, drives far copies and long wires
       through buffers of its own, holds the rule's cells and nets for the
       repair, and gives a late base driver the next drive in place where it
       fits. The join gates keep their names and places where they fit.
     - Run e10, with a table of its worst rule path (cell, load, wire span,
       delay) beside the bound in its run record.
   * - G3
     - minor
     - The membership form was counted but not built, so the pending row
       listed one built form.
     - The third built form is the rule at the issue's fan-out frontier
       (``ECO_RULE=frontier``), which the reports call for because the
       required times there are later. The issue net's own first gates
       number 51, so the entry within reach is one level further on the
       fetch control's side (11.73 ns against 11.61 ns). The pending row
       lists the cone, the split form and the frontier form, each built and
       signed off. The membership form was not built: its inputs are the
       same far loop-branch bits that bound the other forms.
     - Runs e06, e10 and e11; ``signoff/pending``.

Base ready for the rule
-----------------------

The records of e06, e10 and e11 were read for what the three forms share,
and the change that followed (a loop-end term in the base, and the split
rule on it) was read by a reviewer who had only the requirements, the
specification and the change, and who worked concrete cases through it.
Rows H1 to H3 are the first reading, J1 to J6 the change's review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - serious
     - The base's ``q_loop_end`` arrives at 14.32 ns at ss on w06, because
       it only feeds the queue's loop-end field, so every form of the rule
       built the term again from the instruction starts and far halfword
       copies.
     - The aligner forms the term per instruction, selected by the
       packet's last instruction as ``next`` is, keeps it as its own net
       (``any_loop``), and a layout-only bound holds it early (7.4 ns
       before routing, 7.9 ns for the routed repair). It arrives at 11.17
       ns beside ``reach_one`` at 11.13 ns (r26). That base missed its own
       sign-off on the clock slew at tt and the outline goal, so it was
       taken out again.
     - Testbench and ECO testbench on the new RTL (every run passes); runs
       p09, p10, r24 to r26; restructuring record.
   * - H2
     - serious
     - Any gate in series with the issue reaches its 51 first gates; e10
       misses on 1,987 ends that way.
     - The split rule takes the base's net first: one nand3 of the
       credits, the first block's error and ``any_loop``, then one a221o
       whose reach inputs come last, joined as one more input of the
       issue's gates. Judged at placement first (``make eco-trial``: allow
       at 7.14 ns against 7.99 ns, p10). Routed it misses by 1.393 ns
       (e13, sign-off's slack check), because the two gates and the widened join take 2.04 ns
       after the net, where about 0.5 ns is in hand.
     - Runs p10 and e13, with the stage table of e13's worst rule path in
       its run record; ``signoff/pending``.
   * - H3
     - minor
     - The README's status and release paragraphs carried the history of
       every release.
     - The README keeps the design, the picture, the targets, what is
       closed and open with the commit of its figures, and how to build
       and test; the releases are in ``doc/release_notes.rst``.
     - README.
   * - J1
     - serious
     - The first form, ``|(member & loop_at)``, and a rule of three
       m-terms and an o211ai put five stages between the term and the
       issue's join; with the term at 11.0 ns the rule would reach the join
       at 12.25 to 13.25 ns against 11.61 to 11.95 ns.
     - The term is selected by the packet's last instruction, in the shape
       of ``next``, and the rule is one nand3 and one a221o (exact for all
       128 input cases, also for reach_two without reach_one).
     - Run p10 (trial) and e13; the rule's function is checked by the ECO
       stage on random and shaped patterns and by the equivalence check.
   * - J2
     - serious
     - With the starts at 10.5 to 10.9 ns the term cannot come earlier than
       about 11.15 ns, so a rule with two gates after it reaches the join
       at 11.65 ns at best.
     - Not fixed: r26 puts the term at 11.17 ns and e13 misses, as the row
       foresaw. The budget is stated in gates after the term in the run
       record.
     - Run e13.
   * - J3
     - serious as written
     - The change called ``credit_short`` registered; a flop of the
       current compare would let a loop-end packet issue a cycle early
       (count 2 with 1 queued).
     - No fault in the patch: ``credit_short`` is a compare of the credit
       count and the queued count, both registers, with no flop of its
       own. The description was corrected.
     - ECO testbench ``credits`` and ``workload`` runs, which compare every
       port with the revision's model on every cycle.
   * - J4
     - minor
     - A bound ``-through`` the net bounds whole paths to the queue, which
       repair may meet on the gates after the net, and it must not reach
       the ECO's repair.
     - The bound counts the 0.5 ns of gates and 0.5 ns of setup after the
       net; the ECO stage and sign-off read only the mode's SDC. On routed
       wires the bound at 7.4 ns stopped the route (r24), so the routed
       repair takes 7.9 ns.
     - Runs r24 to r26.
   * - J5
     - minor
     - The budget used the figures of release 1.2, which a new synthesis
       and placement change.
     - The trial and the ECO read the new base's own timing (p10, r26).
     - Runs p10, e13.
   * - J6
     - minor
     - The ECO's new and swapped flops need their clock leaves and chain
       places.
     - As in e08: the credit flops are replaced in place on their leaves
       and chains, and the credit return register joins an existing leaf
       and chain (frozen ``except`` names them).
     - Run e13 (0 cells moved); scan shift was not run on e13.

The issue selects last
----------------------

The records of e10 to e13 were read for where the miss lives, which gave
rows K1 to K4. The change that followed (a restructuring round in which the
issue selects last, the released outline kept, the rule's last gate beside
the issue's root) was read by a reviewer who had only the requirements, the
specification and the change, and who worked concrete cases through it.
Rows M1 to M5 are that review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - serious
     - In e13 the issue's join settles at 13.24 ns and is needed by about
       11.68 ns, because 5 to 19 gates follow it to 594 failing ends
       (loop-exit table 320, fetch control 163, aligner 54).
     - Every next value that the issue reaches is formed for both outcomes
       and the issue selects last; both cases are kept as nets, the issue
       is one kept net, and a layout-only bound holds the paths through it.
       At placement the root is needed by 9.51 ns against 7.99 ns (p10).
       Not met on a routed base: the base did not route cleanly (r30).
     - Runs p11 to p14, r27 to r30; ``make issue-ends`` on e13; every bench
       run, mutants and coverage on the restructured RTL.
   * - K2
     - serious
     - r26 failed the outline goal (die sized again from the netlist) and
       the clock slew at tt on one leaf of spare flops at 0.28 ns at ss.
     - The floorplan keeps the released die and reports the starting
       utilization (47.6% for p14); the clock balance holds every leaf to
       0.20 ns at its registers' clock pins. Both stay on the branch of the
       round, since main is on release 1.2.
     - Runs p11 to p14 (die, utilization); the leaf rule was not seen to act
       on r30.
   * - K3
     - serious
     - e13's a221o took 0.73 ns, a buffer for its wire 0.33 ns and the
       widened join 0.72 ns.
     - The rule's last gate is an a221oi placed beside the issue's root,
       which takes it on an inverted input (and3b to nand4b, or an
       AND-OR-invert gate at a NAND root) sized for its load, or a nor2b
       after a root of another kind.
     - Trial on p13 and p14 (11 cells on p14); no routed ECO was built.
   * - K4
     - minor
     - The kept loop-end term and its bound cost area and a bound; they are
       worth keeping only if the rule needs them.
     - Judged at placement: without the term the rule rebuilt the bit in
       125 cells and entered at a net of 8.55 ns (p13); with it, 11 to 21
       cells. The term was kept.
     - Run p13 (both trials).
   * - M1
     - serious
     - The issue queue's six entry gates were already ``issue & tail``, so
       selecting last gains nothing, and their clock comes about 0.5 ns
       ahead of the leaves.
     - The entry gates open on the tail entry alone; a free entry's fields
       are never read.
     - Every bench run; the proof against release 1.2 names exactly these
       six enables and ends undecided, so the bench alone covers the step.
   * - M2
     - serious
     - Some 630 selects need a three-level tree and a long leg, about 2.0
       ns after the root with a mux at the end, against 1.85 ns in hand.
     - The layout-only bound through the kept issue net makes the repair
       build the tree for the ECO's need.
     - Run p14 (root needed by 9.51 ns); not routed cleanly (r30).
   * - M3
     - serious
     - The ECO's RTL patch would no longer apply, and a drifted context
       would apply at an offset.
     - The patch is rebuilt on the restructured base, and the ECO sources
       apply it without fuzz (kept on main).
     - ECO bench on the patched copy (714 packets/kcycle on the five-packet
       loop).
   * - M4
     - minor
     - Where the loop-end net lives was not stated.
     - The base's own ``q_loop_end`` takes the per-instruction term, as in
       r26.
     - Run p13.
   * - M5
     - minor
     - The round had no record with the slack before and after.
     - The run record p11 to r30 and the restructuring record.
     - This table and the records.

The issue selecting last, routed
--------------------------------

The round in which the issue selects last was taken to a routed base in the
released outline, which gave rows N1 to N5. The layout change that followed
(the density cap at the east end of the channel, a fourth round of the clock
balance, and a capacity cut at the macro corners that was taken out again)
was read by a reviewer who had only the requirements, the specification and
the change. Rows P1 to P5 are that review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - serious
     - r30 kept three met1 and met2 shorts at the corner of bank 3's north
       macro through every further detailed route.
     - The cause is demand, not geometry: the global route put 30 and 25
       nets into the corner gcells against 19 and 3, and the router's own
       mend gave up on windows of 17 to 26 nets. A capacity cut at every
       macro corner beside a gap moved nothing (r31) and was taken out. The
       density cap of N3 removed the demand, and the first detailed route
       ended with no violation.
     - Runs r31 and r33 to r35; sign-off w07 (routing, antennas and LVS pass;
       DRC fails on two npc.2 spacings elsewhere).
   * - N2
     - serious
     - r30's balance ended at 0.356 ns between the SRAM clocks and the fetch
       buffer at ss, against 0.3 ns.
     - On r35's placement the three rounds with the leaf-slew rule give
       0.295 ns at ss, 0.176 ns at tt and 0.136 ns at ff on sign-off's
       extraction. Two forms of a fourth round made it no better (r33) or
       worse (r34) and were taken out.
     - Clock report on r35 with w07's parasitics; runs r33 and r34.
   * - N3
     - serious
     - The round's cells filled 56.3% after global placement and the hottest
       cut reached 80% at bank 3's west edge, with 700 of its 963 nets the
       queue's.
     - The doubled logic's area is in the loop-exit table and fetch control
       (9,870 of about 11,000 um2), whose ends need it, so a selective form
       was not built. The channel beyond the east gap is held to 55% while
       global placement runs, at a target density of 0.67: the hottest cut
       falls to 65% (683 nets at bank 3's edge). Starting utilization 47.9%.
     - Run table with the hottest cut beside each run; floorplan check 13 of
       13 on r35. Main is on release 1.2, so the cap is on the round's branch
       only.
   * - N4
     - serious
     - No new base had reached sign-off, and the issue's required time on
       routed wires was unmeasured.
     - r35's whole sign-off (w07) fails on setup (-0.145 ns on 31 ends),
       recovery in shift (-0.113 ns), 17 slews and two npc.2 spacings, so
       main is back on release 1.2. The issue's root is needed by 13.61 ns
       at ss (1.93 ns later than e13), and the ECO on r35 misses by 0.328 ns
       on 351 ends (e14).
     - Sign-off w07 and e14, the project's scripts on r35; no clean ``make
       signoff`` was run, since no release was made.
   * - N5
     - minor
     - The queue's gate change stands on the bench alone.
     - The equivalence tool compared the queue before and after the change
       sequentially from reset at its ports, with free registers. It found
       no difference and no proof in either of two runs of 900 s (the second
       with the unset entries chosen after reset), so the step is still
       covered by the bench alone.
     - Two undecided proofs (exit 2), not counted as a pass; every bench run.
   * - P1
     - serious
     - A fourth balance round of whole delay steps cannot bring a spread of
       0.25 to 0.30 ns under 0.25 ns: on r33 it went from 0.291 to 0.292 ns
       and the port skew from 0.330 to 0.364 ns.
     - The fourth round was taken out after r34's form by earlier taps did
       worse (0.338 ns).
     - Runs r33 and r34; r35 without it.
   * - P2
     - minor
     - The third round lets a delayed branch land 0.02 ns past the latest
       sink, and a delay cell measured 0.288 ns against the 0.25 ns model.
     - None on main: this is the release's balance stage, and a change would
       alter the released layout. Listed for the next closure pass.
     - Balance report of r33.
   * - P3
     - minor
     - The density cap's comment said the queue's storage moves toward the
       gap, but 61% of its registers' area stays beyond it.
     - The run record says what the cap does: the queue's nets across bank
       3's edge fall from 700 to 340 while its storage stays.
     - Run record r31 to r35; cut-demand figures of r30 and r33.
   * - P4
     - minor
     - The cap tells the rows apart by a south macro's edge being on the core
       edge, and a south macro one row up would give an empty region.
     - None: the cap stays on the round's branch, and every macro is flush
       with its core edge in the released floorplan.
     - Floorplan check (macro_flush).
   * - P5
     - minor
     - The floorplan and layout notes did not describe the cap, the target
       density of 0.67 or a fourth round.
     - None on main, where none of them is in the flow; the run record
       describes them.
     - Run record r31 to r35.

Closure of the base in which the issue selects last
---------------------------------------------------

The whole sign-off of that base (w07) failed on four classes, and its ECO
(e14) built the rule in three gates. Rows Q1 to Q7 are the closure pass.
The change was then read by a reviewer who had only the requirements, the
specification and the change, which gave rows R1 to R8.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Q1
     - serious
     - 17 slews up to 1.231 ns at the clock gates' SCE pins and one buffer
       of the test-enable tree (w07). The tree builder moved four queue
       gates by up to 660 um after placement had fixed that tree.
     - The test-enable tree is built again at the end of the clock-tree
       stage from a query of its loads, grouped by position, each buffer
       among its loads, and kept.
     - Sign-off's slew check in both modes at every corner (w09 to w11).
   * - Q2
     - serious
     - Recovery in shift -0.113 ns (w07): ``rst_n`` reached the queue's
       lane registers through 25 repair buffers.
     - The trees of ``rst_n`` and ``preset_n`` are built the same way from
       their bypass multiplexers, which are sized and kept, with the
       ``axi_rready`` branch on the root. Shift recovery at ss went from
       -0.198 to +4.977 ns on the flow's extraction, func removal at ff
       from +0.103 to +0.265 ns.
     - Sign-off's recovery and removal checks (w09 to w11); run record r36
       to r47.
   * - Q3
     - serious
     - Two npc.2 markers, each an ``and2_0`` that the clock-tree stage's
       legalization abutted to a ``buf_1``.
     - The cells to pad are found from the library's GDS: 70 abutting
       pairs fail, covered by ``and2_0`` and ``conb_1``, which the stages
       from the clock tree on pad by one site.
     - Sign-off's DRC (w08 to w11).
   * - Q4
     - serious
     - Setup -0.145 ns on 31 ends from ``rdr_packet_id`` (w07). The paths
       are long by logic (38 cells, 5.13 ns, 0.03 ns of wire), not by the
       packing, and the routed repair stopped by its price.
     - A higher price of period in the routed repair, the repair once more
       after the diodes with pin swaps allowed and a share kept for the
       fill, a lower slew aim before the diodes, and early leaves of
       registers delayed in the balance's last round. w08: -0.029 ns on 10
       ends, w09: -0.049 ns on 13, w10: -0.002 ns on one.
     - Sign-off's setup check (w11).
   * - Q5
     - minor
     - The balance took 0.25 ns per delay cell, where the cells of r37 took
       0.17 to 0.38 ns, and its last round delayed every branch outside the
       aim, which left 0.358 and 0.381 ns (r37, r38).
     - A load-dependent delay model, and a last round that only moves
       branches outside a 0.25 ns window and never past the latest sink
       (0.256 ns on the balance's own extraction). On sign-off's extraction
       the margin is -0.043 ns at ss, +0.072 ns at tt and +0.150 ns at ff.
       The ss figure stays open (``signoff/pending``): the balance reads the
       layout tool's extraction. Three forms on sign-off's reached 0.331,
       0.317 and 0.315 ns (r48 to r50), and a fourth 0.249 ns, which made
       the paths from ``rdr_packet_id`` miss setup by 0.145 ns (r51).
     - Clock report at ss, tt and ff (w11); run record.
   * - Q6
     - minor
     - The antenna stage's fix for a port-1 pin on its own tie was on a
       branch only.
     - The release's balanced database has no such pin (52 of 80 on
       placement's ties, none alone under another name), so the release is
       not affected. The fix is in this base's flow.
     - Query of the release's database, run record.
   * - Q7
     - serious
     - The ECO's rule took three gates (1.44 ns) after the root, and the
       frozen exceptions named the release's cells (e14).
     - ``ECO_RULE=root``: the root takes its inverting twin and one
       ``a31oi_4`` forms the issue. The frozen exceptions are the credit
       flops, the credit return register and the base's spare cells. The
       root's swap in place is no frozen change (e17).
     - e15 (rule path +1.136 ns), e17, e18 with its whole sign-off.
   * - R1
     - serious
     - The tree builder's last level could repeat forever: two buffers more
       than 1,600 um apart make two single groups at every further level.
     - A level that joins nothing hangs its points on one buffer, and the
       builder stops with an error after 12 levels. The buffer stood at the
       root in release 1.3 and stands among its loads in 1.4 (row S3).
     - r43 onward, whose trees end in five levels.
   * - R2
     - serious
     - The balance ended with the port skew at 0.509 ns (r39), over its own
       target, because the last round moved no port branch.
     - The last round also delays leaves of registers left early, from
       0.3 ns before the mean.
     - r40 onward (0.351 to 0.362 ns); sign-off's port skew (w11).
   * - R3
     - minor
     - Q4 was not shown closed on r39: the flow's final setup read
       -0.076 ns.
     - The further fixes of Q4, judged by sign-off.
     - w09 to w11.
   * - R4
     - minor
     - Five test-enable buffers each drove one other tree buffer a few um
       away, and the rst_n bypass reached its tree over a detour.
     - None in release 1.3: the form that passes single points up a level
       ran on another route (r41) that missed setup by 0.24 ns. Fixed in
       release 1.4 (row S4).
     - Tree listing of the clock-tree stage.
   * - R5
     - minor
     - The model charged the inner cells of a delay chain 0.21 ns where the
       ss Liberty gives 0.15 ns, so chains of two or three land early.
     - None in the scripts, for the same reason as R4. The last rounds
       check the chain against the latest sink, so an early landing only
       leaves some spread. Closed with the measurement of row S4.
     - Balance report (r44: 0.256 ns after round 3).
   * - R6
     - minor
     - The ECO stage padded only the tie cell, so a new ``o21ai_0`` could
       abut an ``and2_0``.
     - The ECO stage reads the base's padding list.
     - ECO sign-off's DRC (e18).
   * - R7
     - minor
     - The layout notes still gave the balance's 0.25 ns step, the old test
       enable and the ECO's old default form.
     - The layout notes and the ECO notes were brought up to date.
     - Reading of the notes.
   * - R8
     - minor
     - The tree script began with a summary of its steps.
     - Cut to a section label and the hazard.
     - None (style).

SRAM clock spread, port paths and the reset trees
-------------------------------------------------

Release 1.3 signs off on the command but its clock report fails at ss
(0.343 ns against 0.3 ns), and the router's crosstalk estimate named the
top net of the ``rst_n`` tree. Rows S1 to S4 are that pass. The change was
then read by a reviewer who had only the requirements, the specification
and the change, which gave rows T1 to T7. Runs and figures are in the run
record of r52 to r68.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Each fetch-buffer gate stands mid-channel and drives 156 flops over
       1,600 um, and its leaves arrive up to 0.23 ns apart (w12). The
       balance read the layout tool's extraction, 0.19 ns off the
       sign-off's at some leaves.
     - Gate copies by column, the balance on the sign-off's extractor and
       a fourth round. The spread met 0.3 ns only without the copies
       (0.295 ns, r60, r61), where the port paths missed. Open, with its
       best figure in ``signoff/pending``.
     - Clock report of r53 to r65, w13, w14.
   * - S2
     - serious
     - Any change to the tree moved the ``rdr_packet_id`` paths, which had
       9 ps: r55 put the line buffer 0.55 ns before the mean and missed by
       0.23 ns. Synthesis sees the 6.25 ns input delay (its estimate meets
       by 0.073 ns), so the cone has no room for the tree's derates.
     - Capture leaves moved to 0.1 ns after the mean on port paths alone,
       gate copies that lower the mean by 0.26 ns, a last repair that sees
       the redirect inputs 0.1 ns late, a trim on the sign-off's
       extraction, and a delay cell ahead of the clock pin of a port
       register that still misses. r68 meets by 0.009 ns (w16). The RTL
       was not changed.
     - w13 to w16, r63 to r68.
   * - S3
     - serious
     - The router's crosstalk estimate gave ``rst_n_tree_net_5_115``
       (1,500 um from a buffer at the root) 0.71 of the supply, enough to
       reset flops.
     - Three times the layer spacing on every net above the leaf level of
       the ``rst_n``, ``preset_n`` and ``scan_mode`` trees, the last buffer
       among its loads, and repeaters every 300 um. No net is named from
       r59 on. Released in 1.4 (r68).
     - Route and antenna logs of r52 to r68, ``scripts/tree_coupling.py``
       on w12 and w14.
   * - S4
     - minor
     - R4 and R5 stood open.
     - R4: single points go up a level (r59 on). R5: an inner delay cell
       takes 0.24 ns on the sign-off's extraction against the model's
       0.21 ns (r50), which the last rounds bound by never passing the
       latest sink. Closed with that measurement.
     - r59 to r68; run record of r36 to r51.
   * - T1
     - serious
     - The capture pass checked only the register sinks of a leaf, but its
       delay moves every sink, fetch-buffer flops and clock cells included.
     - A leaf that drives anything but non-fetch-buffer registers is left.
     - r63 on.
   * - T2
     - minor
     - The trim's result was not held: one pass lost 0.005 ns on the new
       wires (r62) and was saved.
     - Passes are compared on the new wires and taken back on a loss, and
       the router runs up to three more times on violations. Taking a pass
       back swaps the cells back and routes again, which did not restore
       the slack in r66 (-0.154 ns); no pass was taken back in r68. Hold is
       not checked after the trim.
     - r63 on; hold in the final stage's report and sign-off.
   * - T3
     - minor
     - Repeaters laid along x first from a buffer in a south gap can fall
       on a south macro and are moved by legalization.
     - None. Listed.
     - Tree listing of the clock-tree stage.
   * - T4
     - minor
     - Each far load takes its own repeater chain, so spaced nets run side
       by side, and the coupling report has no limit. The name map ran
       into the port section.
     - The name map ends at the next section. The router's estimate, which
       names no net from r59 on, is the measure of S3. Chains shared
       between loads: none. Listed.
     - r59 on.
   * - T5
     - minor
     - A single load at the leaf level still gets a buffer.
     - None: a leaf buffer drives its load over up to 150 um. Listed.
     - Tree listing.
   * - T6
     - minor
     - The layout notes and this table still described the released flow.
     - The layout notes describe the flow of release 1.4; this section
       records the round.
     - This table.
   * - T7
     - minor
     - The extractor that the balance and trim call was outside the stage
       stamps, and its procedure was written twice.
     - Its version joins the balance and antenna stamps, and one procedure
       (``flow/signoff_parasitics.tcl``) serves both.
     - r63 on.

Metal revisions
---------------

The metal-only change of release 1.5 (an error prefetch line is never held)
was specified first and then read by a reviewer who had only the
requirements, the specification and the change, which gave rows V1 to V4.
Rows U1 to U3 come from the runs. Runs and figures are in the run record
of m01 to m04 and w18 to w20.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - serious
     - The nearest idle spare of any function stands 296 um from the
       refill logic that the change joins. Routed, its one new net carries
       85 fF, and the spare's ``or2_1`` slews 1.32 ns against 0.75 ns. No
       spare type of the plan reaches 0.75 ns above 61 fF.
     - None within the plan: the base layers are not changed. Neither
       metal revision is released. The layout notes give what the next
       spare plan needs (a group within about 100 um of the refill unit,
       or drive-4 spares).
     - m01 to m04; ``electrical`` in w18 and w19; ``make metal-checks``.
   * - U2
     - minor
     - The tree's wires are held, but the new ``input17690`` branch
       couples 3 fF onto the clock root net, so every ``clk`` arrival at ss
       moves by 6 ps and the spread by 1 ps.
     - None: the route holds every other wire but keeps no distance from
       the trees. Listed for the next spare plan.
     - Clock report of m04.
   * - U3
     - minor
     - The project's own proof ends without an answer (exit 2) on a final
       netlist, because the column copies of the fetch-buffer clock gates
       have no partner in the RTL. The same holds for r68.
     - None. The sign-off's ``equiv`` and ``rtl`` checks prove the metal
       netlists. Listed.
     - ``make metal-equiv``; w18.
   * - V1
     - serious
     - With an OKAY beat in r and the waiting block discarded in r, the
       metal section's definition of waiting (not discarded in r) would
       hold the line, where the base installs it in r+1 and stage A
       fetches nothing in that cycle.
     - The definition is limited to error beats. OKAY beats are treated as
       in release 1.4 in every revision, and a block that waited at the
       start of r still takes the install.
     - Directed case "OKAY prefetch, waiting block discarded in r" and
       "in r-1" (w21, w22); the switch's release in r by the random runs.
   * - V2
     - serious
     - After a dropped line, a miss on L-1 prefetches L again, and a miss
       on L whose first miss was discarded finds a pending demand request.
       The text claimed case 5 for every later miss.
     - Only the first miss that finds no read or request of L in flight
       takes case 5, and later misses follow cases 2 to 4, in the metal
       section and the interface.
     - Directed case "discarded in r-1, later miss" and the random runs.
   * - V3
     - serious
     - After ``rst_n`` with a prefetch outstanding, the first miss on L
       need not make a demand read: sequential code prefetches L behind a
       miss on L-1.
     - The reset case says only that the read is forgotten and the buffer
       is empty. Later misses follow the ordinary cases.
     - Directed reset case.
   * - V4
     - minor
     - The demand AR of a case 5 miss was said to be presented from m+2,
       which fails while the AR register holds a prefetch that the slave
       has not accepted.
     - The text points to the AR register rule, and says "at the
       earliest".
     - Random runs with AXI4 back-pressure.
