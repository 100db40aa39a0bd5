r08: RTL round with copied window selects
=========================================

The first RTL round after r07 changed five paths without changing a cycle,
each from the failing groups of r07's extracted timing at ss (466 ends):

================================================ ====== =========
group in r07                                      ends   worst
================================================ ====== =========
``u_fetch_ctrl.current_q`` to the issue queue     133    -0.343 ns
``rdr_packet_id`` to fetch control, aligner,      218    -0.541 ns
refill, counters, fetch buffer
``upd_pc`` to the loop-exit table                 38     -0.403 ns
aligner position to the event counters            32     -0.389 ns
issue-queue head to ``dsp_`` outputs              7      -0.340 ns
================================================ ====== =========

The redirect decode compares ``rdr_packet_id`` with registered copies of the
last four packet ids, the event counters add a registered event one cycle
later, and the loop-exit table registers the raw update matches and picks its
entry in the pending cycle. The window selects and the head select were each
held in several register copies, to cut the buffer trees behind them (3.3 ns
from ``current_q[0]`` to the window mux in r07).

::

    [INFO RCX-0910] Routed: setup slack -2.687, total -538.132, hold slack -0.019, pins at or over limits 851.
    [INFO RCX-0911] Round 2 kept: setup slack -0.822, total -119.390, hold slack 0.016, pins at or over limits 673.
    [INFO RCX-0970] The rounds end short of the target (setup, hold, limits), since round 13 was undone.

Placement improved from -0.392 to +0.655 ns, but the routed block closed at
-0.823 ns. The worst ends were the new window-select copies themselves: their
inputs come from the late redirect decision, and each copy was placed beside
its muxes, so the late net now ran to 105 flops across the fetch buffer (1.27
ns of slew at one of them). The head-select copies had the same fault on 54
flops. The routed repair stopped after two rounds because the wires were
crowded.

The window copies were taken out. The head select was rebuilt so that its
copies follow only the early head pointer, and the late valid and error terms
sit in eight flops applied after the mux (run r09).

================================= =========== =========== ===========
figure at ss                      r07         r08         r09
================================= =========== =========== ===========
placed WNS, ideal clocks          -0.392 ns   +0.655 ns   +0.825 ns
global route WNS                  n/a         -3.491 ns   -0.788 ns
routed WNS before repair          -2.952 ns   -2.687 ns   -1.482 ns
routed WNS / TNS after repair     -0.541 /    -0.823 /    +0.243 /
                                  -120.1 ns   -119.3 ns   0 ns
================================= =========== =========== ===========
