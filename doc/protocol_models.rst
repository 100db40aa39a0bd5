Protocol models
===============

We check two of the unit's protocols with small Murphi models before their
RTL is written: the link between the unit and the dispatcher and core
(``models/fetch_link.m``), and refill with next-line prefetch
(``models/refill.m``). Both step one clock cycle per rule and take every
input as a free choice in each cycle, so each run covers every order and
latency of events at the chosen size. They are checked with rumur, outside
CI:

.. code-block:: sh

   make -f models/model.mk model             # models with the proposed fixes
   make -f models/model.mk model-as-written  # each fix off, expects a counterexample

Outputs and logs go to ``build/model/``. The verifier is compiled with
``cc -O2 -mcx16`` and runs on four threads unless ``MODEL_THREADS`` says
otherwise.

Link model
----------

The model holds the six-entry issue queue, its free count as it stands at
the start of the cycle, the credit count, the aligner's delay count, its
pending target and its stopped and idle states, the dispatcher's skid
buffer, and a core that resolves every packet it receives. Fetch is reduced
to one choice per cycle: the next packet is available or not, and it may
be an error packet, be predicted taken or hold a loop end.

Each run checks one pairing of a unit revision with a dispatcher stepping,
set by the constants ``ECO_UNIT`` and ``NEXT_DISPATCHER``:

================================ ============== ===================================
run                              unit           dispatcher
================================ ============== ===================================
``fetch_link``                   base           current stepping
``fetch_link_eco``               ECO            next stepping
``fetch_link_eco_current``       ECO            current stepping
``fetch_link_eco_keeps_one``     ECO            next stepping, one credit kept
``fetch_link_base_next``         base           next stepping, must fail
``fetch_link_eco_keeps_two``     ECO            next stepping, two credits kept,
                                                must fail
================================ ============== ===================================

The ECO unit starts with 3 credits, holds a returned credit in a return
register for a cycle before it counts, and issues a loop-end packet only
while two or more credits are in hand. The current stepping has four skid
entries and takes a packet into an entry as soon as its credit has gone
back. The next stepping has three entries and reuses one only from the
second cycle after its credit went back, so at each packet it counts the
packets held plus a credit returned in the cycle before. This is the credit
contract of the specification: both steppings return a credit no earlier
than the cycle after its packet (d of 1 or more), and only the entry frees
later.

The constant ``DISPATCHER_KEEPS`` lets the dispatcher keep that many credits
for good: it returns a credit only while it holds more packets than that.
The specification asks the next stepping to return all but at most one of
its credits while no packet arrives. With one kept, packets must still flow.
With two kept, a loop-end packet held by the two-credit rule waits for good.

Program addresses are reduced to segments, runs of straight-line packets.
Every redirect target and every predicted target starts a segment that no
packet in flight uses, so a stale packet can never pass for the expected
one. Packet ids are kept as ages (packets aligned since), and the 5-bit
comparisons of the specification are made on ids rebuilt from them. A
redirect may name any packet received in an earlier cycle among the last
16, with or without ``rdr_flush``, whether its delay slots remain or have
passed.

The core checks, at every packet it receives:

* the segment is the expected one, and exactly four delay slots come between
  a taken branch and its target,
* ids rise by one between discards, and never repeat,
* no packet reaches a full skid buffer, and no credit is returned above the
  start count,
* with the next stepping, a loop-end packet leaves at least one entry free,
* packets sent in the cycle of a redirect or earlier may be squashed by id,
  and every later packet must be on the path.

Invariants hold the credit count within its start, and equal to the start
less the packets held by the dispatcher and a credit in the return register. A liveness property asks that packets can always
flow again once the core stops sending flushes of its own, so that a flush
cannot hide a hang.

Refill model
------------

The model holds two ways of one set, the set's LRU bit, a fetch buffer of two
blocks with stage M, the miss register, the prefetch buffer, the demand and
prefetch requests, the AR register, the outstanding read of each ID and the
registered demand beat. The AXI4 slave accepts and answers in any later
cycle, with OKAY or an error, and a redirect to any line may come in any
cycle. Stalls and bypasses are only those the specification states:

* an install takes the SRAM port, and stage A fetches nothing in that cycle,
* a lookup in the install cycle of its own line is filled from it,
* a miss waits for an outstanding read of its line,
* a redirect discards the waiting block but not its read.

It checks that no line is installed while it is cached (so never in both
ways), that no line is requested on AR while a read of it is outstanding,
that each ID has at most one read, that a block is filled only with its own
line or an error, and that fetch can always resume after the last redirect.
``model.mk`` also runs it with two sets and four lines (no wrap of the next
line), and with three blocks.

Readings we had to choose
-------------------------

Where the specification leaves a cycle open, the models take these readings:

* A miss chooses its case at the edge that registers it, from the state
  during the miss cycle. A read counts as outstanding up to and including the
  cycle of its beat, and its ID takes a new AR load only from the next edge.
* A prefetch beat is written into the prefetch buffer at its edge, so the
  line is held in the next cycle, and is installed then if a block waits for
  it. The block "waiting for" a read is the waiting block of the same ID and
  line.
* Lookups read the tags and data as they were before the install of the same
  cycle. When an install and a hit meet in one set, the install sets the LRU
  bit.
* Step 1 of a miss (no fetch in m + 1) follows from the waiting block. A
  redirect in m + 1 discards that block and fetches its target in m + 1 when
  the port is free.
* The aligner holds a loop-end packet stopped by the credit rule; it is not
  overtaken. "Two credits in hand" means two or more.
* The next stepping's entry takes a packet again only from cycle t+2 of a
  credit raised in cycle t. The specification now states this as the credit
  contract. It is the limit the next stepping is checked against, and the
  reason the base revision overflows it.
* The free entry behind a loop-end packet is what the two-credit rule buys
  the next stepping, so the model asserts it at the dispatcher rather than
  the rule at the aligner.
* The core redirects only for packets received in earlier cycles. An error
  packet in a delay slot is taken as an exception there, so the delay slots
  after it are not owed.

Results
-------

============================== ====== ======= ========= =======
model                          sets   lines   states    time
============================== ====== ======= ========= =======
fetch_link                     n/a    n/a     473,793   154 s
fetch_link_eco                 n/a    n/a     101,055   24 s
fetch_link_eco_current         n/a    n/a     101,055   25 s
fetch_link_eco_keeps_one       n/a    n/a     90,105    20 s
refill                         1      3       58,550    3 s
refill, two sets               2      4       338,060   23 s
refill, three blocks           1      3       73,028    3 s
refill_metal                   1      3       52,736    2 s
refill_metal, two sets         2      4       298,824   18 s
============================== ====== ======= ========= =======

The times are from ``make model MODEL_THREADS=2``. Before the pairings were split, one run of ``fetch_link`` held both
steppings, without the return register, in 525,510 states.

Each fix below, turned off alone, gives the counterexample named, and each
has a directed test in ``tests/cases/``.

============================ ============================== ===================================
fix constant                 counterexample                 test
============================ ============================== ===================================
STOPPED_KEEPS_DELAY_SLOTS    packet out of order            link_redirect_while_stopped.txt
MISS_SEES_AR_LOAD            line requested twice           refill_miss_at_ar_edge.txt
PREFETCH_SKIPS_DEMAND_LINE   line requested twice           refill_prefetch_during_demand_read.txt
WAITER_KEEPS_HELD_LINE       deadlock                       refill_held_line_lost.txt
ONE_INSTALL_PER_CYCLE        two installs in one cycle      refill_two_installs.txt
NEWER_DEMAND_REPLACES        second demand request pending  refill_second_demand_request.txt
LATE_RETURN (ECO)            skid buffer overflow           link_credit_spent_early.txt
LOOP_END_RULE (ECO)          loop-end packet with no free   link_loop_end_without_free_entry.txt
                             entry behind it
============================ ============================== ===================================

``model-as-written`` also runs three variants that must fail. The base
revision on the next stepping gives "loop-end packet with no free entry
behind it" (``link_base_on_next_stepping.txt``), and an ECO rule that asks
for four credits in hand, more than the unit can have, gives a deadlock,
which shows that the liveness check reaches the rule. A dispatcher that
keeps two credits gives a deadlock too: a loop-end packet waits with one
credit in hand and nothing queued, and no cycle changes the state
(``link_dispatcher_keeps_two_credits.txt``). The same dispatcher keeping one
credit passes ``fetch_link_eco_keeps_one``.

The metal revisions (specification section "Metal revisions") are the
refill model with ``DROP_ERROR_PREFETCH`` at 1: a prefetch beat with an
error is dropped at the end of its cycle unless a block then waits for it,
the block of a miss in the beat cycle included. ``refill_metal`` and its two-set
size pass every invariant and the liveness check (times from ``make model``
with four threads). The variant that drops the line even with a block
waiting (``refill_metal_drops_waited``) must fail, and gives a deadlock:
the block waits for good. The testbench's directed case of a waited-for
error line covers it.

Findings
--------

Redirect while stopped. A redirect taken while the unit is stopped acts as
a flush, and a flush discards the queued packets. When the error packet is a
delay slot of the branch being redirected, or lies beyond its fourth delay
slot, the queued delay slots are lost and the core continues at the target.
The shortest case: P is sent, P + 1 is aligned as an error packet, and the
redirect naming P comes in the same cycle. The fix we checked keeps the
queued packets within four of the named branch, as for d of 4 or more, and
flushes the rest.

Miss at the edge of an AR load. A miss does not see an AR for its own line
loaded at the edge that registers it, so it requests the line again. With
the prefetch AR the line is read on both IDs at once. With the demand AR the
line is read twice and installed in both ways. The fix lets such a miss wait
for that read.

Prefetch of a line the demand ID reads. After a redirect discards a waiting
block, its demand read goes on, and a later miss on the line before it
requests a prefetch of that same line. The fix drops a prefetch request
whose line is outstanding on, or pending for, the demand ID.

Held line lost. A prefetch AR empties a held line even when a block waits
for it (case 2 of a miss registered at the same edge), and the block then
waits forever. The fix holds the prefetch AR while a block waits for the
held line.

Two installs in one cycle. A demand beat and a miss taking a held line can
both install in the same cycle. The specification must give the order. The
model installs the demand line first and the held line in the next cycle.

Second demand request. A miss can request a demand read while an earlier
request still waits for the demand ID (its block discarded by a redirect).
The specification does not say whether requests queue. The model lets the
newer replace the older.

Credit spent early. A unit that counts a returned credit at the end of its
return cycle sends a fourth packet into the next stepping's three entries
one cycle after the first credit comes back. The ECO revision counts it a
cycle later.

Loop-end packet into the last entry. Without the two-credit rule, two
packets and then a loop-end packet sent back to back fill the next
stepping's three entries. The rule holds the loop-end packet until two
credits are in hand, which leaves an entry free behind it. The base
revision has neither, which is why the specification pairs only the ECO
revision with the next stepping.

What the models leave out
-------------------------

* Fetch timing, the streams C and T, and the five-cycle redirect bound. The
  link model takes packet availability as a free choice, and the refill model
  discards every block on a redirect, so a redirect that keeps delay-slot
  blocks while a miss is outstanding is not covered.
* The aligner's packet walk, the BTB and loop-table contents (predictions
  are free choices), the sweep, ``rst_n`` and the register port, so the
  return register's reset and ``STATUS`` are left to the testbench.
* Dispatchers that return credits in any pattern other than one credit for
  a packet held: the model's dispatcher returns at most one credit a cycle,
  as the port allows, at any time after the packet arrived. The liveness
  check asks only that packets can flow again on some choice of returns, so
  a dispatcher that keeps credits for good is checked only through
  ``DISPATCHER_KEEPS``.
* Unrequested flushes while a branch redirect is pending, and predictions on
  packets in an architectural delay slot, which the program rules exclude.
* ``CTRL.prefetch_en`` low, and refill at more than four lines or three
  blocks. Two sets with six lines did not finish within ten minutes.
