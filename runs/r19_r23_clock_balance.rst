r19 to r23: clock balance on the routed tree, last slews
========================================================

The tree builder balances on the placement's wire estimates, and once routed
three things drift (rebuild of r18, flow extraction at ss)::

    routed: SRAM and fetch-buffer clk 3.740 to 4.446 ns (spread 0.706), register mean 3.901 ns,
            port skew 0.642 ns (u_refill.demand_data[110]$_DFFE_PP_/CLK at 4.542 ns)

* The branch to the refill unit and the three east SRAMs ran through
  ``clkbuf_6_6_0_clk`` (a ``clkbuf_8`` on 0.19 pF) and two ``clkbuf_16`` on
  0.31 and 0.35 pF, at 0.43 to 0.55 ns of slew, and reached the refill
  registers 0.6 ns after the mean. That was the port-skew miss.
* Behind one fetch-buffer gate the leaves spread by up to 0.48 ns
  (``g_block[6]``: 3.80 to 4.29 ns), so no choice of SRAM tap alone could
  meet 0.3 ns. The gated and ungated fetch-buffer flops of w04's record are
  the same effect.
* The SRAM taps chosen at the tree stage were 0.1 to 0.4 ns off.

The new stage ``flow/balance.tcl`` (doc "Clock tree and routing notes",
section Clock trees) repairs the weak buffers, then moves branches in three
rounds on extracted arrivals, and the routed repair runs again behind it.

Runs
----

r19
  First version, on the routed database of r18 in a scratch folder, then in
  the flow. Twins of weak buffers stood at the centroid of the loads they
  took. Leaves behind a gate were moved by taps in the same round as their
  gate, which swung one block's flops by 0.6 ns, and a round of taps that
  moved branches already moved made the spread worse (0.47, 0.50, 0.82 ns
  in three rounds). The version kept evens out the leaves behind each gate
  by delay cells first, moves gates and SRAMs after, and only delays in
  the last round. Sign-off on r19 (``--only``): antenna clean, slack met,
  port skew met, 16 slews, spread 0.305 ns at ss (clock report on
  sign-off's parasitics), 0.207 ns at tt, 0.142 ns at ff. One twin's input
  reached 0.82 ns of slew, because the twin stood 600 um from its driver.
r20
  Twins beside their originals, an aim of 0.2 ns for the spread, and the
  slew step ahead of the diodes in the antenna stage. Whole sign-off w05.
r21
  The slew step also reads macro input pins (two ``addr1`` pins at 0.79 and
  0.76 ns in w05) and leaves clock nets to the balance stage. It found
  nothing new: the router's timer reads those pins' net as a constant and
  gives it 0.23 ns. Sign-off's saw the net as synthesis left it: the
  wrapper's constant address shared with constant issue-queue bits, buffered
  by repair into one net of 1.1 mm from the channel round both bank-1 SRAMs.
  Placement gives a port-1 pin its own tie only where its net leads back to
  a tie through buffers, and 28 ``addr1`` pins lead through inverters or
  gates.
r22
  The antenna stage gives each of those 28 pins its own tie and buffer past
  the nearest macro edge that the core does not share, and removes the
  buffers left without loads (six). One pin, ``u_data_w0_b3``'s
  ``addr1[0]`` on the macro's outer edge, was reached from the channel side
  round the macro at 0.77 ns behind a ``buf_4``.
r23
  Those tie buffers are ``buf_8``. Sign-off (``--only``) finds no slew, no
  antenna net, and every clock item met; the whole run is w06.

The stage's own report for r20 (flow extraction, ss)::

    tree buffers: ... spread 0.469, register mean 3.836 ns, port skew 0.271 ns
    round 1:      ... spread 0.562, register mean 3.845 ns, port skew 0.349 ns
    round 2:      ... spread 0.411, register mean 3.848 ns, port skew 0.362 ns
    round 3:      ... spread 0.251, register mean 3.859 ns, port skew 0.352 ns

Four buffers took the next size, eight got twins, and 228 delay cells went
in, mostly in front of fetch-buffer leaves. Round 1 overshoots, since a
delay cell gave more than the 0.25 ns assumed for some leaves, and round 3
brings the early branches up to the latest.

Results
-------

================================== ============ ============ ============ ============
figure (sign-off)                  w04 (r17)    r19          w05 (r20)    r23
================================== ============ ============ ============ ============
SRAM to fetch-buffer spread, ss    0.661 ns     0.305 ns     0.294 ns     0.293 ns
spread at tt / ff                  0.371/0.203  0.207/0.142  0.218/0.142  0.218/0.142
port skew at ss (limit 0.5 ns)     0.574 ns     met          0.376 ns     0.376 ns
clock slew at tt (limit 150 ps)    126.4 ps     met          133.8 ps     133.8 ps
setup WNS at ss                    +0.156 ns    +0.122 ns    +0.113 ns    +0.113 ns
hold WNS at ff                     +0.053 ns    +0.075 ns    +0.065 ns    +0.063 ns
antenna nets                       18           0            0            0
slews over 0.75 ns at ss           27           16           2            0
================================== ============ ============ ============ ============

The spread is measured by ``make clock-report`` on sign-off's parasitics,
the other figures by sign-off. At ss the spread keeps only 7 ps of margin:
the latest sink is a gated fetch-buffer flop of ``g_block[6]`` and the
earliest a flop of ``g_block[4]``, and the delay cells come in steps of
about 0.25 ns, so the last round can not close it further. A finer delay
cell or a fourth round of taps is the next step if a change upstream moves
it.

Not checked: the stage's effect on the channel's crossing demand (the 228
delay cells stand beside the leaves they feed, in the fetch buffer's rows).
