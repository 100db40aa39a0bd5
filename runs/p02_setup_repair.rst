p02, p03: setup repair at placement
===================================

After p02 the misses were still the ``upd_pc`` paths into the loop-exit
table, 98 registers, with 3.4 ns of logic and 2.0 ns of buffers behind the
6.25 ns input budget. The placement stage now runs ``repair_timing -setup``
on the placed netlist, after the port buffers and ``repair_design``.

We kept ``-skip_pin_swap``, so that the placed netlist keeps its logic for
the equivalence check. Without it the repair rebuilt 976 cones and reached
-0.102 ns (TNS -7.1 ns).

================= ========== ==========
figure            p02        p03
================= ========== ==========
WNS               -0.632 ns  -0.318 ns
TNS               -221 ns    -85 ns
hold              0.360 ns   0.312 ns
================= ========== ==========

The remaining misses in p03 are the same ``upd_pc`` paths. They are for the
RTL owner: the update compares ``upd_pc`` in all 32 entries and writes the
result in the same cycle, about 18 levels after a half-cycle input budget.
