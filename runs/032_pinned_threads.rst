====================================================================
Run 032: Layout of the RTL of 271a712 at a pinned twelve threads
====================================================================

1 What ran
==========

The RTL of 271a712 from an empty build folder on a new machine, with the
flow of 436a86a: synthesis on five threads (37,822 cells), then every
physical stage on twelve threads, the count that the flow Makefile now
pins whatever the environment sets. Run 031 had run the same files on
fourteen threads. A build of 8f82f10 from a clean checkout at the
Makefile's default of twelve threads did not give run 031's figures: its
sign-off gave setup -3.727 ns at ss (recorded -3.054 ns), 1,414 excepted
endpoints (recorded 1,412) and a hold miss of 0.0007 ns at ff on
``u_estimate_memory.write_part[13]/SCD`` from
``u_frequency_interpolator.middle_rows[26]``. Those figures are the ones
given with that build's sign-off output; this run did not repeat that
build to the end.

The global placement equals runs 030 and 031 to the last byte (sha256
c4ff56a5...). Stage times: global placement 374 s, resize 185 s, clock
tree 133 s, global route 1,390 s, detailed route 4,113 s, routed repair
1,178 s, antenna stage 1,452 s, final 15 s.

2 Global and detailed route
===========================

First global route: overflow 329 (run 031 on fourteen threads: 325).
After repair_design 335, after setup and hold repair 499, with WNS -3.570
ns, TNS -351.6 ns and hold -0.014 ns on global-route parasitics (run
031: 456 and -1.881 ns). The antenna repair on the guides found 290
violations and placed 566 diodes; overflow 489 after its reroute, WNS
-2.756 ns.

Detailed route (19 iterations): 34,831, 23,265, 21,681, 7,084, 2,768,
1,908, 1,187, 954, 750, 412, 256, 244, 175 violations after iterations
0 to 12, and 113 after iteration 18 (run 031: 12).

3 Routed repair
===============

Extracted at both corners, the route gave setup -3.877 ns and hold
-0.006 ns (23 endpoints under the margin of 0.05 ns, most of them scan
inputs of the estimate slices). The resizer placed 22 hold buffers and
stopped at -0.002 ns on ``write_part[13]/SCD``. Its debug trace shows a
buffer put between ``middle_rows[26]/Q`` and that scan input and taken
back; in a debug session the same cell inserted there by hand raised the
flop's output slew from 0.048 ns to 0.082 ns by the stage's estimate,
more than the fifth that the resizer allows. A run of the stage with
``-allow_setup_violations`` ended the same way, since that rule does not
depend on the option. The stage of 436a86a
then places a ``dlygate4sd3_1`` before each endpoint left under the
margin whose setup slack is at least 2 ns: one cell, before
``write_part[13]/SCD``, which took it to +0.384 ns and the design's worst
hold to +0.052 ns by the stage's estimate, with setup unchanged at
-3.877 ns. The 46 nets of the 23 cells were routed globally and the
detailed route from the wires ended at 9 violations.

The antenna stage found 73 antenna nets, placed 321 diodes and routed 20
iterations from the wires: 9 router violations before, 8 after, 10
antenna nets left.

4 Sign-off
==========

Base revision, ``signoff run signoff/boxelder.toml`` (eight jobs, 13
minutes): ``SIGNOFF FAIL``, 22 passed. DRC (0 markers) and LVS passed,
so their pending rows failed as rows with nothing under them and were
removed; the record check failed on run 031's figures (setup -3.054 ns,
1,412 excepted endpoints), and ``--only
slack,exceptions,constrained,size,placement,routing,power --record``
renewed them. A second full run (eight jobs) gave ``SIGNOFF OPEN``, 25
passed, with the same figures. Open, each on the pending list:

- setup -3.875 ns at ss_100C_1v60, 485 of 9,470 endpoints, 516 ns in
  all, from ``u_pilot_extractor.position_2`` to
  ``u_estimate_memory.wait_re[12]`` through the estimate read chain, with
  bank 3's chain buffer ``g_bit[9]`` driving 591 fF (run 031: -3.054 ns
  on 321 endpoints, with 457 fF on that buffer); tt +2.119 ns, ff +2.510
  ns;
- hold passes at every corner, +0.052 ns at ff_n40C_1v95;
- routing 4 items, all met1 spacing with the notch's obstructions at its
  west edge (x 1,184.0 um); no short;
- 10 antenna nets;
- clock slew 271.93 ps at tt on 24 pins, ``u_ring_node.ring_dout[6]``
  the worst, on the ring clock's leaf net ``clknet_3_3_0_ring_clk`` from
  its buffer at (906, 982) um to pins that span 884 um in y;
- 3,340 slew and 15 capacitance misses at ss, 83 and 4 at tt, 35 and 1
  at ff.

Passed: lock, design, size, structure, placement (41,844 cells, 432,570
um2), grid, crossings, macros, parasitics, corners, equivalence, the
bench, coverage (99.6% lines, 98.4% branches), mutants, gate-level
simulation (24 runs), power (128.9 mW), IR (0.25%), port skew (0.200 ns),
constraints, exceptions, DRC, LVS and goals.

``make own``: four-state, scan shift, slice netlist and clock skew pass
(largest deviation 0.197 ns from the clk port registers' mean of 4.948
ns at ss; ring clock 0.070 ns); utilization fails at 41.05%, as in run
031.

5 ECO revision
==============

``make eco-layout``: the ECO stage of 436a86a, on three threads (the
count that the flow Makefile now pins), on run 032's final database. The
patch added 4 registers and 74 gates and swept 28 base gates; the stage
added 30 repair cells and 26 isolation buffers and gave 37 base cells
their master back: 134 new cells. Its first route of the 234 changed
nets ended iteration 9 at 8 violations. On that route, extracted at ss,
the worst setup slack was -3.952 ns; the repair on the route sized 11 ECO
cells and routed 21 nets again, and the route after it ended at 16
violations.

``signoff run signoff/boxelder_eco.toml`` (twelve jobs): ``SIGNOFF
FAIL``, 23 passed. The record check failed on run 031's figures (setup
-3.093 ns, 1,428 excepted endpoints), and the DRC and LVS rows of the
pending list had nothing under them and were removed; ``--only
slack,exceptions,constrained,size,placement,routing,power,frozen,goals
--record`` renewed the figures, and a second full run gave ``SIGNOFF
OPEN``, 26 passed. Open, each on the pending list: setup -3.951 ns at
ss on 506 endpoints, 564.7 ns in all, on the base revision's read-chain
path; 3,548 slew and 22 capacitance misses at ss (worst at the ECO's
``_63231_/C``, 3.689 ns), 158 and 5 at tt, 57 and 2 at ff; 30 antenna
nets (the stage repairs none); the base revision's 4 routing items and
clock slew (271.88 ps). Passed: frozen, equivalence (4,561 registers),
the bench, coverage (99.5% lines, 98.2% branches), mutants (30 of 30, 19
of 20 control), gate-level simulation, crossings, placement (41,950
cells), power (128.7 mW), IR (0.25%), port skew (0.189 ns), DRC, LVS
and the goals (134 cells changed, at most 150); hold +0.056 ns at ff.

``make eco-own``: four-state, scan shift and clock skew pass (largest
deviation 0.187 ns from the clk port registers' mean of 4.973 ns at ss).

6 What the run decided
======================

- The physical stages run at a pinned thread count, part of each stage's
  stamp, so that a build from a clean checkout runs at the count of the
  recorded run whatever its environment sets. This run was not repeated
  on a second machine.
- The routed repair ends with delay cells where the resizer leaves hold
  under the margin.
- Setup is worse than run 031's by 0.82 ns, on the same read chain.
  Run 031's figures, made at fourteen threads, are no longer the record.
