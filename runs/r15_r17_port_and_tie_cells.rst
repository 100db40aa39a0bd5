r15 to r17: port buffers, test enables, reset branch and port-1 ties
====================================================================

These runs keep the pin groups and the stages of r14 and answer the misses
that its sign-off found in the cells around the ports and the macros' tied-off
port 1.

r15
---

* Every net between a port and its one buffer, and the buffer, are
  ``dont_touch`` from the moment the port buffers are inserted.
* The test-enable tree, once built with the constant lifted, is kept
  ``dont_touch`` (seven buffers).
* ``axi_rready``'s port buffer gets its own branch from the root of the
  reset tree.
* Each SRAM gets its own tie cell and one buffer per level near its port-1
  pins, and both hold repairs aim at 0.1 ns.

The routed repair closed with every limit met::

    [INFO RCX-0911] Round 6 kept: setup slack 0.294, total 0.000, hold slack 0.101, pins at or over limits 0.

The whole sign-off of this layout is run w03. Slack passes in both modes
at every corner, the shift-mode output budget included, and DRC is clean
(the npc.2 fault of w02 is gone with the padding of ``o21ai_0``). It still
found 92 slews at ss: the macro's one tie per level had also taken the
constant ``wmask0`` pins on the channel side, so one net ran from the
channel round the macro to ``csb1`` at its far corner (1.79 ns at
``u_data_w0_b3``). 16 input nets ran from their pins to repair buffers that
had taken the port buffers' place before they were kept.

r16 and r17
-----------

* Each tied-off port-1 pin (``csb1``, ``addr1``) gets its own tie cell and
  ``buf_4`` past the nearest macro edge that the core does not share, and the
  port-0 constants keep their shared ties.
* Inputs whose one gate stands more than 30 um from the pin get a buffer at
  the pin again after repair (19 of them).

In r16 the SRAM repeaters also took an ``addr1`` pin whose tie sat behind a
repair buffer, and the antenna stage failed on that net, which was
``dont_touch`` (9,582 against 2,778). Repeaters now go on port-0 pins only,
and the tie search looks through buffers. r17 routed clean:

================================= ================ ================ ================
figure                            r14              r15 (w03)        r17
================================= ================ ================ ================
setup WNS at ss, sign-off         met              +0.442 ns        +0.156 ns
hold WNS, sign-off                -0.019 ns        +0.080 ns        +0.053 ns
shift output budget               -2.498 ns        met              met
slews over 0.75 ns at ss / tt     53 / 1           92 / 25          27 / 0
antenna nets                      41               16               18
port skew at ss (limit 0.5 ns)    0.523 ns         0.625 ns         0.574 ns
clock slew at tt (limit 150 ps)   met              158.5 ps         met
SRAM to fetch-buffer spread, ss   0.484 ns         0.447 ns         0.551 ns
spread at tt / ff                 0.282 / 0.192    0.258 / 0.168    0.314 / 0.167
hottest column cut                898 (74%)        898 (74%)        896 (74%)
================================= ================ ================ ================

The flow's own figures for r17 at the end of the antenna stage and fill are
setup +0.023 ns at ss and hold +0.098 ns at ff. The slews left in r17 are
load buffers and diodes on long channel nets. Its antenna nets are a clock
leaf into a ``clk1`` pin, one long run into an SRAM repeater and long runs
into repair buffers, 3% to 15% over sign-off's side-area ratio, which the
router's check passes at its margin of 50%.

The spread at ss passes at the clock-tree stage (all SRAMs within 0.05 ns of
the fetch-buffer median) and grows once routed: the gated fetch-buffer
subtrees and the SRAM branches drift by up to 0.4 ns on the extracted wires.
The layout of r17 is the base of the closing sign-off, run w04.
