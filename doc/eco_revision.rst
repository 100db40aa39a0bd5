ECO revision
============

The revision for the next dispatcher stepping is the frozen base with the
functional ECO applied. Its cycle behaviour is in the specification, section
"Revision for the next dispatcher stepping". The base files stay as they are,
so that ``make bench`` and the flow still build the base, and the revision is
built from a copy.

Sources
-------

``make eco-source`` copies the RTL, the testbench, the models, the
constraints and ``design.json`` to ``build/eco/src`` and applies every patch
in ``eco/`` to the copy with ``patch -p1``.

======================= =====================================================
file                    contents
======================= =====================================================
``eco/rtl.patch``       the revision's RTL
``eco/bench.patch``     the reference model and testbench of the revision
``eco/bench.mk``        the targets below
``eco/design.json``     the design description for the sign-off command, its
                        paths in ``build/eco/src``
======================= =====================================================

A patch kept elsewhere can be added for a trial with
``ECO_EXTRA_PATCHES=FILE``.

The bench patch is written as ``diff -ruN`` of a copy of ``tb/`` with small
context, so that it still applies when the base testbench gains tests.

Testbench
---------

The patched model starts with three credits, counts a returned credit a
cycle later and holds a loop-end packet with fewer than two credits in hand.
The patched testbench compares every port with it on every cycle, as the
base does, and adds these checks:

* The dispatcher of the next stepping never holds more than three packets,
  counting an entry whose credit went back in the cycle before.
* Every packet sent with ``dsp_loop_end`` leaves one of those entries free.
* No loop-end packet enters the model's queue with fewer than two credits in
  hand (rule ``two_credits``).
* In the directed run, a credit returned while every credit is out is spent
  two cycles later and not one, and the credit-loop rates follow 3/(d+2).
* The redirect bound leaves out redirects whose target waited on the
  two-credit rule.
* The workload run prints the five-packet loop's rate and fails outside 704
  to 724 packets/kcycle (714 derived).
* Every run prints the cycles in which the rule held a loop-end packet and
  how many of them took a redirect. On the eleven runs these are 584 to
  29,416 cycles, with a redirect in none (``workload`` and ``trips``) to 34
  of them.

Targets:

* ``make eco-bench``: every run of the patched ``bench.json`` on the patched
  RTL with Verilator, two threads.
* ``make eco-bench-model``: the same runs with the patched model as the
  design.
* ``make eco-bench-selftest``: the ``credits`` run on three mutants of the
  patched model, each standing in for the design and the model. Four
  credits and a credit spent a cycle early must fail on the three entries,
  and a model without the rule must fail on ``two_credits``.

Results
-------

With the RTL patch at commit ``8af00e0``, ``make eco-bench`` passes all
eleven runs, ``trips`` included, and the workload run prints:

============================== ============== ==============
figure, packets per kcycle     base           ECO revision
============================== ============== ==============
straight-line window           1000           1000
loops                          936            802
five-packet loop               1000           714
random mix                     167            167
============================== ============== ==============

The base figure of the five-packet loop comes from the same phase added to
the base testbench's workload run, with the base model as the design, in a
copy that was not kept. The other base figures are those of run w02.

``make eco-bench-selftest`` gives::

   eco bench selftest: four_credits fails: ERROR cycle 405: dispatcher: 4 packets in the three-entry skid buffer
   eco bench selftest: early_return fails: ERROR cycle 407: dispatcher: 4 packets in the three-entry skid buffer
   eco bench selftest: no_rule fails: RULE two_credits cycle 414: loop-end packet queued with 1 credits in hand
   eco bench selftest: 3 passed, 0 failed

The sign-off command's bench, coverage and mutant checks were run on the
revision with a configuration that includes the limits and names
``eco/design.json``:

.. code-block:: sh

   signoff run CONFIG --only bench,coverage,mutants --out build/so-eco -j 2

==================== ==============================================================
check                result
==================== ==============================================================
bench                15 of 15 items pass
coverage             100% of 665 lines and of 301 branches
mutants              29 of 30 caught, 20 of 20 in control logic
==================== ==============================================================

The survivor is the base's own, the refill unit's ``demand_request``
without reset, which the sign-off configuration explains.
The draw holds no mutant in the ECO's lines, so we also changed those lines
by hand in copies of the patched RTL and ran the patched testbench. Four
credits after reset, the credit counted in its return cycle, the rule left
out, a rule of one credit in hand, and a credit in the return register
counted as in hand each fail the directed run with a port mismatch
(``dsp_valid``, cycle 313 or 314).

Not run
-------

Synthesis, layout, timing, equivalence and gate-level simulation of the
revision, and the register-port and reset four-state checks on its RTL.
