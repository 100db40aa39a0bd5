w02: whole sign-off run on the restructured RTL
===============================================

The routed layout of r09 (RTL commit ``3e647d0``) was copied to a fixed
folder and signed off whole in both modes at ss, tt and ff, with the record
written (``signoff run signoff/ifu.toml -D layout=... --record``, 17 figures
in ``runs/signoff.csv``). The project's own scripts ran on the same layout.

::

    SIGNOFF FAIL ifu (not signed off): 23 passed; failed: mutants, drc, slack, clocks, electrical, record; open: antenna
    pass setup/func/ss_100C_1v60: 0.3038 ns (at least 0), upd_pc[4] to u_loop_table.pending_match[8]$_DFF_PP0_/D
    pass output_setup/func/ss_100C_1v60: 0.76306 ns, u_issue_queue.lane_head_q[22]$_DFF_PP0_/Q to dsp_slot_insn[122]
    pass hold/func/ff_n40C_1v95: 0.052417 ns (at least 0)
    fail slew/func/ss_100C_1v60: 90 pins over; worst u_issue_queue.g_entry[0].u_gate.u_cell/SCE 1.048 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 157.61 ps (at most 150), u_fetch_buffer.g_block[4].data[5]$_DFF_P_/CLK; 3 of 7008 pins over
    fail nets: 28 nets break an antenna rule: net11240 on met4 at u_data_w0_b0.u_macro/din0[25] ...
    fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1039.68, 542.38) in ifu

Every setup, hold, recovery, removal and port budget item passes in both
modes at every corner. slack and record failed only because their pending
rows (w01's misses) no longer had anything to hold, and electrical's port
buffer row likewise: ``preset_n`` now has its input buffer.

Diagnosis and fixes:

* mutants stopped before any mutant ran: the registers run, with a random
  start state, compared ``axi_arvalid`` before the first clock edge in
  reset, where a two-state simulation has not yet cleared a flop whose reset
  net started low. The testbench now starts each clock's comparison after
  that edge. ``--only bench,coverage,mutants`` then passed, with the same two
  survivors as before.
* 11 of the 90 slews are the clock gates' test enables on ``scan_mode``. The
  net is constant in both modes, so the flow's timer gave it no slew and
  repair left it unbuffered. Repairing it in placement with the constant
  lifted cut it from 1.81 to 0.41 ns at placement, but was taken back with
  the layout it led to (run r10). Most of the rest are load buffers and
  antenna load gates on long channel nets.
* npc.2 is a known spacing fault of the kit where some cells abut; here an
  ``o21ai_0`` placed against an ``and2_0`` by a repair. Both cures tried in
  r10 were taken back.
* antenna, the clock slew at tt and the spread below are work for the
  clock-tree and routing stages.

Own scripts on the same layout:

======================== ==================================================
script                   result
======================== ==================================================
``make check-floorplan`` 12 of 12 pass, utilization 46.24% before placement
``make scan-shift``      8 of 8 chains flushed, 6,988 flops
``make clock-report``    fail: SRAM clk0 spread 0.766 ns at ss, 0.434 ns at
                         tt, 0.270 ns at ff (limit 0.3 ns)
``make reset-xcheck``    4 of 4 reset orders pass
======================== ==================================================

================================= ============= =============
figure                            w01           w02
================================= ============= =============
setup WNS at ss (func)            -0.778 ns     +0.304 ns
failing setup ends                465           0
hold WNS at ff                    +0.010 ns     +0.052 ns
output setup WNS at ss            -0.074 ns     +0.763 ns
slew pins over 0.75 ns            58            90
antenna nets                      78            28
DRC                               0             1 (npc.2)
power (estimate)                  90.3 mW       92.4 mW
IR drop per rail (estimate)       0.03%         0.03%
SRAM to fetch-buffer spread, ss   0.609 ns      0.766 ns
================================= ============= =============
