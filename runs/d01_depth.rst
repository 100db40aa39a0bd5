d01: fetch-buffer depth from the placed cell count
==================================================

The plan fixes the fetch-buffer depth after the first synthesis and
placement: among 6, 7 and 8, which all keep the stated rate, the depth whose
placed cell count lies nearest the planned 36,000 cells. We synthesized the
same RTL (commit ``45c031c``) at each depth with the project's synthesis
script and ``FETCH_BLOCKS`` set on the top, and placed each netlist with the
unchanged flow (4 threads). Counts leave out taps and macros, and include the
104 spare cells.

====================================== =========== =========== ===========
figure                                 6           7           8
====================================== =========== =========== ===========
synthesis cells                        30,814      30,504      30,920
synthesis registers                    6,715       6,900       7,089
placed cells                           41,767      40,992      41,682
tap cells                              10,979      11,221      11,820
utilization at start / after placement 46.1 / 53.8 45.9 / 53.5 46.1 / 53.7
WNS func, ss 5% OCV, ideal clocks      +0.673 ns   +0.268 ns   -1.215 ns
TNS func                               0           0           -187.5 ns
hold func                              +0.466 ns   +0.510 ns   +0.351 ns
straight-line rate (model)             1000        1000        1000
loop rate (model)                      864         936         938
====================================== =========== =========== ===========

Every depth places about 5,000 cells above the plan, because the loop-exit
table in flip-flops takes about 10,000 cells against the plan's 5,500 (each
entry bit has its own load multiplexer, as enable flops are kept out of
synthesis for the scan swap). Depth 7 lies nearest, 775 cells below depth 6,
so the block is built at depth 7. Note that the difference between 6 and 7 is
within what synthesis moves from run to run. Depth 7 also gives the better
loop rate, and it places with positive slack, while depth 8 misses by 1.2 ns
in the fetch control.

The synthesis runs took about 70 s each and the placements about 60 s each.
Clock tree and routing were not run at depths 6 and 8.
