run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_gpl_um2,hottest_cut
stand-in netlist,s01,place,-0.154,-0.372,0.335,n/a,n/a,450428,n/a
first real netlist,p01,place,-1.841,-1336.434,0.315,n/a,n/a,417841,n/a
ports without tree credit,p02,place,-0.632,-221.293,0.360,n/a,n/a,410645,n/a
setup repair at placement,p03,place,-0.318,-85.227,0.312,11,n/a,410645,n/a
south gap mouths,p04,place,-0.267,-55.883,0.306,0,n/a,412895,n/a
RTL update,p05,place,-0.028,-0.117,0.417,0,n/a,408338,n/a
south gap density,p06,place,-0.127,-4.441,0.368,0,n/a,409074,n/a
die margin for outer halos,p07,place,-0.102,-12.823,0.339,0,n/a,410063,n/a
loop table update,p08,place,-0.150,-26.706,0.303,0,n/a,407293,n/a
depth 6 trial,d01-6,place,0.673,0.000,0.466,n/a,n/a,407473,n/a
depth 7 trial,d01-7,place,0.268,0.000,0.510,n/a,n/a,417110,n/a
depth 8 trial,d01-8,place,-1.215,-187.508,0.351,n/a,n/a,425464,n/a
first whole sign-off,w01,signoff,-0.778,-125.2,0.010,0,0,431679,n/a
first clock tree and route,r01,route,-1.207,-23.933,0.072,0,0,406039,n/a
north pins by group,r02,global route (failed),n/a,n/a,n/a,n/a,n/a,n/a,n/a
repair on routed wires,r03,route,-0.017,-0.017,0.059,0,0,407473,n/a
tree on extraction estimates,r04,detailed route (failed),n/a,n/a,n/a,0,2,407473,n/a
routed tree evened out,r05,route,-1.428,-66.870,-0.020,0,0,n/a,n/a
clock layers and rules,r06,global route (failed),n/a,n/a,n/a,n/a,n/a,n/a,n/a
depth-7 routed layout,r07,route,-0.541,-120.054,0.060,0,0,416322,n/a
window-select copies,r08,route,-0.823,-119.258,0.052,n/a,0,424639,n/a
restructured RTL,r09,route,0.243,0.000,0.042,n/a,0,419301,n/a
second whole sign-off,w02,signoff,0.304,0.000,0.052,n/a,1,419301,n/a
test-enable repair and o21ai_0 out,r10,route,-0.196,-8.199,0.056,n/a,n/a,n/a,n/a
dispatcher lanes west and middle,r11,global route (failed),n/a,n/a,n/a,1613 nets over 1278 tracks,n/a,421139,85%
2.5:1 die and pin placer's choice,r12,route,0.020,0.000,0.032,0,0,419392,74%
pin groups by interface,r13,route,-0.074,-0.076,0.064,0,0,422782,n/a
repeater at every SRAM input,r14,route,0.065,0.000,0.018,0,0,422697,n/a
kept port buffers and test-enable tree,r15,route,0.273,0.000,0.095,0,0,422697,n/a
per-pin port-1 ties (antenna stage failed),r16,route (failed),n/a,n/a,n/a,0,n/a,422697,n/a
port-1 ties and input buffers at the pins,r17,route,0.023,0.000,0.098,0,0,422697,74%
third whole sign-off,w03,signoff,0.442,0.000,0.080,n/a,0,422697,n/a
functional ECO on r09,e01,eco,-3.851,-2010.000,0.052,n/a,1,n/a,n/a
closing whole sign-off,w04,signoff,0.156,0.000,0.053,n/a,0,422697,n/a
functional ECO on the closing base,e02,eco,-4.308,n/a,0.053,n/a,0,n/a,n/a
antenna model without the diode's gate area,r18,route,0.185,0.000,0.073,0,0,422697,74%
clock balance on the routed tree (first version),r19,route,0.122,0.000,0.075,0,0,422697,74%
twins beside their originals and slews ahead of the diodes,r20,route,0.113,0.000,0.065,0,0,422697,74%
fifth whole sign-off,w05,signoff,0.113,0.000,0.065,n/a,0,422697,n/a
slew step on macro pins (not signed off),r21,route,n/a,n/a,n/a,0,n/a,422697,74%
own ties for SRAM port-1 address pins,r22,route,0.114,0.000,0.061,0,0,422697,74%
tie buffers of buf_8,r23,route,0.113,0.000,0.063,0,0,422697,74%
closing whole sign-off (SIGNOFF PASS),w06,signoff,0.113,0.000,0.063,n/a,0,422697,n/a
functional ECO on the base of w06,e03,eco,-4.397,-2361.000,0.063,n/a,0,n/a,n/a
loop-end cone at the issue's driver (placement estimate),e04,eco,-1.760,-722.540,n/a,n/a,6,n/a,n/a
cone on partial products of the base (not equal),e05,eco,-3.389,-2673.000,0.063,n/a,0,n/a,n/a
cone behind the partial issue,e06,eco,-4.195,-3011.000,0.063,n/a,0,n/a,n/a
repair's rule with the placement of e06,e07,eco,-4.229,-2257.000,0.063,n/a,0,n/a,n/a
functional ECO as released (layout of e03),e08,eco,-4.397,-2361.000,0.063,n/a,0,n/a,n/a
rule split by the reach (first layout),e09,eco,-2.654,-1422.000,0.064,n/a,0,n/a,n/a
rule split by the reach,e10,eco,-2.348,-1328.000,0.063,n/a,0,n/a,n/a
rule at the issue's fan-out frontier,e11,eco,-2.592,-1584.000,0.064,n/a,0,n/a,n/a
rule split by the reach with stronger late drivers,e12,eco,-2.356,-1327.000,0.065,n/a,0,n/a,n/a
loop-end term kept per end candidate without bound (placement trial),p09,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a
loop-end term with a 7.4 ns layout bound (placement trial),p10,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a
loop-end term bound through the routed repair,r24,route (failed: 7 DRC),-0.412,-21.182,0.101,n/a,7,n/a,n/a
loop-end term bound before routing only,r25,final,-0.005,-0.005,0.094,n/a,0,n/a,n/a
loop-end term bound 7.4 ns placed and 7.9 ns routed,r26,signoff,0.168,0.000,0.078,n/a,0,n/a,n/a
split rule on the base's loop-end term (sign-off slack check),e13,signoff,-1.393,-306.200,0.078,n/a,0,n/a,n/a
issue selecting last as written (placement trial),p11,place,0.387,0.000,n/a,n/a,n/a,426258,n/a
both issue cases kept as nets (placement trial),p12,place,0.463,0.000,n/a,n/a,n/a,n/a,n/a
incremented ids kept and layout bound through the issue (placement trial),p13,place,0.307,0.000,n/a,n/a,n/a,438531,n/a
issue kept at the aligner's output (placement trial),p14,place,0.234,0.000,n/a,n/a,n/a,439459,n/a
base of p13 (global route stopped),r27,route (failed: congestion),n/a,n/a,n/a,n/a,n/a,438531,81%
base of p14 without the loop table's kept cases (global route stopped),r28,route (failed: congestion),n/a,n/a,n/a,n/a,n/a,432979,n/a
base of p14 without the issue bound (stopped after global route),r29,global route,n/a,n/a,n/a,22747,n/a,440170,n/a
base of p14 (three shorts after the antenna stage),r30,route (failed: 3 DRC),n/a,n/a,n/a,26460,3,439459,80%
capacity cut at the macro corners beside the gaps (route stage failed),r31,route (failed: 2 DRC),n/a,n/a,n/a,27061,2,439459,80%
routability-driven global placement (placement unchanged),r32,place,0.234,0.000,n/a,n/a,n/a,439459,80%
east end of the channel at 55% with target density 0.62 (refused),p15,place (failed: density),n/a,n/a,n/a,n/a,n/a,n/a,n/a
east end at 55% with target density 0.67 and a fourth balance round of delays,r33,final,-0.135,-2.378,0.085,19178,0,436914,65%
fourth balance round by earlier taps,r34,final,-0.236,-6.581,0.090,19178,0,436914,65%
three balance rounds,r35,final,-0.235,-6.743,0.088,19178,0,436914,65%
whole sign-off of r35 (SIGNOFF FAIL: drc slack electrical record),w07,signoff,-0.145,n/a,0.083,n/a,2,n/a,65%
ECO revision on r35 (SIGNOFF FAIL),e14,signoff,-0.328,n/a,n/a,n/a,n/a,n/a,65%
padding list at placement as well and the first rebuilt trees (clock tree built anew),r36,final,-0.453,-51.763,0.097,21645,0,436914,n/a
r35's placement with the trees rebuilt by levels and one delay step of 0.29 ns (spread 0.358),r37,final,-0.100,-0.706,0.097,19315,0,436914,n/a
load-dependent delay model with the old last round (spread 0.381; stopped after the balance),r38,balance,n/a,n/a,n/a,19315,0,436914,n/a
last round within a 0.25 ns window and the last tree buffer at the root (port skew 0.509),r39,final,-0.076,-0.558,0.085,19104,0,436914,n/a
early port-register leaves delayed in the last round,r40,final,-0.070,-0.783,0.087,19104,0,436914,n/a
whole sign-off of r40 (SIGNOFF FAIL: tree nets named as their buffers; slews; setup; record),w08,signoff,-0.029,n/a,n/a,n/a,0,n/a,n/a
single points passed up a level and 0.15 ns inner delay cells (another route),r41,final,-0.240,-8.398,0.085,19338,0,436914,n/a
as r41 with a driver at the root and the antenna stage's last repair (spread 0.304),r42,final,-0.370,-23.298,0.082,n/a,0,436914,n/a
r40 with the tree nets named apart and the antenna stage's last repair,r43,final,-0.084,-1.128,0.088,19104,0,436914,n/a
early leaves of registers delayed from 0.3 ns before the mean,r44,final,-0.019,-0.033,0.085,19104,0,436914,n/a
whole sign-off of r44 (SIGNOFF FAIL: slack record),w09,signoff,-0.049,n/a,n/a,n/a,0,n/a,n/a
next drive on the cells of the last paths (taken out),r44b,final,-0.070,-0.621,0.085,19104,0,436914,n/a
last repair with pin swaps,r45,final,0.033,0.000,0.085,19104,0,436914,n/a
whole sign-off of r45 (SIGNOFF FAIL: slack by 2 ps on one end; record),w10,signoff,-0.002,n/a,n/a,n/a,0,n/a,n/a
early leaves from 0.25 ns (no further leaf moved; r45 again),r46,final,0.033,0.000,0.085,19104,0,436914,n/a
root form of the ECO rule on r35 (sign-off slack and electrical only),e15,signoff (slack),-0.145,n/a,n/a,n/a,n/a,n/a,n/a
root form on r44 (built),e16,final,n/a,n/a,n/a,n/a,0,n/a,n/a
root form on r45 (sign-off frozen slack electrical: frozen exception unmatched),e17,signoff (slack),-0.002,n/a,n/a,n/a,0,n/a,n/a
last repair keeping 0.3% of the period for the fill (base of release 1.3),r47,final,0.044,0.000,0.086,19104,0,436914,65%
whole sign-off of r47 (SIGNOFF FAIL: record only; clock report fails at ss),w11,signoff,0.009,n/a,0.085,n/a,0,n/a,65%
root form of the ECO rule on r47 (SIGNOFF FAIL: pending row to remove and record only),e18,signoff,0.008,n/a,0.085,n/a,0,n/a,65%
balance on sign-off's extraction in three rounds (spread 0.331; stopped after the balance),r48,balance,n/a,n/a,n/a,19104,0,436914,n/a
balance on sign-off's extraction in four rounds (spread 0.317; stopped after the balance),r49,balance,n/a,n/a,n/a,19104,0,436914,n/a
balance on sign-off's extraction in rounds 2 to 4 (spread 0.315; stopped after the balance),r50,balance,n/a,n/a,n/a,19104,0,436914,n/a
clean make signoff of the base of release 1.3 (SIGNOFF PASS; clock report fails at ss),w12,signoff,0.009,n/a,0.085,n/a,0,n/a,65%
clean make signoff of the ECO revision on r47 (SIGNOFF PASS; clock report fails at ss),e19,signoff,0.008,n/a,0.085,n/a,0,n/a,65%
later tap for a leaf too wide for a delay cell on sign-off's extraction (spread 0.249; setup -0.169 in the flow's final report),r51,final,-0.169,-4.435,0.081,19104,0,436914,n/a
spacing rule on the upper levels of the reset and test-enable trees (crosstalk estimate 0.67 on one net),r52,final,0.023,0.000,0.076,n/a,0,436914,65%
fetch-buffer gates copied by column (spread 0.370 on sign-off's extraction),r53,final,-0.165,-4.876,0.076,19456,0,436914,65%
tree groups held to 500 um (a top net of 2675 um; stopped at the antenna stage),r54,antenna,n/a,n/a,n/a,n/a,n/a,436914,65%
spacing and repeaters every 400 um without copies (spread 0.331; line buffer 0.55 ns early),r55,final,-0.159,-3.008,0.071,n/a,0,436914,65%
copies with small columns joined and the balance on sign-off's extraction (spread 0.337),r56,final,-0.138,-2.577,0.073,22678,0,436914,65%
capture leaves judged on every short end (120 issue-queue leaves moved),r57,final,-0.170,-2.104,0.059,n/a,0,436914,65%
copies with the balance on sign-off's extraction and capture leaves (spread 0.323),r58,final,0.094,0.000,0.077,19271,0,436914,65%
whole sign-off of r58 (FAIL: electrical; slack +0.002),w13,signoff,0.002,n/a,0.074,n/a,0,n/a,65%
repeaters every 300 um and four rounds (spread 0.337),r59,final,0.072,0.000,0.083,19336,0,436914,65%
whole sign-off of r59 (FAIL: slack and record),w14,signoff,-0.019,n/a,0.074,n/a,0,n/a,65%
balance on sign-off's extraction without copies (spread 0.295; port paths -0.28 on sign-off's extraction),r60,final,-0.274,-11.496,0.077,20182,0,436914,65%
r60 with capture leaves aimed 0.3 ns after the mean (spread 0.295),r61,final,-0.265,-9.934,0.066,20182,0,436914,65%
whole sign-off of r61 (FAIL: slack and record),w15,signoff,-0.128,n/a,0.068,n/a,0,n/a,65%
trim on sign-off's extraction with the first reference register (no cell taken),r62,final,0.050,0.000,0.083,19336,0,436914,65%
trim with the constraints read again and capture leaves of registers alone (sign-off's extraction -0.037),r63,final,0.029,0.000,0.082,19336,0,436914,65%
copies of every clock gate (balance diverged: spread 0.471; stopped after the balance),r64,balance,n/a,n/a,n/a,n/a,0,436914,65%
last repair with the redirect inputs 0.1 ns late (sign-off's extraction -0.022),r65,final,0.021,0.000,0.081,18187,0,436914,65%
the same at 0.2 ns (a pass taken back to -0.154),r66,final,-0.186,-0.950,0.081,18187,0,436914,65%
the same at 0.3 ns (sign-off's extraction -0.023),r67,final,0.002,0.000,0.081,18187,0,436914,65%
a port register with a delay cell ahead of its clock pin (sign-off's extraction +0.009; spread 0.351),r68,final,0.021,0.000,0.081,18187,0,436914,65%
whole sign-off of r68 with --record (SIGNOFF PASS ifu),w16,signoff,0.009,n/a,0.076,n/a,0,n/a,65%
ECO revision on r68 with its whole sign-off and --record (SIGNOFF PASS ifu_eco),e20,signoff,0.009,n/a,0.076,n/a,0,n/a,65%
clean make signoff of the base of release 1.4 (SIGNOFF PASS; clock report fails at ss),w17,signoff,0.009,n/a,0.076,n/a,0,n/a,65%
clean make signoff of the ECO revision on r68 (SIGNOFF PASS; clock report fails at ss),e21,signoff,0.009,n/a,0.076,n/a,0,n/a,65%
first metal form on r68: three spares from the registers' D nets (slew 1.34 and 1.59 ns),m01,metal,-2.341,-2.341,0.082,n/a,0,436914,65%
metal form with one or2 from the strongest copies and three times the spacing (slew 1.30 ns),m02,metal,0.013,0.000,0.082,n/a,0,436914,65%
metal form with one or2 from the copies that best drive the branch (slew 1.26 ns),m03,metal,-0.425,-0.425,0.082,n/a,0,436914,65%
metal form with one or2 from the earliest copies that can drive the branch (slew 1.32 ns),m04,metal,0.020,0.000,0.082,n/a,0,436914,65%
whole sign-off of the base metal revision of m04 (SIGNOFF FAIL ifu_metal: electrical),w18,signoff,0.011,n/a,0.075,n/a,0,n/a,65%
whole sign-off of the ECO metal revision of m04 on e20 with --record (SIGNOFF FAIL ifu_eco_metal: electrical),w19,signoff,0.010,n/a,0.076,n/a,0,n/a,65%
whole sign-off of the base metal revision of m04 with --record (SIGNOFF OPEN ifu_metal: electrical in signoff/pending),w20,signoff,0.011,n/a,0.075,n/a,0,n/a,65%
bench rtl coverage gatesim and mutants of the base metal revision with the directed OKAY discard case (all pass),w21,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a
bench rtl coverage gatesim and mutants of the ECO metal revision with the directed OKAY discard case (all pass),w22,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a
