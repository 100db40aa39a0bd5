Restructuring record
====================

The aligner's loop (registered position, packet end among the window's
halfwords, fill and credit checks, next position and the fourth-delay-slot
switch) must close in one cycle, because a bubble there loses a packet. Where
a path missed, the RTL was restructured without changing a cycle at any port,
and the testbench compared every port with the reference model on every cycle
after each round. This record keeps each round with the slack before and
after. The loop slack is measured by ``scripts/loop_slack.tcl`` from the
aligner's position registers back to themselves, at ss 1.60 V 100 C with 5%
OCV and 375 ps uncertainty.

The aligner loop
----------------

The loop met from its first netlist, so no round was needed on it. The
window is rotated from the registered one-hot offset, instruction starts are
found on the 16-halfword window by a prefix scheme on the predecode wires,
and the extraction and lane steering hang off the registered position and the
start flags, outside the loop.

=============================================== ===============
run                                             loop slack
=============================================== ===============
d01-7, placed, estimated wires, ideal clocks    +1.513 ns
w01, routed, extracted at ss, built clock tree  +0.690 ns
w02, routed, extracted at ss, built clock tree  +0.918 ns
e01, ECO revision on r09, extracted at ss       -3.258 ns
r17, base of w04, extracted at ss               +0.875 ns
e02, ECO revision on r17, extracted at ss       -3.385 ns
r23, base of w06, extracted at ss               +1.320 ns
e03, ECO revision on r23, extracted at ss       -2.776 ns
e05, loop-end cone at the issue's driver        -1.567 ns (flow's extraction, not equal)
e06, loop-end cone behind the partial issue     -1.536 ns
e07, repair's rule, placement of e06            -2.871 ns (flow's extraction)
e08, ECO revision as released (layout of e03)   -2.780 ns (-2.776 ns by ``make loop-slack``)
e09, rule split by the reach, first layout      -0.132 ns
e10, rule split by the reach                    -0.055 ns
e11, rule at the issue's fan-out frontier       -0.197 ns
e12, split rule with stronger late drivers      -0.064 ns
r26, base with the loop-end term kept (not      +1.077 ns
adopted)
p14, issue selecting last, placed, estimated    +1.372 ns
wires, ideal clocks (not adopted)
r35, issue selecting last, base of w07, at ss   +0.859 ns
(not adopted)
e14, ECO revision on r35, at ss                 +0.275 ns
r47, issue selecting last, base of w11 and      +0.935 ns
release 1.3, at ss
e18, ECO revision on r47 (root form), at ss     +0.936 ns
r68, release 1.4 (same RTL, new clock tree), at +1.165 ns
ss
e20, ECO revision on r68, at ss                 +1.168 ns
=============================================== ===============

The ECO revision's two-credit rule puts the packet's loop-end bit into the
issue decision. The credit comparison reads registers and settles early,
but the loop-end net of the base was built for the queue's entry flops and
arrives about 3 ns after the decision needs it, so the ECO on r09 misses the
loop by 3.258 ns (run e01), on the base of w04 by 3.385 ns (run e02), and on
the signed-off base by 2.776 ns (run e03). The clock balance of r19 to r23
gave the base's loop 0.445 ns more and the ECO's 0.609 ns.

Runs e04 to e06 built the loop-end bit again beside the issue decision, from
the instruction starts inside the packet and the window's halfword bits, as
edits of the ECO stage. Entered at the issue's own driver it is not equal to
the revision (the partial issue also feeds two gates of the fetch control
that take the rule). Entered at the three gates behind the partial issue it
is equal and takes the loop from -2.780 ns (e08) to -1.536 ns (e06), but the starts
arrive at 10.5 to 10.9 ns and the rule has 11.61 ns there, so the
revision still misses, with 137 cells and 59 slews over the limit. The
released ECO keeps the repair's own rule (e08, the layout of e03). The run
record of e04 to e08 has the figures and the bounds of a membership form and of the base's own
cone.

Runs e09 to e12 split the rule by the reach, so that its credit and error
part is one gate with the reach bits last, and join the loop-end bit last,
with each new cell placed, sized and buffered for its wire. The loop itself
comes within 0.055 ns of closing (e10), but the issue's fan-out into the
fetch control needs the rule sooner than the loop does, and the revision
misses there by 2.348 ns, limited by the instruction starts and the far
loop-branch bits at 10.9 to 11.0 ns. From e08 on, the loop slack is taken by
``make loop-slack`` (OpenROAD on the final DEF); the flow's own tool read
the same layout of e08 at -2.780 ns.

The sign-off report of e10 (setup -2.348 ns, limited by the loop-end
bit's own inputs) led to one more round, in the base. The aligner formed
the loop-end term per instruction, selected by the packet's last
instruction as ``next`` is, and kept it as its own net without the error
term, with a layout-only bound to hold it early. No cycle changed and every
testbench run passed. On the routed base r26 the term arrives at 11.17 ns
(14.32 ns before) and the loop keeps +1.077 ns (+1.320 ns on r23), but that
base missed its own sign-off on the clock slew at tt and the outline goal,
and the rule on it still missed by 1.393 ns (e13), so the round was not
adopted and the RTL is again that of ``3e647d0`` (run record r24 to r26 and
e13).

The sign-off report of e13 then showed that the miss lay after the issue:
its join settled at 13.24 ns and 5 to 19 gates followed it to 594 failing
ends, so it was needed by about 11.68 ns. One more round formed every next
value that the issue reaches for both outcomes from early signals and let the
issue select in the last gate, with the queue's entry gates opened on the tail
entry alone. No cycle changed and every testbench run passed. At placement the
issue's root moved from 7.99 ns (p10) to 9.51 ns needed (p14), and the loop
read +1.372 ns (+1.628 ns on p10). The two copies of the next-state logic
added 1.4 points of utilization in the released outline, and the routed base
kept three shorts at the east end of the channel (r30), so the round was not
adopted either (run record p11 to r30).

With the channel beyond the east gap held to a lower density during global
placement, the same RTL routed without violations (r35). On its sign-off's
extraction at ss the issue's root is needed by 13.61 ns, 1.93 ns later than
e13's join, and the loop reads +0.859 ns. The ECO revision on it keeps its
loop at +0.275 ns but misses by 0.328 ns behind the issue (e14), and the base
itself failed its sign-off on setup, shift recovery and slews (w07). Main
therefore stayed on release 1.2 (run record r31 to r35).

The closure of that base (runs r36 to r47) kept its placement and RTL and
fixed the sign-off's misses in the layout. The ECO's rule now stands in one
``a31oi_4`` beside the issue's root, whose driver takes its inverting twin,
so the rule costs one gate of 0.41 ns where e14's three took 1.44 ns. The
base of w11 reads +0.935 ns on the loop and the ECO revision on it (e18)
+0.936 ns, and its setup closes at ss. This base is release 1.3 (run record
r36 to r51).

The worst loop path runs from ``u_aligner.offset_q[7]`` through the window
select, the instruction walk and the issue decision into ``u_aligner.block_q``
(38 cells, 9.91 ns arrival against 11.42 ns required).

Other rounds
------------

================================= ======================================== =========== ===========
path                              change                                   before      after
================================= ======================================== =========== ===========
``upd_pc`` to the loop-exit       the update finds its entry in its own    -0.102 ns   +0.20 ns
table                             cycle and writes it in the next, with a  (p07)       (placed)
                                  bypass for lookups in between; the trip
                                  count is stored as its complement less
                                  one, so the final-iteration test needs
                                  no adder
``rdr_target`` to the SRAM        the redirect target reaches the address  +1.35 ns    +1.25 ns
address                           through one final mux selected by        (synthesis) (synthesis)
                                  ``rdr_valid``; the block-steal decision
                                  feeds only registers
``rdr_packet_id`` to the redirect every redirect decision built twice,     -0.462 ns   -0.370 ns
decisions                         once for each value of the aligner's     (synthesis) (synthesis)
                                  issue, selected by the late issue at
                                  the end; not adopted
================================= ======================================== =========== ===========

The second row records the cost of adding the target stream's block steal to
stage A while keeping the redirect's address path to three gate levels.

The third round answers run w01, which misses setup by up to 0.778 ns on
paths from ``rdr_packet_id``. It passed every testbench run at depths 6, 7
and 8 and shortened most of those paths in the synthesis estimate (to the
target stream +0.229 ns from -0.315 ns, to the aligner's block +0.347 ns from
-0.108 ns), but the issue queue's discard compare got worse (-0.370 ns from
-0.051 ns). A layout run made while it was being written, with flow changes
of its own, closed at -1.43 ns and says little. The estimate moves by up to 0.5 ns on unrelated edits, so the round
was set aside until it can be judged on a routed layout. The next attempt
keeps the two copies for the stream and fetch decisions and stores each queue
entry's neighbour ids, so that the discard compare needs no arithmetic on
``rdr_packet_id``.

The round of run r09
--------------------

The latest routed layout before this round, r07, still missed setup at ss by
up to 0.541 ns on 466 ends, mostly behind the 6.25 ns redirect budget and
the aligner's issue. Four paths were restructured without changing a cycle,
and every testbench run, the four-state reset check and the mutation check
passed on the result.

================================= ======================================== =========== ===========
path                              change                                   before      after
================================= ======================================== =========== ===========
``rdr_packet_id`` to the redirect ``rdr_packet_id`` is compared with       -0.541 ns   +0.304 ns
decisions                         registered copies of the last four       (r07)       (w02, all
                                  packet ids, which count with every                   paths)
                                  issue, in place of ids formed by
                                  subtraction; the compare took 1.1 ns
                                  against 1.95 ns
aligner issue and redirect to     each counter holds a base and the event  -0.389 ns   met
the event counters                of the last cycle, and reads as their    (r07)       (w02)
                                  sum, which equals the immediate count
                                  in every cycle
``upd_pc`` to the loop-exit       the raw matches are registered, and the  -0.403 ns   +0.304 ns
table                             entry and the pointer move are decided   (r07)       (w02, worst
                                  in the pending cycle from registers                  path)
issue-queue head to ``dsp_``      the output mux is driven by nine         -0.340 ns   +0.763 ns
outputs                           register copies of the head pointer;     (r07)       (w02)
                                  the late valid and error terms are held
                                  in eight flops and applied after the
                                  mux
``current_q`` to the window mux   five register copies of the window       -0.343 ns   not adopted
                                  selects; their late inputs then ran to   (r07)       (r08:
                                  105 flops spread over the fetch buffer               -0.823 ns)
================================= ======================================== =========== ===========

The third round of the earlier table is replaced by the first row: the
comparison now needs no arithmetic on the late input, and the issue queue's
discard compare keeps its ids as before.


Release 1.4 keeps this RTL and builds a new clock tree and new reset trees
on the same placement. The loop then reads +1.165 ns on the base (r68) and
+1.168 ns on the ECO revision (e20), on their sign-off's extraction at ss:
the gate copies moved the loop's registers 0.26 ns earlier on average, but
the loop's launch and capture moved together (run record r52 to r68).
