=======================================================================
Run 031: Layout of the RTL of 271a712, antennas and repair on the route
=======================================================================

1 What ran
==========

The RTL of 271a712 from an empty build folder on a new machine: synthesis
on five threads (37,822 cells, as in run 030), then the flow's stages on
fourteen threads. The global placement equals run 030's to the last byte
(sha256 c4ff56a5...). The stages up to the clock tree are those of run 030
with the density screen off; the routing stages changed during the run
(sections 3 to 6), and each change was committed before the stage that
it changed ran again. The final database of record is that of the flow
of 7561855; the ECO stage ran on it, and both revisions were signed
off (section 7).

2 Placement and clock tree
==========================

Detailed placement: WNS -0.528 ns, TNS -5.899 ns on placement parasitics.
The cells covered 70.6% of the spine patch below the B/C channel's mouth
(x 700 to 820 um, y 1,240 to 1,410 um) after the resize stage, 70.8%
after detailed placement and 74.1% after the clock tree. The clock-tree
stage found no register on a trunk net. Stage times: global placement
341 s, resize 182 s, clock tree 112 s.

3 Global route
==============

A first attempt held back part of met1 and met2 in the spine patch
(``set_global_routing_region_adjustment``, 55% of met1 and 40% of met2,
on top of the layer adjustments), so that nets passing through would go
round it. The first route then overflowed by 2,098 (784 on met1, 952 on
met2) where run 030's had 317: the patch's own nets did not fit. The
repair was skipped at that overflow, and the run was stopped in the
detailed route. The adjustment is not in the flow.

The flow of 0a980ff repairs antennas on the global route, after the
repair on global-route parasitics and before the clock nets are routed
alone. First route: overflow 325; 366 after repair_design; 456 after
setup and hold repair, with WNS -1.881 ns, TNS -261.9 ns and hold
-0.066 ns on global-route parasitics (run 030: -3.454 ns at 469). The
antenna repair found 290 violations, placed 97 jumpers on 87 nets and
706 diodes in 28 s; after legalization and reroute the overflow was 604
and the estimate WNS -1.972 ns, TNS -231.9 ns, hold -0.307 ns (the
interference canceller's tap registers from the register file's, at ff,
with the canceller's gated clock 0.8 ns later than the launch). The
stage took 1,090 s.

4 Detailed route
================

The detailed route of 0a980ff (19 iterations, fourteen threads, 3,133 s):
36,201, 23,517, 22,095, 7,316, 3,450, 2,326, 1,680, 1,497, 1,226, 750,
265, 131, 73, 71, 70, 70, 16, 16 and 12 violations after iterations 0 to
18 (run 030: 392 at the end, 375 in the spine patch; run 028: 79). 85
antenna nets were left. The antenna stage of 0d15e2f added 20 iterations
in a session of its own, from the database's wires: 12 to 9 violations
in 724 s.

Sign-off of that database (flow of 0d15e2f, ``signoff run``, eight jobs):
``SIGNOFF FAIL``, 22 passed. Routing 5 items (4 met1 spacing at the
notch's west edge, x 1,184 um, and 1 met1 short in the spine patch); LVS
1 short (the window gate's clock net with net13882 at (782.2, 1370.0)
um); DRC 0 markers; 85 antenna nets; setup -3.087 ns at ss on 327
endpoints (283 ns in all), the estimate write-back path from
``u_estimate_memory.bank_2[1]`` to ``write_part[5]`` through the read
chain, with bank 3's chain buffer driving 457 fF; hold -0.010 ns at
ff_n40C_1v95 on 3 scan inputs of the estimate slices
(``captured[8]`` to ``buffer[27]/SCD`` of bank 0); clock slew 264.84 ps
at tt on 25 pins; 3,509 slew and 13 capacitance misses at ss.

5 Probes
========

- Antenna repair on the detailed route in a session of its own, on a
  copy of that database (six threads): ``repair_antennas -ratio_margin
  10`` placed 418 diodes, and a detailed route of 20 iterations from the
  wires went 1,887, 345, 271, 70, 33, 33 and then 9 violations; 6
  antenna nets were left, in 1,771 s. The router did not stop with
  DRT-1231. The antenna stage now does this (2659274).
- The cells of the spine patch: 100 of the 157 ``a221oi_4`` of the
  design sit there, the window multiplexers, which the resize stage's
  repair_design sizes up from ``a221oi_1`` (17.5 um2 more each) to drive
  the long nets to repeaters near the multipliers. A scratch copy of
  0a980ff with ``a221oi_4`` on the dont-use list (six threads) took the
  patch to 66.3% after the resize stage (70.6%), with 3,200 buffers
  (2,774); its global route overflowed by 453 after repair and 465 after
  the antenna repair, with WNS -3.034 ns after repair (-1.881 ns in the
  flow). With the flow's detailed route already clean in the patch, it was
  not taken further, and the dont-use list is unchanged.

6 Repair on the detailed route
==============================

The routed repair stage (``flow/scripts/route_repair.tcl``), switched
off since run 022, was switched on with three forms of repair, each run
from the same detailed route (``5_2_route.odb``) and judged by a full
sign-off run:

============================== ============ ========= ============== ====== ======= ======== ==========
Repair on the route            Commit       Setup     Hold at ff     Nets   Routing LVS      Antenna
                                            (ns)      (ns)           routed items   shorts   nets
============================== ============ ========= ============== ====== ======= ======== ==========
None (antenna stage adds 20    0d15e2f      -3.087    -0.010         -      5       1        85
iterations)
Sizing for setup, hold         2659274      -8.231    +0.049         804    4       0        5
buffers, every changed net
routed globally
The same, sized nets kept in   da1982f      -9.208    passes         20     4       0        7
their guides
Hold buffers alone             7561855      -3.054    +0.021         20     5       1        7
============================== ============ ========= ============== ====== ======= ======== ==========

Sizing alone took the resizer's estimate from -3.087 ns to -2.022 ns
(371 gates sized up), with hold at +0.051 ns (25 buffers at the margin
of 0.05 ns) or +0.020 ns (10 buffers at 0.02 ns). The global route of
the changed nets on the routed database counts every other net's wires
as used tracks and sends the nets round: ``net12844``, 229 um of pins'
half perimeter, had 690 um of guide boxes after the first route, 10,175
um after the reroute of all 804 changed nets (993 fF on its buffer,
slew 3.70 ns) and 8,974 um when the sized nets were meant to keep their
guides. A resizer move marks its nets for the global router, and the
next global route, here the one of the hold buffers' nets, routes them
all again. A global route of one such net alone on the routed database
took it from 21 guide boxes to 80. The stage therefore places hold
buffers alone (7561855), at a margin of 0.02 ns: its own extraction gave
the route the hold slack that sign-off gave (-0.010 ns).

The antenna stage (2659274) repairs antennas on the route with every
wire kept and routes once from the wires, as the probe of section 5 did.

With hold buffers alone (7561855) the stage placed 10 buffers and routed
20 nets globally; its detailed route went 49, 34, 29, 11, 11 and then 9
violations (781 s for the stage). The antenna stage found 85 antenna
nets, placed 418 diodes, and its route of 20 iterations ended at 9
violations and 7 antenna nets (813 s).

7 Sign-off
==========

Base revision, ``signoff run signoff/boxelder.toml`` (eight jobs, 8
minutes) on the final database of 7561855: ``SIGNOFF FAIL``, 22 passed.
The one check that failed outright was the record: runs/signoff.csv
still held the setup figure of run 027 (-2.426 ns), and ``--only slack
--record`` renewed it, and a second full run (five jobs) gave
``SIGNOFF OPEN``, 23 passed. Every other miss is on the pending list:

- setup -3.054 ns at ss_100C_1v60, 321 of 9,469 endpoints, 280.3 ns in
  all, from ``u_estimate_memory.bank_2[1]`` to ``write_part[5]`` through
  the estimate read chain (run 028: -2.250 ns on 221); tt +2.614 ns and
  ff +2.861 ns;
- hold passes at every corner, +0.021 ns at ff_n40C_1v95;
- routing 5 items: 4 met1 spacing with the notch's obstructions at its
  west edge (x 1,184.0 um) and 1 met1 short of the window gate's clock
  net with ``net14662`` at (782.8, 1369.4) um; LVS 1 short and DRC 2
  m1.1 markers, both at that short;
- 7 antenna nets;
- clock slew 264.19 ps at tt on 24 pins, ``u_ring_node.ring_dout[6]``
  the worst: the ring clock's leaf net ``clknet_3_3_0_ring_clk`` runs
  from its buffer at (906, 982) um to pins that span 884 um in y, the
  ring_dout registers at the north edge among them (run 028: 229.63 ps on
  12 pins);
- 3,558 slew and 12 capacitance misses at ss.

Passed: lock, design, size (35,572 logic cells), structure, placement,
grid, crossings, macros, parasitics, corners, equivalence (4,557
registers, 70 outputs and 472 macro inputs), the bench (12 runs),
coverage (99.6% lines, 98.4% branches), mutants (30 of 30, 19 of 20
control), gate-level simulation of the synthesized and final netlists
(24 runs), power (128.8 mW), IR (0.25%), port skew (0.211 ns at ss),
constraints and goals.

``make own``: four-state, scan shift and slice netlist pass; clock skew
passes (largest deviation 0.207 ns from the clk port registers' mean of
4.935 ns at ss, ``u_stream_input.head_early`` at 5.142 ns; ring clock
0.062 ns); utilization fails at 41.05%.

ECO revision: ``make eco-layout`` (the ECO stage of 7561855, six
threads) on the final database of 7561855. The patch added 4 registers
and 74 gates and swept 28 base gates; the stage added 30 repair cells and
26 isolation buffers and gave 41 base cells their master back: 134 new
cells. Its first route of the changed nets ended iteration 9 at 39
violations. On that route, extracted at ss, the worst setup slack was
-3.084 ns; the repair on the route sized 12 ECO cells and routed 25 nets
again, and the route after it ended at 48 violations.

``signoff run signoff/boxelder_eco.toml`` (eight jobs): ``SIGNOFF
FAIL``, 23 passed. The record check failed on run 029's figures (setup
-5.013 ns, 116 cells changed); ``--only slack,goals --record`` and
``--only frozen,goals --record`` renewed them, and a second full run
(five jobs) gave ``SIGNOFF OPEN``, 24 passed. Every other miss is on
the pending list: setup -3.093 ns at ss on 342 endpoints, 304.7 ns in
all, on the base revision's read-chain path (run 029: -5.013 ns on 247,
through the ECO's new nets; run 026, before the mends: -4.624 ns on
310); 3,677 slew and 18 capacitance misses; 24 antenna nets; and the
base revision's routing items, DRC markers, LVS short and clock slew.
Passed: frozen (8 of 8), equivalence, the bench, coverage, mutants,
gate-level simulation (24 runs), crossings, placement, power (128.6
mW), IR (0.25%) and the goals (134 cells changed, at most 150).

``signoff run signoff/boxelder_eco.toml --only mutants`` (four jobs):
30 of 30, 19 of 20 control. ``make eco-own``: four-state and scan shift
pass; clock skew passes (largest deviation 0.195 ns from the clk port
registers' mean of 4.955 ns at ss; the four THRESHOLD flops found).

8 What the run decided
======================

- Antennas are repaired on the global route and again on the detailed
  route, each time with the wires kept; no stage routes every net anew
  after a repair.
- The routed repair places hold buffers alone. Sizing on the route is
  left out until the nets it touches can be routed again without the
  global router's detours.
- The six layout figures that had grown worse with the mends of b75f15c
  are back under their figures from before the mends: ECO setup -3.093
  ns (-4.624 ns), own clock skew 0.207 ns (0.264 ns), LVS 1 short (4),
  DRC 2 markers (25), routing 5 items and 1 short (60 and 5), antennas
  7 nets (19).
- Two figures of the base revision are worse than run 028's: setup
  -3.054 ns against -2.250 ns (run 025, before the mends: -2.748 ns), and
  clock slew 264.19 ps on 24 pins against 229.63 ps on 12 (run 025:
  281.05 ps on 11). The setup figure is also worse than its figure from
  before the mends. Both stay open in the pending list with their
  causes.
