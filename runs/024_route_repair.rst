==================================================================
Run 024: Repair on global-route parasitics
==================================================================

1 What ran
==========

A clean rebuild from synthesis to the clock tree with the flow of ceceb4f
on a new machine, floorplan to clock tree on 12 threads (global placement
994 s, resize 388 s, clock tree 263 s; the same steps took 372, 167 and
121 s in run 023, so this machine runs the flow about 2.2 times slower).
Then three runs of the global-route stage on that clock-tree database,
each a different order of repair, and the stage of 68bc5cd, which takes
the best of them. The global route of all nets is the same in every one:
overflow 272, WNS -5.707 ns, TNS -334.1 ns, hold -0.310 ns on global-route
parasitics, as in run 023; it did not change between 7 and 12 threads.

Timing is at ss_100C_1v60 with the func constraints and hold at
ff_n40C_1v95, on global-route parasitics, before the clock nets are routed
alone. Nothing was detailed-routed, and no sign-off run was made.

2 Repair inside the incremental mode (ceceb4f with -allow_congestion)
=====================================================================

Every ``global_route`` call sets the router's congestion switch anew
(``grt::set_allow_congestion`` in the command's body), so run 023's
``global_route -start_incremental`` without ``-allow_congestion`` had
switched the allowance off for the whole repair. With the flag on both
calls, repair_design found 392 slew and 25 capacitance violations, resized
357 cells and inserted 235 buffers in 401 nets (WNS -3.608 ns, TNS -135.1
ns in the resizer's view). Setup repair then ran for 39 minutes without
printing a second progress line and stopped with::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (280, 195) usage=65535 limit=2200

A usage of 65535 is a 16-bit count gone below zero in the router's
incremental rip-up, not congestion. Run 003 stopped with the same message.

3 Probes of the repair order
============================

Two copies of the stage ran side by side on 7 threads each.

===================================== ===================== =====================
Figure                                C: incremental mode,  A: repair outside the
                                      setup repair by       incremental mode,
                                      sizing alone          full setup repair
===================================== ===================== =====================
After repair_design                   -3.608 / -135.1 (1)   -4.544 / -182.0 (2)
Setup repair, resizer's own view      -1.110 / -15.0        -1.490 / -25.0
Setup repair moves                    624 resized           649 resized, 130
                                                            buffers, 7 removed,
                                                            7 cloned
Hold repair                           15 buffers, 8 resized 4 buffers, 6 resized
After legalizing and rerouting        -3.389 / -103.2       -2.510 / -51.8
Hold after rerouting                  -0.054                -0.035
Overflow after rerouting              480                   423
===================================== ===================== =====================

WNS / TNS in ns. (1) Before legalizing and rerouting. (2) After legalizing
and rerouting the repair_design moves.

Order A is the order of the flow scripts of OpenROAD-flow-scripts: the
resizer works on the global route with the router outside its incremental
mode, and only the legalizer's moves are rerouted incrementally after each
repair. It ended without a router error and is better on every figure, so
the stage of 554825f takes it. In both probes the route after legalizing
is 1.0 to 2.3 ns worse than the resizer's own view: the legalizer moved a
cell by up to 276 um in probe C, and the rerouted nets detour round the
macros as before.

The worst path after repair A is still the estimate read chain: from
``u_pilot_extractor.position_2`` through the bank select into the chain
of column A's banks, where buffers that repair placed (``wire14906``,
buf_16) drive 356 fF of chain wire.

In the incremental mode the router wrote its congestion report under the
name given to the first route (``congestion.rpt``), not under the name
that ``-end_incremental`` was given, so the probes' line "overflow after
repair: 0" read an empty file that the script had made; the overflow in
the table is read from the report that the router wrote. The stage of
554825f names the first route's report for every call and keeps the first
one aside as ``congestion_before_repair.rpt``.

The antenna repair after repair (``repair_antennas -iterations 5
-ratio_margin 30``) inserted 925 diodes in probe C and 905 in probe A, and
then stayed in the router's maze route of those nets (``updateDirtyRoutes``
under ``repairAntennas``, read from a stack trace): probe C was stopped
after 45 minutes there and probe A after 41. The stage of 68bc5cd leaves
the diodes to the antenna stage after the detailed route, as in runs 019
to 022.

4 The stage of 68bc5cd
======================

The global-route stage of 68bc5cd, run by the Makefile on 7 threads on
the same clock-tree database, took 3,416 s and repeated probe A's figures:
overflow 272 before repair, 384 after repair_design and 423 after setup
and hold repair; WNS -4.544 ns after repair_design and -2.510 ns, TNS
-51.8 ns, hold -0.035 ns after setup and hold repair.

The clock nets were then routed alone (833 nets) and 20 took their lone
guides. On the merged route the stage reports WNS -0.778 ns, TNS -4.115 ns
and hold -0.733 ns; 10 setup endpoints fail, the worst
``u_estimate_memory.bank_2[0]`` to ``u_frequency_interpolator.window[0][13]``.
As run 023 found (GRT-0008), the router does not estimate parasitics from
guides read back, so these figures are those of every clock net on its
lone route, not of the merged guides; in run 022 the same estimate gave
hold -0.754 ns and sign-off on extracted parasitics -0.043 ns. The worst
hold paths are at ss from the slicer into the decision memory's queue
(``u_slicer.write_address[3]`` to ``u_decision_memory.queue_data[0][13]``).
The estimate leaves 88 slew misses against the func constraints' 0.75 ns limit
(worst 1.73 ns on E4's chain buffer ``g_bit[16]`` input) and 7 capacitance
misses, five of them on decision SRAM outputs.

Correction from run 025 (``runs/025_detailed_route.rst``, section 4):
after the route of the clock nets alone the router's routes are those of
the clock nets, and guides read back give no parasitics, so in the
estimate above the signal nets were not on global-route parasitics
either. The estimate to compare with a routed
figure is the one before the clock nets are routed alone, -2.510 ns.

The detailed route of this database was started after the record; its
figures are in run 025's record.

5 Not checked
=============

No detailed route, antenna stage, GDS or sign-off run; the figures of run
022 stand for those.
