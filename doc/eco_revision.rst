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
base does.

Its dispatcher keeps the credit contract of the specification for the next
stepping. It raises ``dsp_credit`` no earlier than the cycle after the
packet: in the cycle after (d = 1) in the at-once mode of most runs, d
cycles after in the directed run's credit loop, and 1 to 40 cycles after at
random in the credits, reset and mix runs. Its skid buffer frees an entry in
the second cycle after the entry's credit. We checked this against the
contract table and changed nothing.

The testbench adds these checks:

* The dispatcher of the next stepping never holds more than three packets,
  counting an entry whose credit went back in the cycle before.
* Every packet sent with ``dsp_loop_end`` leaves one of those entries free.
* No loop-end packet enters the model's queue with fewer than two credits in
  hand (rule ``two_credits``).
* In the directed run, a credit returned while every credit is out is spent
  two cycles later and not one, and the credit-loop rates follow 3/(d+2).
* The redirect bound is extended by the cycles in which the two-credit rule
  held a packet between the redirect and the target, up to two (rule
  ``redirect_bound``). A redirect with more such cycles, which happens only
  when credits come back late, is left out. The bench does not compute the
  specification's b, so it checks the bound plus the cycles actually held,
  not plus max(0, 2 - b).
* While every credit since reset has come back in the cycle after its
  packet, the rule never holds a packet for a third cycle running (rule
  ``rule_cost``).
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
* ``make eco-bench-selftest``: five mutants of the patched model, each
  standing in for the design and the model. Four credits and a credit spent
  a cycle early must fail the ``credits`` run on the three entries, and a
  model without the rule must fail it on ``two_credits``. On the workload
  run, a hold that the model's probe does not show must fail on
  ``redirect_bound``, and a rule of three credits in hand on ``rule_cost``.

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

Over the eleven runs the redirect bound was checked on 438 redirects, 108
of them with a target that the rule held, and one redirect was left out for
a hold of more than two cycles (``mix``, seed 7). The worst case of the
workload and ``trips`` runs rose from 4 to 6 cycles, the delay-slot redirect
whose loop-end target is held two cycles. The rule's holds were checked for
length at full rate 20,493 times, in the seven runs whose credits all came
back at once until then.

``make eco-bench-selftest`` gives::

   eco bench selftest: four_credits fails: ERROR cycle 405: dispatcher: 4 packets in the three-entry skid buffer
   eco bench selftest: early_return fails: ERROR cycle 407: dispatcher: 4 packets in the three-entry skid buffer
   eco bench selftest: no_rule fails: RULE two_credits cycle 414: loop-end packet queued with 1 credits in hand
   eco bench selftest: hidden_hold fails: RULE redirect_bound cycle 10219: target 00030131 of the redirect in cycle 10213 (kind 3, d 2, 2 blocks, F 10213, 0 held) sent in cycle 10219, bound 10217
   eco bench selftest: three_in_hand fails: RULE rule_cost cycle 8097: loop-end packet held a third cycle with every credit returned at once
   eco bench selftest: 5 passed, 0 failed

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
without reset, which the sign-off configuration explains. These checks ran
on the bench patch before the extended redirect bound and the ``rule_cost``
check were added, and have not been run again since.
The draw holds no mutant in the ECO's lines, so we also changed those lines
by hand in copies of the patched RTL and ran the patched testbench. Four
credits after reset, the credit counted in its return cycle, the rule left
out, a rule of one credit in hand, and a credit in the return register
counted as in hand each fail the directed run with a port mismatch
(``dsp_valid``, cycle 313 or 314).

Cases on the specification
--------------------------

Concrete cases worked cycle by cycle through the specification gave the six
findings E1 to E6 of the design review, each fixed there. The same cases
found these parts sound: the count's range and widths, O(s) of 2 or less
when a loop-end packet is sent, a loop-end packet arriving with 0 to 3
credits in hand, the shortest loop, several loop ends together, the random
mix (never more than two extra cycles per loop-end packet), the rate table,
back-pressure and bursts, redirects while a packet is held, resets, error
packets, and the ECO revision on the current stepping.

Not run
-------

Nothing of the layout is covered here. Synthesis, layout, timing,
equivalence and gate-level simulation of the revision are in runs e01 to
e12, and ``make signoff`` runs the four-state reset check on its RTL.

Two questions were not worked in those cases and have no test: whether a
hold that moves a loop-end packet's prediction past a loop-table update
changes later predictions, and what the hold does to fetch. The bench
compares every port with the model through both, but no run aims at them.
