Aldeburgh-IFU interface
=======================

The unit has one core clock, ``clk`` (80 MHz), and a register-port clock,
``pclk`` (25 MHz), asynchronous to it. Every port but the register port and
``pclk`` itself is sampled or driven at the rising edge of ``clk``. The cycle
rules behind each port are in the specification.

Ports
-----

Dispatcher (north edge)

=================== ===== ====== =========================================================
port                dir   width  meaning
=================== ===== ====== =========================================================
dsp_valid           out   1      a packet is presented and taken in this cycle
dsp_slot_valid      out   8      lane s holds an instruction
dsp_slot_insn       out   256    lane s in bits [32s+31:32s], 32-bit form
dsp_pc              out   23     halfword address of the packet's first halfword
dsp_length          out   4      packet size in halfwords, minus one
dsp_packet_id       out   5      packet identifier, increments per aligned packet
dsp_pred_taken      out   1      predicted taken: the target follows the fourth delay slot
dsp_pred_target     out   23     predicted target, zero when not predicted taken
dsp_loop_end        out   1      the packet holds a loop-end branch
dsp_error           out   1      the packet could not be fetched (AXI4 error response)
dsp_credit          in    1      one credit returned in this cycle
=================== ===== ====== =========================================================

The ``dsp_`` outputs other than ``dsp_valid`` hold the queue head's fields and
are meaningful only with ``dsp_valid`` high. There is no ready signal: a packet
presented with ``dsp_valid`` is taken.

Redirect and target-buffer update (north edge)

=================== ===== ====== =========================================================
port                dir   width  meaning
=================== ===== ====== =========================================================
rdr_valid           in    1      redirect in this cycle
rdr_flush           in    1      redirect without delay slots
rdr_target          in    23     halfword address to continue at
rdr_packet_id       in    5      the branch packet, ignored with rdr_flush
upd_valid           in    1      resolved branch in this cycle
upd_pc              in    23     dsp_pc of the branch packet
upd_target          in    23     branch target
upd_taken           in    1      the branch was taken
upd_loop_end        in    1      the branch is a loop-end branch
=================== ===== ====== =========================================================

AXI4 read (south edge). Every read is a single beat. The AR signals that are
not ports take fixed values: ARLEN 0, ARSIZE 3'b100 (16 bytes), ARBURST INCR,
ARCACHE 4'b0010 (normal non-cacheable), ARPROT 3'b100 (instruction,
privileged level not distinguished, secure).

=================== ===== ====== =========================================================
port                dir   width  meaning
=================== ===== ====== =========================================================
axi_arvalid         out   1      read request
axi_arready         in    1      request accepted
axi_araddr          out   24     line address, bits [3:0] zero
axi_arid            out   1      0 demand, 1 prefetch
axi_rvalid          in    1      read beat
axi_rready          out   1      high whenever the ``clk`` domain is out of reset
axi_rdata           in    128    the line, little-endian
axi_rresp           in    2      OKAY, EXOKAY, SLVERR or DECERR
axi_rlast           in    1      always high (single beats), not used
axi_rid             in    1      ID of the beat
=================== ===== ====== =========================================================

Register port (south edge), APB on ``pclk``

=================== ===== ====== =========================================================
port                dir   width  meaning
=================== ===== ====== =========================================================
apb_psel            in    1      select
apb_penable         in    1      access phase
apb_pwrite          in    1      write
apb_paddr           in    8      byte address
apb_pwdata          in    32     write data
apb_prdata          out   32     read data, valid with apb_pready
apb_pready          out   1      ends the access, high for one cycle
apb_pslverr         out   1      error, valid with apb_pready
=================== ===== ====== =========================================================

Clocks, resets and test (south edge)

=================== ===== ====== =========================================================
port                dir   width  meaning
=================== ===== ====== =========================================================
clk                 in    1      core clock, 12.5 ns
pclk                in    1      register-port clock, 40 ns, asynchronous
rst_n               in    1      ``clk`` domain reset, asserted low asynchronously
preset_n            in    1      ``pclk`` domain reset, asserted low asynchronously
scan_en             in    1      shift enable
scan_mode           in    1      test mode: reset synchronizers bypassed, clock gates open
scan_in             in    8      chain inputs, chain 7 in the ``pclk`` domain
scan_out            out   8      chain outputs
=================== ===== ====== =========================================================

Registers
---------

All registers are 32 bits, in the ``clk`` domain, at word addresses. Bits not
listed read as zero and ignore writes.

======= ============= ===== ===========================================================
offset  name          type  fields
======= ============= ===== ===========================================================
0x00    CTRL          rw    [0] prefetch_en, [1] btb_en, [2] loop_en; all 1 after reset
0x04    STATUS        ro    [0] sweeping, [1] stopped after an error, [2] idle,
                            [6:4] queued packets, [11:8] credits in hand (two's
                            complement), [14:12] credit count
0x08    PACKETS       rw    packets sent (cycles with dsp_valid)
0x0C    MISSES        rw    misses registered
0x10    PREFETCHES    rw    prefetch reads accepted on the AR channel
0x14    REDIRECTS     rw    redirects taken, a held redirect counting once
0x18    PREDICTIONS   rw    packets issued with pred_taken
0x1C    CREDIT_STALLS rw    cycles with a queued packet and no credit
0x20    ID            ro    0x4946_5501
======= ============= ===== ===========================================================

The counters wrap. A write loads the counter, and wins over an increment in
the same cycle. A read returns the value before any increment of that cycle.

Requests that meet
------------------

=========================================== ==================================================
case                                        outcome
=========================================== ==================================================
refill install and stage-A lookup on the     the install takes the port; stage A fetches
cache macros in one cycle                    nothing in that cycle
lookup of a line in the cycle that installs  the lookup is filled from the installed line
that line
target-buffer update and stage-A lookup on   the update's write takes the BTB port; the
the BTB macro in one cycle                   block fetched then has no prediction
sweep and any lookup or update               no lookup during the sweep; updates are ignored
redirect during the sweep                    held, the latest wins, served after the sweep
redirect and refill                          the read completes; a demand line is installed,
                                             a prefetch line held; a discarded waiting
                                             block takes no data
redirect and the aligner in one cycle        the aligner's issue counts first, then the
                                             redirect applies
redirect and a packet sent in one cycle      the packet is sent; the dispatcher squashes it
                                             if it lies beyond the fourth delay slot
credit return and packet sent in one cycle   both apply; the count changes by their sum
queue pop and aligner write in one cycle     both apply; the free count sees the pop one
                                             cycle later
loop-table update and prediction on one      both apply; the update's clearing of the
entry in one cycle                           speculative count wins
counter write and increment in one cycle     the write wins
demand miss and outstanding prefetch of      the miss waits for the prefetch; no second read
the same line
miss on a line whose demand read is          the miss waits for it
still outstanding
rst_n during a register access               the access ends with apb_pslverr, unless
                                             its acknowledge reached the ``pclk`` side
preset_n during a register access            the ``pclk`` side forgets it; a write that
                                             reached the ``clk`` side is performed
rst_n with reads outstanding or credits      both are forgotten, as the dispatcher and the
out                                          AXI4 port share rst_n
=========================================== ==================================================

ECO revision
------------

The revision for the next dispatcher stepping keeps every port and register
above. These entries read differently in it:

=========================================== ==================================================
entry                                       ECO revision
=========================================== ==================================================
``dsp_credit``                              one credit returned in this cycle, spent from
                                            the second cycle after it; the pin timing is
                                            the current stepping's
``STATUS[14:12]``                           credit count, 0 to 3 (3 after reset); a credit
                                            returned in the cycle before is not yet counted
``STATUS[11:8]``                            credits in hand, -6 to 3, from that count
credit return and packet sent in one cycle  credit and send in cycle t: -1 at the end of t,
                                            +1 at the end of t+1; credit in t-1 and send
                                            in t: the count is unchanged at the end of t
credit return and a loop-end packet at the  the credit is not in hand until cycle t+2, so
aligner in cycle t                          it counts for the two-credit rule from t+2
loop-end packet with fewer than two          the aligner holds it, and nothing issues in
credits in hand                              that cycle
rst_n with credits out                      the count returns to 3 and the return register
                                            clears
=========================================== ==================================================

The specification's section "Revision for the next dispatcher stepping"
gives the cycle rules, what each dispatcher stepping needs, and the rates.

Metal revisions
---------------

The metal revisions of release 1.5, one made on each revision above, keep
every port and register. They differ only for a prefetch line that returns
SLVERR or DECERR, and these entries read as follows in both. The prefetch
beat is in cycle r, and m is the lookup cycle of a miss.

=========================================== ==================================================
entry                                       metal revisions
=========================================== ==================================================
prefetch beat with an error response and    the line is dropped, neither installed nor held,
no block waiting at the end of r            and the prefetch buffer is empty from r+1
first miss on a line dropped after an       a demand read on ARID 0, presented from m+2 at
error prefetch, with no read or request of  the earliest; its response decides; later misses
the line in flight                          follow the refill cases
prefetch beat with an error response and    the block takes zeros and the error flag in r+1;
a block waiting at the end of r             no second read, as in release 1.4
redirect and refill                         the read completes; a demand line is installed,
                                            a prefetch line held unless it is dropped; a
                                            discarded waiting block takes no data
redirect that discards the block waiting    in r or earlier the line is dropped; in r+1
for an error prefetch                       or later it is taken as in release 1.4, and
                                            nothing is held; for an OKAY line a block
                                            discarded in r still takes the install in
                                            r+1, as in release 1.4
error prefetch beat in cycle r and a miss   lookup in r: the miss waits and takes the error;
on that line                                lookup in r+1: a demand read on ARID 0
rst_n with a prefetch outstanding           forgotten, as in release 1.4; the prefetch
                                            buffer is empty after the reset
=========================================== ==================================================

The specification's section "Metal revisions" gives the cycles of each case.
