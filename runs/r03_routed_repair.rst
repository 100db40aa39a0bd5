r03: repair on routed wires
===========================

After r01 the route stage no longer repairs on global routes. It routes in
detail and then repairs on the extracted wires (``tools/route_repair.tcl``),
where each round routes its changed nets again and is taken back if it loses
slack or adds violations. Antennas are repaired with diodes alone, because in
r01 the load gates that the antenna repair put on long channel nets broke the
slew limit (``antload`` cells among the 117). Netlist of 30,814 cells.

::

    Routed: setup slack -0.721, total -36.402, hold slack 0.011, pins at or over limits 357.
    Round 2 kept: setup slack 0.000, total 0.000, hold slack 0.051, pins at or over limits 262.
    Round 38 kept: setup slack 0.006, total 0.000, hold slack 0.051, pins at or over limits 10.

================================ ================= =================
figure                           r01               r03
================================ ================= =================
WNS / TNS, ss (extracted)        -1.207 / -23.9 ns -0.017 / -0.017 ns
hold, ff (extracted)             0.072 ns          0.059 ns
slew violations (0.75 ns)        117               9
router violations                0                 0
route stage                      141 s             640 s
SRAM to fetch-buffer spread, ss  not measured      0.407 ns
================================ ================= =================

The clock report failed at the slow corner::

    FAIL  spread_ss_100C_1v60: 0.407 ns from u_tag.u_macro/clk0 (3.252) to
          u_fetch_buffer.g_block[3].data[92]$_DFF_P_/CLK (3.659), limit 0.3 ns

After the tree the same report read 0.109 ns on estimated wires. The 156
flops behind each fetch-buffer gate spread over 1,500 um of the channel, and
on extracted wires their leaves came up to 0.36 ns later than estimated,
while the SRAM clock pins moved little. Building the tree on estimates from
the extraction rules (r04) did not help. Evening out the routed tree with the
router's clock repair did: on this database it gave 0.238 ns at ss, 0.164 ns
at tt and 0.096 ns at ff, with setup at 0.266 ns and 0 router violations.
That step was added to the end of the route stage, and r05 took it out again.
