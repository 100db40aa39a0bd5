s01: flow bring-up on a stand-in netlist
========================================

Before the RTL existed we built the flow on a stand-in top of our own, kept
out of the repository, with the real ports, the ten SRAMs under the real
instance names, 16 clock gates and 7,360 flops (32,497 cells after
synthesis). It ran synthesis, floorplan, taps, grid and placement with the
scan swap and stitch, and ``signoff run --early`` on the placed DEF.

What failed on the way, and the fix:

* The placement stage ended as failed on setup and on pulse width behind the
  clock gates, which are not judged before the clock tree. The stage now names
  its own passing checks (placement, grid, every register clocked, every end
  timed).
* The partial blockages that keep room beside the spare cells made the
  legalizer count the taps under them as faults. They are removed once the
  last global placement has used them.
* ``check_setup`` found the two resets without an input delay. They now have
  a zero delay, and their paths stay bounded by the set_max_delay.
* The early sign-off failed ``sdc`` for the scan ports and for the functional
  ports in shift mode, which the locked limits give no budget. The project
  configuration needs entries for them (below).

======================= ==========
figure                  s01
======================= ==========
utilization at start    46.1%
after global placement  54.4%
WNS / TNS (ss, 5% OCV)  -0.154 / -0.372 ns
hold (ideal clocks)     0.335 ns
early sign-off          lock, placement, constrained, exceptions, sdc pass
======================= ==========

Entries that the configuration must carry for the early run to pass, beside
the macro pins (address and mask of every SRAM) and the inserted scan ports::

    [[timing.port]]                  # also for dsp_, rdr_, upd_, axi_, apb_
    name = "scan_*"                  # in shift, with their func budgets
    modes = ["func"]
    input_ns = [0.0, 2.5]
    output_ns = [0.0, 2.5]
    [[timing.port]]
    name = "scan_*"
    modes = ["shift"]
    input_ns = [0.0, 10.0]
    output_ns = [0.0, 10.0]

Not checked here: anything after placement, and the stand-in's own timing,
which says nothing about the RTL.
