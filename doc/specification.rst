Aldeburgh-IFU specification
===========================

Aldeburgh-IFU is the instruction fetch unit of one core of the payload DSP. It
fetches 128-bit blocks from an 8 KB two-way instruction cache, finds and aligns
variable-length VLIW packets, predicts taken branches and loop ends, and hands
one packet a cycle to the dispatcher. It is one flat block, `ifu`, on sky130hd
at 80 MHz, with ten sky130_sram_1kbyte_1rw1r_32x256_8 macros.

This document states the behaviour cycle by cycle. The ports, registers and
the outcome of every collision are tabled in the interface document, the floor
plan is derived in the floorplan notes, and the reference model
(``tb/ifu_model.sv``) follows this text. Where the model and this text differ,
this text is right and the model is mended.

Conventions
-----------

* A cycle is one period of ``clk``. "In cycle t" means between the rising edge
  that opens cycle t and the one that closes it. Inputs are sampled at the
  closing edge and registers change there.
* Addresses are 24-bit byte addresses. Instructions are halfword aligned, so
  program counters are halfword addresses ``[23:1]``. Block addresses wrap, so
  the line after the last is line 0, for fall-through fetch and next-line
  prefetch.
* A block is 16 bytes (eight halfwords), block address ``[23:4]``. A cache line
  is one block. Set index ``[11:4]``, tag ``[23:12]``.
* Memory is little-endian. Halfword k of a block is bits ``[16k+15:16k]`` of
  the 128-bit block, and word k is held by bank k.
* ``B`` is ``FETCH_BLOCKS``, the fetch-buffer depth. It is 7 in this block,
  the depth among 6, 7 and 8 (which keep the stated rate) whose placed cell
  count lay nearest the planned 36,000.

Instructions and packets
------------------------

The first halfword ``h`` of every instruction carries:

======== =====================================================
bits     meaning
======== =====================================================
[0]      size: 0 for a 16-bit instruction, 1 for a 32-bit one
[1]      parallel: 1 when another instruction of the packet follows
[4:2]    issue slot, 0 to 7
[15:5]   opcode and operands
======== =====================================================

A 32-bit instruction is ``{second halfword, h}``. A 32-bit instruction with
``h[15:9] = 7'h7F`` is a loop-end branch.

A packet is the run of instructions up to and including the first one with a
clear parallel bit, or up to and including the eighth instruction, whichever
comes first. It therefore holds one to eight instructions and at most 16
halfwords.

The aligner expands a 16-bit instruction ``c`` to the 32-bit form
``{5'b0, c[15:5], 11'b0, c[4:2], c[1], 1'b1}``. Bits ``[15:5]`` of an expanded
instruction are zero, which no 32-bit instruction uses, so the dispatcher can
still tell the two apart.

Each instruction goes to the lane named by its slot: ``dsp_slot_insn[32s+31:32s]``
holds the instruction of slot s and ``dsp_slot_valid[s]`` is set. A lane that no
instruction names is zero. Code must not name one slot twice in a packet. If it
does, the lane holds the bitwise OR of those instructions.

Program rules
-------------

The unit relies on these rules for the code and for the core:

* A packet never holds a branch in the delay slots of a taken branch. At most
  one target is therefore pending, and the shortest loop is the loop-end packet
  and its four delay slots.
* The core redirects after every packet sent with ``dsp_pred_taken`` whose
  branch is not taken, or that holds no taken branch, to the fall-through
  address after the fourth delay slot. That address is the fourth delay slot's
  ``dsp_pc + dsp_length + 1`` (halfwords).
* A redirect names a packet already received (``rdr_packet_id``), one of the
  last 16 received.
* ``upd_pc`` is the ``dsp_pc`` of the branch packet.

Pipeline
--------

============ ================================================================
stage        work
============ ================================================================
A (cycle t)  Choose a fetch block, allocate a fetch-buffer block for it and
             drive the address pins of all ten macros. A redirect taken in
             cycle t drives its target here in the same cycle.
M (t+1)      Tags, data and the BTB entry are read. On a hit the selected 128
             bits and the BTB prediction are written into the allocated block
             at the end of M. The LRU bit of the set is updated.
X (t+2)      The aligner finds the packet from the filled blocks, expands it,
             steers it into slot lanes and writes the issue queue.
O (t+3)      The issue queue head drives the ``dsp_`` outputs.
============ ================================================================

A packet that lies in one block of a flush redirect's target reaches
``dsp_valid`` in cycle t+3 of a redirect in cycle t, when the data hit and a
credit is in hand. Each further block adds a cycle, so the worst packet (16
halfwords from the last halfword of a block, three blocks) appears in cycle t+5.
For a redirect with delay slots still to deliver, the target packet follows the
fourth delay slot, and the bound counts from F, the later of the redirect cycle
and the cycle in which the last block of the delay slots is fetched: the target
packet of k blocks (1 to 3) is sent by cycle F + 2 + k, or in the cycle after
the fourth delay slot is sent if that is later. The bound holds when no block waits on a miss at the redirect, every lookup
from the redirect to the target packet hits, and a credit is in hand. The k
fetches count only cycles in which no refill write takes the SRAM port. The
same bound applies to a redirect that finds its fourth delay slot still queued.

Fetch buffer and streams
------------------------

The fetch buffer holds ``B`` blocks. A block is free, pending (allocated in A,
data not yet written), waiting (its lookup missed) or filled. Each block holds
its block address, 128 bits of data, an error flag and a BTB prediction
(valid, position and target).

The blocks belong to one of two streams, each kept in fetch order:

* the current stream C, which the aligner reads, and
* the target stream T, which exists while a target is pending: the blocks from
  the target address onwards, fetched while the delay slots are still being
  delivered from C.

Each stream has a fetch pointer, the next block address it will fetch.

Stage A fetches in cycle t when all of these hold:

* the unit is out of reset, not sweeping, not idle and not stopped,
* no refill writes the SRAMs in cycle t,
* no block is waiting,
* a block is free at the start of cycle t, or is discarded by a redirect taken
  in cycle t.

A redirect taken in cycle t acts before stage A. Blocks that it discards count
as free in cycle t, and a waiting block that it discards no longer stalls stage
A. Stage A then fetches the next block of T if T exists and holds fewer than ``B - 3``
blocks, and the next block of C otherwise. The limit on T leaves C at least
three blocks, which hold any 16-halfword window, so the delay slots can always
complete. Blocks released by the aligner in cycle t are free from cycle t+1.

When T exists and holds fewer than ``B - 3`` blocks, no block is free and C
holds more than three blocks, stage A takes the youngest block of C for T. That
block is discarded and C's fetch pointer goes back to its address, so it is
fetched again if the delay slots need it. The target's blocks then never wait
behind fall-through blocks fetched beyond the fourth delay slot.

Stage A chooses its stream from the state at the start of the cycle, after the
redirect of the cycle. In the cycle of the switch a block fetched for the old C
is released with the rest of C. A block released or discarded during its lookup
cycle (by the switch, a redirect or a miss cancel) counts as discarded, and a
waiting block released by the switch stops stalling stage A from the next
cycle. A block cancelled after a miss is free from the cycle after the cancel,
and its fetch pointer is not restored when a redirect or the switch in the same
cycle replaces its stream.

A block fetched in cycle t is looked up in cycle t+1 unless it is discarded by
then. A block discarded before or during its lookup cycle has no effect there:
it is not filled, it registers no miss and it changes no LRU bit.

Lookup
------

In stage M the two tags of the set are compared with the block address. A hit
in way w writes the data into the block, marks it filled and sets the set's
LRU bit to ``~w``. The block also takes the BTB prediction read in stage A:
valid when the entry is valid, its tag equals address ``[23:12]`` and no BTB
write took the port in stage A. Blocks filled by a refill or from the prefetch
buffer carry no prediction, apart from a lookup filled in the cycle that
installs its own line, which keeps the prediction it read.

A lookup that hits neither way is a miss, handled below.

Aligner
-------

The aligner holds a position: a block of C and a halfword offset in it. In
cycle t it may issue one packet. It issues when:

* it is not idle or stopped,
* the registered count of free issue-queue entries is not zero,
* every halfword of the packet lies in a filled block of C.

The packet is found by walking instructions from the position: the first
instruction starts at the position, each instruction is one or two halfwords
by its size bit, and the packet ends as defined above. The halfwords of C are
read in order across block boundaries. A halfword in a block that is not
filled, or beyond the last allocated block of C, stops the walk and the packet
waits.

When the packet issues, the issue queue receives:

================== ============================================================
field              value
================== ============================================================
slot lanes         the instructions, expanded and steered
pc                 address of the first halfword
length             number of halfwords minus one
packet id          the aligner's id counter, which then increments (5 bits)
pred_taken         set when this packet starts a pending target (see below)
pred_target        the predicted target when pred_taken is set, else zero
loop_end           set when the packet holds a loop-end branch
error              set when any halfword of the packet lies in a block filled
                   from an error response
================== ============================================================

An error packet carries zero lanes and slot valids, no prediction and no
loop_end. Error blocks hold zeros, so their halfwords read as 16-bit
instructions with a clear parallel bit. After an error packet the aligner and
stage A stop from the next cycle, and nothing more issues until a redirect. An
error packet counts as a delay slot and can be the fourth.

The position then moves to the halfword after the packet. Blocks of C that lie
wholly before the new position are released at the end of the cycle.

Delay slots and the switch
--------------------------

The aligner keeps a delay count, zero when no target is pending. A pending
target comes from a prediction or from a redirect. When the count is not zero,
each packet issued decrements it. The packet that takes it from one to zero is
the fourth delay slot. In that cycle the position moves to the target halfword
in the first block of T, every remaining block of C is released, and T becomes
C. If that block is not yet filled the aligner waits for it.

Predictions
-----------

A packet that issues while the delay count is zero and that is not an error
packet is predicted as follows:

1. Loop table (when ``CTRL.loop_en`` is set). If an entry's loop end equals the
   packet's pc: when its trip count is not zero and its speculative count plus
   one equals the trip count, the packet is the final iteration, is predicted
   not taken and the speculative count returns to zero. Otherwise it is
   predicted taken to the entry's loop start and the speculative count
   increments (saturating at 1023).
2. BTB (when ``CTRL.btb_en`` is set and the loop table did not hit). If the
   packet's first block holds a valid BTB prediction whose position equals the
   packet's halfword offset, the packet is predicted taken to its target.

A packet predicted taken sets ``dsp_pred_taken``, creates T at the target with
its fetch pointer at the target's block, and loads the delay count with 4. The
first block of T is fetched by stage A in the next cycle, so it reaches the
aligner before the fourth delay slot issues.

Redirects
---------

A redirect is taken in a cycle with ``rdr_valid`` set when the unit is out of
reset. During the sweep it is held, a later one replacing an earlier, and it is
served in the first cycle after the sweep, unless a redirect in that cycle
replaces it. A redirect taken while the unit is idle, or held over the sweep,
acts as a flush. One taken while the unit is stopped treats the issue queue by
its d as below, so that queued delay slots are kept, and otherwise acts as a
flush. Delay slots not yet aligned when the unit stopped are not delivered,
because the error packet ahead of them is an exception for the core. Idle and stopped are judged at the start of the cycle, and a redirect in
the cycle of an error packet clears the stop.

The aligner's issue of cycle t happens first. Then, with N the id counter after
that issue and R = ``rdr_packet_id``, let d = (N - 1 - R) mod 32, the number of
packets aligned after R.

* Flush (``rdr_flush``): every queued packet (except one sent in cycle t) and
  every block is discarded, the delay count is cleared, C restarts at the
  target, with the aligner position at the target halfword, and stage A fetches
  the target block in cycle t. The id counter is kept.
* d of 4 or more: the fourth delay slot has been aligned. Queued packets with
  (id - R - 1) mod 32 of 4 or more are discarded, and the rest acts as a flush.
  Discarded ids are not reused, so the id sequence then has a gap.
* d below 4: 4 - d delay slots remain. Any pending target and its T blocks are
  discarded, T is created at the target, the delay count is loaded with 4 - d,
  and stage A fetches T's first block in cycle t.

In every case the stage-A fetch of cycle t still needs the SRAM port and a
block: when a refill write or the sweep takes the port, or no block can be had,
the target block is fetched in the first cycle that stage A may fetch. A
redirect clears a stopped or idle state. The id counter is zero after reset.
The ``REDIRECTS`` counter counts every cycle with ``rdr_valid`` out of reset,
those held over the sweep included, and the served held redirect does not count
again.

Packets sent on ``dsp_`` in cycle t or earlier are the dispatcher's to squash.

Issue queue and credits
-----------------------

The issue queue holds six packets in order. A free count register holds six
minus the number of queued packets at the start of the cycle, so a packet that
leaves in cycle t makes room only from cycle t+1.

The unit holds a credit count, 4 after reset. ``dsp_valid`` is the head's
valid bit AND a non-zero credit count, both registered. In a cycle with
``dsp_valid`` the head leaves and the count decrements. Each cycle with
``dsp_credit`` high adds one. A credit returned in cycle t can therefore be
spent in cycle t+1.

The ``dsp_`` fields read zero while the queue is empty and show the head while
it waits for a credit.

Credits in hand is the credit count less the number of queued packets, both at
the start of the cycle. It is read in ``STATUS`` and is the figure that the
ECO revision's two-credit rule uses (section "Revision for the next dispatcher
stepping").

Cache
-----

Each way keeps 16-byte lines in four banks: bank k of way w holds word k of
every line of way w, at the set index. The tag macro holds way 0's
``{valid, tag}`` in bits ``[12:0]`` and way 1's in ``[28:16]``. Each set has one
LRU bit naming the way to replace next, zero after reset.

A refill installs a line into the set's LRU way: the four banks of that way and
that way's half of the tag word are written in one cycle, and the LRU bit is
set to the other way. A line is installed only after its lookup missed, so it
can never be held in both ways.

Refill and prefetch
-------------------

The AXI4 port reads single 128-bit beats on two IDs: 0 for demand reads and 1
for next-line prefetches. Each ID has at most one read outstanding. The port
has one AR register, so a demand request goes first and a prefetch follows.
``axi_rready`` is high whenever the unit is out of reset.

The refill unit holds a prefetch buffer: one line, with its address, its state
(empty, outstanding or held) and an error flag.

A miss registered at the end of cycle m, for line L of block X:

1. Stage A makes no fetch in cycle m+1 while X waits, and the block looked up
   in m+1 (fetched in m) is cancelled: it is released and its stream's fetch
   pointer goes back to its address. A redirect in m+1 that discards X lets
   stage A fetch its target in m+1.
The cases below are decided in cycle m from the state at the start of m. A
prefetch beat registered at the end of m-1 counts as held (in the metal
revisions only one without an error response), and one arriving in m as
outstanding.

2. If the prefetch buffer holds L, the line is installed (unless it carries an
   error) and written into X in cycle m+1 from the buffer's data, and the
   buffer becomes empty at the end of m. The line is installed even when a
   redirect in m+1 discards X. When a demand install falls in the
   same cycle, the demand line takes the port and the buffered line fills X
   without being installed.
3. If the prefetch buffer is outstanding for L, X waits for that read.
4. If the demand ID is outstanding for L, or a demand request for L is still
   pending (an earlier miss whose block was discarded), X waits for it.
5. Otherwise a demand read of L is requested. Its AR is presented from cycle
   m+2, or after the outstanding demand read returns. A newer demand request
   replaces one still pending. An older request that the AR register loads at
   the edge that registers the newer miss is still read, and the newer one
   then waits. A prefetch request for L that is still waiting
   is dropped, and no prefetch AR is loaded at the end of cycle m, so that L is
   never read on both IDs.
6. In cases 2 to 5 a prefetch of L+1 is requested when ``CTRL.prefetch_en`` is
   set, L+1 is not the prefetch buffer's line at the start of cycle m, and the
   demand ID is neither reading L+1 nor holding a pending request for it. A
   waiting prefetch request is also dropped when a demand request for its line
   is made. The request waits while a
   demand AR is pending or the prefetch ID is outstanding. A newer prefetch
   request replaces one still waiting, and a prefetch AR empties a held line.

The AR register is loaded at the end of a cycle in which it is empty or its
request is accepted. It takes the demand request when one is pending and the
demand ID is free, else the prefetch request when one is pending, no demand
request is pending and the prefetch ID is free. An ID is outstanding from the
load of its AR to its read beat, and whether it is free is judged at the start
of the cycle. A miss registered at the end of cycle m makes
its requests pending at that edge, so they can be loaded at the end of m+1.

A read beat (``axi_rvalid``) in cycle r is registered and ends the read of its
ID. In cycle r+1:

* A demand line is installed, and written into the block waiting for it, if
  any.
* A prefetch line with a block waiting for it at the end of cycle r (one that
  waited already, or whose miss registers at that edge) is installed and
  written into that block, and the prefetch buffer becomes
  empty. With no block waiting it is held in the prefetch buffer and is not
  installed.
* A line with an error response (SLVERR or DECERR) is never installed and takes
  no SRAM cycle. A waiting block is filled with zeros and its error flag, and a
  prefetch line with no block waiting is held with its error flag. The metal
  revisions drop such a prefetch line instead (section "Metal revisions").

The waiting block leaves the waiting state at the end of cycle r+1, so stage A
resumes in cycle r+2. A lookup made in the cycle that installs its own line is
filled from the installed data as on a hit, so the line is not requested and
installed a second time.

Outstanding reads always complete. A registered miss always makes its
requests, and a redirect that discards the waiting block leaves the read in
flight. A demand line is still installed, and a prefetch line is then held,
unless the metal revisions drop it for an error response.
When a lookup hit and an install touch one set in one cycle, the install's LRU
update wins, and the install's way is the LRU bit at the start of the cycle.

Target buffer
-------------

The BTB has 256 entries, indexed by ``pc[11:4]``:

======== ==============================================================
bits     field
======== ==============================================================
[31]     valid
[30:19]  tag, ``pc[23:12]``
[18:16]  halfword position of the branch packet's first halfword
[15:0]   target ``[16:1]``; target ``[23:17]`` equals the branch's
======== ==============================================================

It is read in stage A at the fetch block's index. An update with ``upd_valid``
set and ``upd_loop_end`` clear is registered and written in the next cycle: a
taken branch whose target lies in the same 128 KB region writes a valid entry,
and any other such update clears the entry at that index. The write takes the
BTB port, so the block fetched in that cycle gets no prediction.

Loop table
----------

The loop table has 32 entries in flip-flops, each with valid, loop end (pc of
the loop-end packet), loop start (target), trip count, resolved count and
speculative count (10 bits each). An update with ``upd_valid`` and
``upd_loop_end`` set looks up ``upd_pc``. On a miss an entry is allocated by a
round-robin pointer, with zero counts. Then:

* taken: the resolved count increments (saturating at 1023) and the loop start
  is set to ``upd_target``. A new entry's loop start is zero until then.
* not taken: a saturated resolved count sets the trip count to zero
  (unknown) and leaves the speculative count alone. Otherwise the trip count
  becomes the resolved count plus one, and
  the speculative count is cleared if the trip count changed. The resolved
  count is cleared.

An update and an aligner prediction on one entry in one cycle both apply, and
the update's clearing of the speculative count wins. The aligner reads the
table as it was at the start of the cycle.

Loop-table updates act at the end of the ``upd_valid`` cycle, and they train
the table whether or not ``CTRL.loop_en`` is set. With ``CTRL.loop_en`` clear the table makes
no prediction and its speculative counts stay. The aligner's prediction
strobe marks every issued, non-error packet that hits the table with no target
pending, the final iteration included. Updates are ignored while the unit is
in reset or sweeping.

Reset and start-up
------------------

``rst_n`` and ``preset_n`` are asserted asynchronously and released through a
two-flop synchronizer each. The ``clk`` domain leaves reset at the second
rising edge of ``clk`` that samples ``rst_n`` high. Call the cycle that this
edge opens S0.

* From S0 the unit sweeps: in cycle S0 + i it writes zero to tag word i and to
  BTB entry i, for i from 0 to 255. No lookup is made during the sweep.
* Cycle S0 is the first in which a redirect is taken. It is held until cycle
  S0 + 256, when stage A fetches its target.
* Until a redirect the unit is idle and fetches nothing.

``rst_n`` alone resets the whole ``clk`` domain: fetch buffer, issue queue,
credits (to 4), loop table, LRU bits, refill state, CSRs and counters. It is
also the dispatcher's credit reset and the AXI4 port's ARESETn, so neither side
keeps credits or outstanding reads across it. While the ``clk`` domain is in
reset: ``dsp_valid``, ``axi_arvalid`` and ``axi_rready`` are low; redirects,
updates and credits are ignored; register accesses end with ``apb_pslverr``.

``preset_n`` alone resets the ``pclk`` half of the register port. While it is
asserted ``apb_pready`` is low. A write whose request was captured by the first
flop of the ``clk`` side's request synchronizer before ``preset_n`` was
asserted is performed.

Minimum reset length: each reset must be held for at least four cycles of
``pclk`` and four cycles of ``clk``. Four ``pclk`` cycles let the ``pclk`` side
see the ``clk`` side's reset through its synchronizer and drop a pending
request, so that no handshake is left half done.

Power-up: both resets must be asserted, each for its minimum length, before
either is released for the first time. Until ``rst_n`` has been asserted once
the ``clk`` domain is in an unknown state, and until ``preset_n`` has been
asserted once so is the ``pclk`` half of the register port. Under this rule
each side of the register-port handshake leaves its first reset while the
other side is held in reset or has already been reset.

Without the rule the ``clk`` side still starts clean when ``rst_n`` comes
first. While it is asserted the ready flag and the acknowledge are low, so
the ``pclk`` side, in whatever state it powered up, has dropped any request
by the third rising edge of ``pclk`` and raises none until the ready flag has
crossed after the release. The ``clk`` side therefore makes no access that the
``pclk`` side did not launch. The ``pclk`` side's outputs stay unknown until
``preset_n`` is asserted. When ``preset_n`` comes first, an access before the
first ``rst_n`` may end with any data and error, and whatever it wrote is
cleared by that reset.

Register port
-------------

The APB slave runs on ``pclk``. The registers and counters are in the ``clk``
domain, reached through a request and acknowledge handshake with two-flop
synchronizers in each direction. The address, write data and direction are
held stable while the request is high, and the read data and error are held
while the acknowledge is high. These holding registers have no reset.

``pclk`` side, per cycle of ``pclk``:

* In an access phase (``apb_psel`` and ``apb_penable``) with no request active:
  when the synchronized ``clk``-side ready flag is low, ``apb_pready`` and
  ``apb_pslverr`` are set for the next cycle with ``apb_prdata`` zero;
  otherwise, when the synchronized acknowledge is low, the request is raised
  and the access is latched.
* With the request high: when the synchronized acknowledge is high, the
  request drops and ``apb_pready`` is set for the next cycle with the returned
  data and error. When the synchronized ready flag falls instead, the request
  drops and the access ends with ``apb_pslverr``.
* ``apb_pready`` is high for exactly one cycle per access.

``clk`` side, per cycle of ``clk``:

* The ready flag is set in the first cycle out of reset in which the
  synchronized request is low.
* When ready, with the synchronized request high and the acknowledge low, the
  access is made, its read data and error are captured, and the acknowledge
  rises.
* With the acknowledge high and the synchronized request low, the acknowledge
  falls.

The synchronizer flops are reset with their own domain, so the ready flag
reads low on the ``pclk`` side for two ``pclk`` cycles after ``preset_n`` is
released, and until it has crossed after ``rst_n`` is released. An access whose
access phase starts in that time ends with ``apb_pslverr``. An access that the
``clk`` side has already made when ``rst_n`` is asserted ends normally with its
captured data only if its acknowledge reaches the ``pclk`` side before the
ready flag falls there, or on the same edge. Otherwise it ends with ``apb_pslverr``, and a write so
made is cleared by the reset in any case. The acknowledge is reset with the
``clk`` domain. The ready flag rises at the end of S0, and an access is made
only when the ready register is already high at the start of the cycle. In the cycle
with ``apb_pready`` high the access ends, and ``apb_psel`` and ``apb_penable``
in that cycle start nothing. ``apb_prdata`` is zero after ``preset_n``, holds its
value between accesses and is zero for writes and errors. Writes to read-only
registers are ignored without an error. The APB master must be reset with
``preset_n``.

The register map is in the interface document. Unmapped addresses, and
addresses with ``paddr[1:0]`` not zero, end with ``apb_pslverr`` and have no
effect.

Rate
----

Fetch supplies one 128-bit block a cycle. With ``B`` of 6 or more the unit
issues one packet a cycle on straight-line code that hits in the cache, while
the running sum of (packet size minus 128 bits) over any run of consecutive
packets stays within 256 bits, and the dispatcher returns each credit in the
cycle after the packet reaches it. The testbench's workload measures this on a
program of packets of 256, 256, 64, 64, 64 and 64 bits, starting at the last
halfword of a block, and reports ``packets_per_kcycle``.

The window is the 400 packets sent after the 30th of a pass over the program.
The figure is 400,000 over the cycles from the send of the 30th packet to that
of the 430th, so one packet a cycle gives 1000. The specification's limit is
990 packets/kcycle or more, which allows four cycles without a packet in the
window (400 packets in 404 cycles give 990).

A taken branch or loop-back starts the target at its halfword offset in a
partly used block, so loops run below one packet a cycle unless their packets
average less than 128 bits. The loop and random-mix rates are measured and
reported, not bound.

Clocks and test
---------------

``clk`` clocks everything but the ``pclk`` half of the APB slave. Clock gates
(``ifu_clock_gate``) stand before each fetch-buffer block, each issue-queue
entry and each group of eight loop-table entries.

Full scan: every flip-flop is a scan flip-flop, in eight chains, seven in the
``clk`` domain and one in the ``pclk`` domain. ``scan_mode`` bypasses the reset
synchronizers and holds the clock gates open. In shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 20 MHz.

Revision for the next dispatcher stepping
-----------------------------------------

The unit ships in two revisions. The base revision is the one described
above and pairs with the current stepping of the dispatcher. The ECO
revision pairs with the next stepping, whose skid buffer holds three packets
instead of four and whose credits come back a cycle later. It is the base
with the functional ECO applied, and it differs only at the dispatcher port
and in the aligner's issue condition. Whatever this section does not change
is as in the base.

===================================== ======================== ==========================
item                                  base revision            ECO revision
===================================== ======================== ==========================
dispatcher stepping                   current                  next
credit count after reset              4                        3
``dsp_credit`` high in cycle t        spent from cycle t+1     spent from cycle t+2
packet holding a loop-end branch      issues like any other    issues only with two
                                                               credits in hand
===================================== ======================== ==========================

Credit contract
~~~~~~~~~~~~~~~

Each stepping raises ``dsp_credit`` once for every packet it received, never
in the packet's ``dsp_valid`` cycle. We call d the number of cycles from a
packet's ``dsp_valid`` cycle s to its ``dsp_credit`` cycle t. The two
steppings keep the same pin timing and differ in when the skid-buffer entry
that the packet used can take a new packet:

========= ======== ====================== ====================== ==================
stepping  entries  ``dsp_credit`` at      ``dsp_credit`` at the  entry takes a new
                   full rate              earliest               packet from
========= ======== ====================== ====================== ==================
current   4        s + 1 (d = 1)          s + 1 (d = 1)          t + 1
next      3        s + 1 (d = 1)          s + 1 (d = 1)          t + 2
========= ======== ====================== ====================== ==================

Full rate is a dispatcher that takes a packet in every cycle without a stall.
The next stepping's credits thus come back a cycle later inside the
dispatcher, not at its pin. The pin keeps d = 1 at full rate, and the entry
frees one cycle after the credit instead of with it.

The unit must never send into an entry that is not yet free. With the
current stepping a credit raised in cycle t may be spent from t+1, as the
base does. With the next stepping it may be spent only from t+2, and the
ECO revision's return register gives exactly that delay. At d = 1 the credit
loop, from the send of a packet in cycle s to the next send on its credit,
then runs from s to s+3 instead of s to s+2. The loop is one cycle longer in
all, and three credits still carry one packet a cycle.

The contract needs d = 1 at the pin. A next stepping that also raised
``dsp_credit`` a cycle later (d = 2 at full rate) would, with the return
register, close the loop in four cycles, and three credits would carry 750
packets/kcycle (see Rates below).

The two-credit rule also needs the dispatcher to give credits back when no
packet comes. While no packet reaches it, the next stepping must in the end
return all but at most one of the credits it holds. A dispatcher that kept
two credits until a further packet arrived would leave the unit with a count
of 1 or less and nothing queued, so a loop-end packet held by the rule would
wait for good. The link model checks both sides of this obligation (protocol
models document, section "Link model").

Credits
~~~~~~~

The credit count is 3 after reset and lies between 0 and 3. A cycle with
``dsp_credit`` high sets a return register at its end, and the register adds
one to the count at the end of the next cycle, as the contract above needs.
``dsp_valid`` is still the head's valid bit AND a non-zero credit count, both
registered. A credit returned in cycle t is therefore counted from the start
of cycle t+2, and a packet can be sent on it in cycle t+2 but never in t+1. Over cycle t the count
changes by the return register (the credit of cycle t-1) less the packet sent
in t. ``rst_n`` clears the return register with the count, and credits are
ignored while the ``clk`` domain is in reset, as in the base.

The two-credit rule
~~~~~~~~~~~~~~~~~~~

In cycle t the aligner issues a packet that holds a loop-end branch only when
two or more credits are in hand at the start of cycle t. Credits in hand are
the credit count less the queued packets, both at the start of the cycle, so
they lie between -6 and 3, and a credit still in the return register is not
in hand. The other conditions for an issue are those of the base.

The rule holds back exactly the packets that would enter the issue queue with
``loop_end`` set: packets that are not error packets and hold a 32-bit
instruction with ``h[15:9] = 7'h7F``, in a delay slot or not. An error packet
is never held by the rule, even when the halfwords of its good blocks form a
loop-end branch, because it carries no ``loop_end``. No other packet is held.

A held packet is neither skipped nor overtaken. Nothing issues in that cycle,
the position stays, and the same walk is tried again in the next cycle. Stage
A fetches as usual. The packet's prediction is made in the cycle in which it
issues, from the loop table and the BTB as they are at the start of that
cycle. A redirect in a cycle in which the rule held a packet acts as in the
base with no issue in that cycle, so N does not count the held packet. A
flush, or a redirect that restarts C, discards it with its blocks.

When the target packet of a redirect holds a loop-end branch, the rule can
hold it. At d = 1 the bound of the pipeline section then grows by
max(0, 2 - b) cycles, so by two cycles at most. Here b is the number of
cycles just before the target is ready to issue in which the aligner issued
no packet that is later sent. A packet issued in the redirect cycle and
discarded by the redirect therefore counts towards b. At one packet a cycle:

* A flush, or a redirect with d of 5 or more, leaves b of 2 or more, and the
  target is not held.
* A redirect in cycle t with d of 4, taken in the cycle that aligns the
  fourth delay slot, keeps that slot queued. For a target of one block b is
  1, and the target is sent in t+4 instead of t+3. Targets of two or three
  blocks are not held.
* A redirect with delay slots still to deliver, whose target is ready when
  the fourth delay slot issues, has b of 0. The target is held two cycles
  and is sent in the third cycle after the fourth delay slot, not the next.

A target of a redirect with d of 4 or more is therefore still sent by t+5.

What the dispatcher sees
~~~~~~~~~~~~~~~~~~~~~~~~

Let O(s) be the packets sent up to and including cycle s, less the credits
returned up to and including cycle s-2. Under the credit contract this is the
number of the next stepping's entries in use in cycle s, the packet received
in s included. The ECO revision keeps:

* O(s) at 3 or less in every cycle, because the count at the start of cycle s
  is 3 less the packets sent before s plus the credits returned up to s-2,
  and a packet is sent only on a non-zero count,
* O(s) at 2 or less in every cycle that sends a packet with
  ``dsp_loop_end``, because that packet issued with two credits in hand and
  every packet sent between its issue and its own send was queued ahead of it.

The next stepping's three-entry skid buffer relies on both: the first is its
depth, and the second leaves one entry free behind every loop-end packet. The
base revision keeps only O(s) at 5 or less (four credits, each spent one cycle
earlier) and gives loop-end packets no free entry.

The pairings therefore behave as follows:

* Base revision with the next stepping: the base spends a credit raised in
  cycle t from t+1, a cycle before its entry frees, and it has four credits
  for three entries. O(s) then reaches 5, two packets over the skid buffer's
  depth. With the dispatcher stalled from cycle 0, the base sends in cycles 0
  to 3, and a credit raised in cycle 6 is spent in cycle 7 while its entry
  frees in cycle 8 (O = 1, 2, 3, 4, 4, 4, 4, 5 in cycles 0 to 7). Loop-end
  packets also arrive with no free entry. Packets are lost, so this pairing
  must not be built.
* ECO revision with the current stepping: nothing is lost, because at most
  three of the four entries are ever in use. The rates are those of the ECO
  revision below.

The link model of the protocol models document checks both revisions with
their own stepping and the ECO revision with the current one, and finds the
base revision's faults with the next.

Registers
~~~~~~~~~

``STATUS[14:12]`` reads the credit count (0 to 3) and ``STATUS[11:8]`` the
credits in hand, both at the start of the cycle in which the access is made,
so a credit in the return register shows in neither. ``CREDIT_STALLS`` counts,
as in the base, cycles with a queued packet and a credit count of zero. A cycle
in which only the two-credit rule holds a packet is not a credit stall.

Rates
~~~~~

A credit spent in cycle t comes back when the dispatcher returns it, d cycles
after its packet reached it, and can be spent again in cycle t + d + 2. Three
credits therefore carry at most 3/(d+2) packets a cycle, against 4/(d+1) in
the base. The aligner caps both at one. The credit contract gives d = 1 at
full rate, the first row below.

=== ============================ ============================
d   base, packets per kcycle     ECO, packets per kcycle
=== ============================ ============================
1   1000                         1000
2   1000                         750
3   1000                         600
4   800                          500
7   500                          333
=== ============================ ============================

With d = 1 the ECO revision still issues one packet a cycle on straight-line
code within the burst bound of the rate section. The straight-line window
then gives 1000 packets/kcycle, as in the base, against the limit of 990 in
the rate section. No credit is to spare: each one is spent again in the cycle
in which it comes back, and any later return lowers the rate by the table.

A packet holding a loop-end branch costs cycles. At one packet a cycle with
d = 1, every cycle starts with a credit count of 1 and one packet queued (the
one sent in that cycle), so no credit is in hand. A loop-end packet that is
ready in cycle t waits. In t the queued packet is sent. In t+1 the count is 1
and the queue is empty. In t+2 the count is 2, and the loop-end packet issues.
Each loop-end packet therefore costs two cycles over one packet a cycle, and
one that follows b idle cycles of the aligner (b as for the redirect bound
above) costs at most max(0, 2 - b).
At d = 1 no more than one packet is queued at the start of a cycle and the
count is never zero, so two cycles is the most that any loop-end packet
costs.

* A loop of n packets that runs at one packet a cycle in the base takes n + 2
  cycles an iteration. The shortest loop, the loop-end packet and its four
  delay slots, then runs at 5/7 of a packet a cycle, 714 packets/kcycle. This
  holds only where the base runs that loop at one packet a cycle, as it runs
  the workload's five-packet loop. A loop that the base runs below one
  packet a cycle loses less, by the mix bound below.
* For a mix that sends a share f of loop-end packets and runs at R
  packets/kcycle in the base, the ECO revision runs at no less than
  1000 / (1000/R + 2f) packets/kcycle at d = 1. Bubbles ahead of loop-end
  packets (misses, redirects, partly used target blocks) take up part of the
  cost, so mixes that run well below one packet a cycle lose less.

The testbench's workload run measures the straight-line window, the loops,
the five-packet loop and the random mix on the ECO revision and prints them as
figures, and holds the five-packet loop to 714 packets/kcycle. The ECO
revision notes give the figures beside those of the base.

Metal revisions
---------------

Release 1.5 ships each revision of release 1.4 again with one functional fix,
made in the metal layers only. The base metal revision is the base revision
with the fix, and the ECO metal revision is the ECO revision with it. The two
revisions of release 1.4 stay as they are. A metal revision keeps every port,
register and cycle of the revision it is made on, apart from the cases below,
and the ECO metal revision keeps the credit rules of the ECO revision. The
``ID`` register reads the same in all four, so software cannot tell a metal
revision from the register map.

A prefetch is speculative, and a line that returns an error to it may be
readable by the time a demand reaches it, for example while program memory
is still being loaded or before a region is mapped. The metal revisions
therefore never hold a prefetch line that returns SLVERR or DECERR
(``axi_rresp[1]`` set). A block that waits for the line at the end of the
beat cycle r takes the error in r+1, as before. With no such block the line
is dropped. It is neither installed nor held, it fills no block, and the
prefetch buffer is empty from r+1. A later miss on that line then makes its
own demand read.

=============================== ============================ ============================
prefetch beat in cycle r        base and ECO revisions       metal revisions
=============================== ============================ ============================
OKAY or EXOKAY, no block        held, not installed          held, not installed
waiting
OKAY or EXOKAY, a block         installed and written into   installed and written into
waiting                         the block in r+1             the block in r+1
error, a block waiting at the   block filled with zeros and  block filled with zeros and
end of r                        its error flag in r+1        its error flag in r+1
error, no block waiting         held with its error flag     dropped, buffer empty from
                                                             r+1
error, the waiting block        held for a lookup in r+1,    dropped, buffer empty from
discarded in r                  empty from r+2               r+1
first later miss on the line    case 2 while the line is     case 5 when no read or
of an error beat that no block  held, the block takes the    request of the line is in
took                            error in m+1                 flight, demand read on
                                                             ARID 0, whose response
                                                             decides
=============================== ============================ ============================

For an error beat, a block waits for the prefetch at the end of cycle r when
it was waiting for it at the start of r and is not discarded in r, or when
its lookup in r misses on the line, because a beat arriving in the lookup
cycle counts as outstanding. A block that a redirect discards in r, or that
the switch releases in r, no longer waits and takes no data. The metal
revisions hold no error line in either case, so this only decides whether a
block is filled. An OKAY or EXOKAY beat is treated as in release 1.4 in every
revision. A block that waited at the start of r counts as waiting for it even
when it is discarded or released in r, so the line is installed in r+1 and
stage A fetches nothing in that cycle.

Below, L is the prefetched line, r the cycle of its error beat on ID 1, X the
block of a miss on L and m the lookup cycle of that miss. The miss cases are
those of the section "Refill and prefetch".

Dropped line and a later miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No block waits, so the line is dropped in r. The first miss on L after r
that finds no read or request of L outstanding, pending or held takes case 5.
Later misses, and misses that find a new prefetch or a demand request of L,
follow cases 2 to 4. A case 5 demand request is pending from the end of m.
Its AR (ARID 0, address L) follows the AR register rule of the section
"Refill and prefetch", so it is presented from cycle m+2 at the earliest,
and a prefetch of L+1 is requested as usual. The demand beat, in cycle d,
decides in d+1. With OKAY or EXOKAY the line is installed and written into
X. With an error X is filled with zeros and its error flag, and the packet
that reads it is an error packet. L has then been read twice, once on each
ID and never on both at once.

The base and ECO revisions hold the line instead, until a prefetch AR
empties the buffer. A miss on L while the line is held takes case 2, so X is
filled with zeros and its error flag in m+1, and L is read once.

Because the buffer no longer holds L, a miss on L-1 after r requests a
prefetch of L again in the metal revisions, where the base and ECO revisions
request none while they hold the error line. A later miss on L can then find
that prefetch outstanding or held and take case 3 or case 2.

Error prefetch that a block waits for
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X waited for the prefetch at the start of r and is not discarded in r, or its
miss registers at the end of r. In r+1 X is filled with zeros and its error
flag, and nothing is installed or held. X leaves the waiting state at the end
of r+1, so stage A resumes in r+2, and the packet that reads X is an error
packet. No second read of L is made. This is the same in every revision.

Redirect that discards the waiting block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X waits for the prefetch of L and a redirect discards it. For the line to
count as not waited for, the redirect must fall in cycle r or earlier.

* Redirect in r-1 or earlier: no block waits at the start of r. The line is
  dropped, unless another block misses on L with its lookup in r or earlier
  and waits for it, as in the section below. A miss on L in r+1 or later
  makes a demand read as above. The base and ECO revisions hold the line
  with its error flag, so a miss on L in r+1 takes case 2 and the error.
* Redirect in r: X no longer waits at the end of r and takes no data, so the
  line is dropped. A lookup of L in r+1, for a target block fetched in r,
  takes case 5, and its demand AR on ARID 0 is presented from r+3 at the
  earliest. The base and ECO revisions count X as waiting, because it waited
  at the start of r. They hold the line for that lookup, which takes case 2
  and the error in r+2 without a second read, and empty the buffer at the
  end of r+1. A miss on L with m of r+2 or later makes a demand read in
  every revision.
* Redirect in r+1 or later: X was waiting at the end of r, and the line is
  taken in r+1 as in the section above. A block discarded in r+1 takes no
  data. Nothing is held, so a lookup of L in r+2 or later makes a demand
  read. This is the same in every revision.

Note that X's own miss requested a prefetch of L+1 (case 6) when
``CTRL.prefetch_en`` is set and the demand ID was not reading L+1. That
request waits for ID 1, and its AR is loaded at the end of r+1 at the
earliest, which empties a held line. The base and ECO revisions then hold
the error line only until that load, so after a redirect in r-1 they differ
from the metal revisions for a miss on L in r+1, and for a later miss only
while the line is still held.

Miss in the beat cycle or the cycle after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block whose lookup is in cycle r and misses on L finds the read
outstanding (case 3), and its miss registers at the end of r, so it waits and
takes the error. It is filled with zeros and its error flag in r+1, and L is
read once. This is the same in every revision.

A block whose lookup is in cycle r+1 comes after the beat. The metal
revisions have dropped the line, so the miss takes case 5. A demand request
for L is pending from the end of r+1, its AR on ARID 0 is presented from
r+3 at the earliest, and its response decides as above. The base and ECO
revisions count the line as held, so that miss takes case 2 and X is filled
with zeros and its error flag in r+2, without a second read.

Reset with the prefetch outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is also the AXI4 port's ARESETn, so the slave forgets the read and
returns no beat for it. The prefetch buffer is empty after the reset, and
later misses on L follow cases 2 to 5 as after any reset. This is the same in
every revision.
