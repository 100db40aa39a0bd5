r09: routed layout of the restructured RTL
==========================================

The flow ran from synthesis to the GDS on the RTL of commit ``3e647d0``,
which keeps four of the five changes of r08 and rebuilds the fifth (see
r08 and the restructuring record). The flow scripts were those of r07.

::

    [INFO RCX-0910] Routed: setup slack -1.482, total -232.187, hold slack -0.065, pins at or over limits 775.
    [INFO RCX-0911] Round 4 kept: setup slack -0.025, total -0.032, hold slack 0.051, pins at or over limits 45.
    [INFO RCX-0911] Round 6 kept: setup slack 0.243, total 0.000, hold slack 0.051, pins at or over limits 45.
    [INFO RCX-0970] The rounds end short of the target (limits), since they mend nothing more.

The global route estimate closed at -0.788 ns, against -3.491 ns for r08,
and the detailed route before repair at -1.482 ns. Without the window-select
copies the channel kept enough tracks for the repair to buffer the long nets,
and setup met at ss after six rounds.

================================= =============== ===============
figure                            r07             r09
================================= =============== ===============
synthesized cells                 31,928          32,007
placed WNS, ideal clocks          -0.392 ns       +0.825 ns
clock tree WNS, estimated wires   n/a             +0.696 ns
setup WNS / TNS at ss, extracted  -0.541 /        +0.243 /
                                  -120.05 ns      0 ns
hold WNS at ff                    +0.060 ns       +0.042 ns
pins over slew or load limits     67              45
router violations                 0               0
utilization before placement      46.0%           46.2%
================================= =============== ===============

The layout was copied to a fixed folder and signed off whole as run w02.
Not checked here: the clock spread and antennas, which w02 and the clock
report cover.
