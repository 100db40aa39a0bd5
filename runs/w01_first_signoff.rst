w01: first whole sign-off run
=============================

The first routed layout of the depth-7 RTL (commit ``b4bde61``), from the
clock-tree, routing and finishing stages of records r01 to r04, was copied to
a fixed folder and signed off whole, in both modes at the slow, typical and
fast corners (``signoff run signoff/ifu.toml -D layout=...``, 15 minutes).
The project's own scripts then ran on the same layout.

::

    SIGNOFF FAIL ifu (not signed off): 24 passed; failed: structure, crossings, antenna, slack, electrical, record
    fail setup/func/ss_100C_1v60: -0.77824 ns (at least 0), rdr_packet_id[4] to u_csr.count[58]$_DFFE_PP0P_/D; 465 of 21063 endpoints miss, by 125.2 ns in all
    fail output_setup/func/ss_100C_1v60: -0.073811 ns (at least 0), u_issue_queue.head_valid_q$_DFF_PP0_/Q to dsp_slot_insn[16]; 2 of 388 endpoints miss
    fail nets: 78 nets break an antenna rule: upd_loop_end on met4 at rebuffer215/A (ratio 3832.86, at most 2773.88) ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: preset_n
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed

What passed: lock, design, size, bench, coverage, mutants, gatesim, equiv,
rtl, placement, macros, grid, routing (0 router violations), power, ir, drc,
lvs, corners, parasitics, clocks, constrained, exceptions, sdc and goals
(1000 packets per 1000 cycles against at least 990).

Diagnosis and fixes:

* structure and crossings failed only on missing entries. The constant low
  bits of ``axi_araddr``, the unread ``axi_rlast`` and ``axi_rresp[0]``, the
  three handshake synchronizers, both reset synchronizers and the held
  register-port fields are now listed with their reasons, and a rerun of
  these two checks on the same layout passes.
* electrical named port 1's tied address pins against the SRAM's 0.04 ns
  limit. They are listed with the other macro pins, and the rerun leaves 58
  pins over 0.75 ns on long channel nets and the missing buffer on
  ``preset_n``, both for the flow.
* setup misses are RTL depth after the 6.25 ns redirect input delay, counted
  from a mean clock arrival of 4.31 ns with 0.56 ns of skew. The round tried
  on the redirect decode is in the restructuring record.
* record has no committed figures yet; they are written at closure.

Own scripts on this layout:

======================================== =====================================
script                                   result
======================================== =====================================
``make scan-shift`` (final netlist)      8 of 8 chains, 6,900 flops, pass
``make clock-report`` (signoff SPEF)     0.609 ns at ss, 0.343 ns at tt, fail
``scripts/loop_slack.tcl`` (ss SPEF)     aligner loop +0.690 ns
``make reset-xcheck``                    4 of 4 reset orders, pass
======================================== =====================================

============================== =======================
figure                         w01
============================== =======================
setup, func, ss                -0.778 ns
setup, shift, ss               +0.276 ns
hold, ff                       +0.010 ns
clock latency / skew, clk, ss  4.31 ns / 0.56 ns
synthesized / placed cells     31,918 / 44,270
core                           2683.64 x 1074.40 um
wire length                    2.77 m, met1 to met4
power (estimate)               90.3 mW
IR drop (estimate)             0.03%
DRC / LVS / router violations  0 / clean / 0
============================== =======================

Not run: the sign-off record, and a second layout with the fixes above.
