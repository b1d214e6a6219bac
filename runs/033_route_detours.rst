====================================================================
Run 033: Detours of the routed repair's nets, and a clean layout
====================================================================

1 What the setup miss of run 032 came from
==========================================

Run 032's worst setup path at ss (-3.875 ns, from
``u_pilot_extractor.position_2`` to ``u_estimate_memory.wait_re[12]``)
spent 1.54 ns and 2.18 ns in the wires of two nets. Both were far longer
than their pins' half perimeter in the final database, and both had been
short in the first global route of the global-route stage:

======================================= =========== ============ ============= ==========
Net (driver)                            Pins' half  First route  After the     Detailed
                                        perimeter   (guides)     repairs       route
======================================= =========== ============ ============= ==========
``net13111`` (``wire13121``)            469 um      621 um       2,192 um      2,172 um
E3's ``chain_out[9]``                   551 um      552 um       3,257 um      3,036 um
======================================= =========== ============ ============= ==========

E3's chain net left the B/C channel eastward, went down the gap between
columns B and C, west along the strip under E3 and up the spine; E1's
``chain_out[7]`` (147 um of pins) went round E1 by the die's east edge.
In the final database 34 nets were routed more than 1 mm longer than
their pins' half perimeter, 13 of them estimate-memory nets by name and
11 the nets of repair buffers. The first route's overflow lay mostly in
vertical edges of the B/C channel (x 1,000 to 2,100 um, y 1,300 to 1,400
um) and of gap g2. The stage repairs on global-route parasitics, and
after each repair the legalizer moves cells and the router reroutes
their nets incrementally, with every other net in place: those nets go
round the channels that the first route had filled. The stage's estimate
went from -2.774 ns after the first route to -3.666 ns after
repair_design's reroute (a ``nor2_1`` of E4's chain then drove 166 fF).

Measured with ``flow/scripts`` probes in a scratch folder (not kept): net
lengths from the database's wires and the guide files the stage writes.

2 Probes of the global-route stage
==================================

Each probe ran the stage's script, changed as the table gives, in a
scratch session on run 032's clock-tree database (four threads, two for
the first-route probes); figures are the stage's estimate on global-route
parasitics, not sign-off's.

========================================================= ========== ===========
Probe                                                     Overflow   WNS (ns)
========================================================= ========== ===========
The stage as it is, first route                           329        -2.774
Same, after repair_design and its incremental reroute     335        -3.666
Full reroute of every net after repair_design             332        -5.749
``-critical_nets_percentage 30``, first route             334        -3.242
Same, full reroute after repair_design                    341        -4.481
Same with ``-resistance_aware``, first route              334        -3.146
Same, full reroute after repair_design                    333        -5.085
No met2 and met4 reserve, first route                     264        -3.978
met1 reserve 0.20, none on met2 to met4, first route      141        -3.114
Four more rounds of repair_design and setup repair, each  519 to 549 -2.357,
with its incremental reroute                                         -3.710,
                                                                     -4.007
========================================================= ========== ===========

The router's default already gives the worst 10% of nets preference;
none of these changes kept the read chain out of the detours, since any
route of a full channel sends some critical net round it. The
global-route stage is unchanged.

3 Probes of the routed repair
=============================

On run 032's detailed route (``5_2_route.odb``), the routed repair stage
with setup sizing added (``-sequence sizeup``, no buffering, pin swap,
clone or removal), then its detailed route, then both corners extracted:

- W1, the kept nets' guides put back after the global route of the hold
  buffers' nets: the resizer sized 101 gates (150 moves) and reached
  -2.551 ns by its own estimate, but the extracted route gave -6.102 ns.
  E2's ``chain_out[15]``, whose cells were unchanged, went from 48 um of
  pins to 2,400 um of detailed route: the global router had routed again
  every net that a resizer move marked, moves tried and taken back among
  them, and the detailed route followed its new guides.
- W2, every net's guides saved before that global route and put back
  after it on every net but the hold buffers' (549 nets put back): the
  detailed route ended at 8 violations and the extraction gave -2.700 ns
  and hold +0.052 ns.
- D1, on W2's result: the nets on the worst path of each failing
  endpoint whose guides were at least 200 um longer than in the first
  route, and whose pins lay within one tile of those guides, took their
  first-route guides back and lost their wires (net13111, 1,571 um
  shorter, and E1's ``chain_out[24]``, 2,082 um); eight iterations of
  detailed route stayed at 8 violations and the extraction gave -2.085
  ns.
- W4, the stage of 57de2da (both steps, with pins that the repair had
  moved out of the first-route guides joined to them by a patch of
  guides): five nets took their first-route guides back (``_17456_``,
  net13111, E1's ``chain_out[7]``, E3's ``chain_out[25]`` and
  ``chain_out[9]``). The detailed route accepted the guides and ended at
  14 violations (four threads), and the extraction gave -2.077 ns (worst
  path from E0's ``captured[2]`` to ``wait_re[13]``) and hold +0.052 ns.
  The resizer's own estimate, -2.551 ns, had not counted the detours
  given back.

4 The clock-tree stage and the build folder
===========================================

A first build from a clean checkout of f7ca423 in another folder, at the
pinned twelve threads, gave a first global route of overflow 325 and WNS
-3.862 ns, and then 456, -1.881 ns and 706 diodes: run 031's figures (at
fourteen threads), not run 032's (329, -2.774 ns), although the logs of
every stage up to the clock tree were the same line for line and the
global placement was the same to the byte. The clock-tree databases'
DEF differed only in the names of the ten ``clock_sram`` buffers, which
went to other nets: the stage took the SRAM clock nets in the order of
their object handles, which follows the session's memory layout. From
8d1e2f0 the stage takes them in order of name. That build was stopped in
its detailed route.

5 The layout from a clean checkout
==================================

A clean clone of 8d1e2f0 in a new folder, with an empty build folder,
``make final`` at the pinned thread counts. Before the routed repair
stage began, the clone was moved on to 57de2da; the commits between
change only the routed repair's and the reroute's scripts and documents,
which no earlier stage reads, so a clone of 57de2da runs the same stages
from the same inputs. The ECO revision's bench and mutants ran beside the
flow's first stages (both pass).

The global placement equals runs 030 to 032 to the byte (sha256
c4ff56a5...). Stage times: global placement 539 s, resize 232 s, clock
tree 150 s, global route 2,138 s (the probes of sections 2 and 3 ran
beside these stages).

First global route: overflow 309, WNS -2.181 ns. After repair_design
407 and -3.525 ns; after setup and hold repair 508 and -3.205 ns (757
gates resized, 100 buffers); the antenna repair on the guides placed 690
diodes and 102 jumpers, overflow 557, WNS -2.416 ns. The detailed route
ended its 19 iterations at 55 violations (run 032: 113).

Routed repair: extracted at both corners, the route gave setup -2.854 ns
and hold -0.011 ns. The sizing resized 304 gates and reached -0.700 ns by
the resizer's own estimate; the hold repair placed 13 buffers and no
delay cell was needed. The legalizer moved 231 cells, one of them 165.74
um. Of the 701 nets to route again, 675 kept their guides and 26 were
routed globally. 268 nets lay on failing paths; four took their
first-route guides back (``_18576_``, 421 um, and E1's
``chain_out[18]`` and ``chain_out[22]`` and E3's ``chain_out[1]``, about
2 mm each), with four pins joined to them.
The routed repair's detailed route ended at 48 violations (19
iterations; its start database held 675 nets without wires). The antenna
stage found 95 antenna nets, placed 400 diodes and ended its route at 10
violations with 12 antenna nets left. Stage times: detailed route 3,692
s, routed repair 4,812 s, antenna stage 1,689 s, final 19 s; 3 h 43 min
for the stages in all, with the probes of section 3 beside them. Final
database sha256 631726cc....

6 Sign-off of the base revision
===============================

``signoff run signoff/boxelder.toml`` (eight jobs, 14 minutes) in the
clean checkout: ``SIGNOFF FAIL``, 23 passed, on the record check alone
(setup -0.808 ns and 1,412 excepted endpoints, recorded -3.875 ns and
1,414). The lock check had nothing to compare there, since the checkout
lies outside the project's workspace. The pending list was renewed with
this run's figures, ``--only
slack,exceptions,constrained,size,placement,routing,power --record``
wrote them to ``runs/signoff.csv``, and a second full run gave
``SIGNOFF OPEN``, 24 passed. Open, each on the pending list:

- setup -0.808 ns at ss_100C_1v60, 46 of 9,469 endpoints, 20.0 ns in
  all, from ``u_estimate_memory.bank_2[0]`` to
  ``u_estimate_memory.wait_re[10]`` through the bank select and the read
  chain of E0 to E3, with no net on it over 200 fF (run 032: -3.875 ns
  on 485 endpoints; run 025: -2.748 ns on 122); tt +2.590 ns, ff +2.833
  ns;
- hold passes at every corner: +0.302 ns at ss, +0.134 ns at tt, +0.050
  ns at ff;
- routing 5 items, all met1 spacing with the notch's obstructions at its
  west edge (x 1,184.0 um, y 580 to 881 um); no short;
- 12 antenna nets;
- clock slew 265.63 ps at tt on 24 pins, on the ring clock's leaf net
  ``clknet_3_3_0_ring_clk``;
- 3,310 slew and 2 capacitance misses at ss, 94 and 1 at tt, 21 and 1
  at ff.

Passed: design, size, structure, placement (41,987 cells, 433,522 um2),
grid, crossings, macros, parasitics, corners, equivalence, the bench,
coverage (99.6% lines, 98.4% branches), mutants (30 of 30, 19 of 20
control), gate-level simulation (24 runs), power (128.7 mW), IR (0.25%),
port skew (0.188 ns), constraints, exceptions, DRC (0 markers), LVS and
goals.

``make own``: four-state, scan shift, slice netlist and clock skew pass
(largest deviation 0.208 ns from the clk port registers' mean of 4.917
ns at ss; ring clock 0.061 ns); utilization fails at 41.05%, as in runs
031 and 032.

Against the figures before the first round of repairs (run 025): setup
-0.808 ns (-2.748), own clock skew 0.208 ns (0.264), DRC 0 (25), LVS
clean (4 shorts), routing 5 items with no short (60 items, 5 shorts),
antenna 12 nets (19), clock slew 265.63 ps (281.05), utilization 41.05%
(40.78%).

7 ECO revision
==============

``make eco-layout``: the ECO stage of 57de2da, on three threads, on run
033's final database. The patch added 4 registers and 74 gates and swept
28 base gates; the stage added 28 repair cells and 26 isolation buffers
and gave 26 base cells their master back: 132 new cells. Its first route
of the 232 changed nets ended iteration 9 at 10 violations (no other
net's guides changed in that global route). On that route, extracted at
ss, the worst setup slack was -0.835 ns; the repair on the route sized 1
ECO cell and routed 5 nets again (the guides of 7 other nets that the
resizer had marked were put back), and the route after it ended at 20
violations. The stage ran beside the base revision's sign-off and ended
in 44 minutes.

``signoff run signoff/boxelder_eco.toml --only
slack,exceptions,constrained,size,placement,routing,power,frozen,goals
--record`` (twelve jobs) renewed the record from run 032's figures, and
the full run (twelve jobs) gave ``SIGNOFF OPEN``, 25 passed. Open, each
on the pending list: setup -0.836 ns at ss on 52 endpoints, 21.7 ns in
all, on the base revision's read-chain path (run 032: -3.951 ns; run
026: -4.624 ns); 3,488 slew and 7 capacitance misses at ss, the worst on
the ECO's own net (``eco_38548_/Y`` drives 301 fF, 5.25 ns slew at its
loads), 139 and 2 at tt, 41 and 2 at ff; 28 antenna nets (run 026: 68);
the base revision's 5 routing items and clock slew (265.88 ps). Passed:
frozen, equivalence (4,561 registers), the bench, coverage (99.5% lines,
98.2% branches), mutants (30 of 30, 19 of 20 control), gate-level
simulation, crossings, placement (42,091 cells), power (128.5 mW), IR
(0.25%), port skew (0.185 ns), DRC, LVS and the goals (132 cells
changed, at most 150); hold +0.052 ns at ff.

``make eco-own``: four-state, scan shift and clock skew pass (largest
deviation 0.203 ns from the clk port registers' mean of 4.939 ns at ss).

``.ci/run`` on a clean clone of 8191dd6 with an empty HOME, mostly beside the
ECO stage: 10 passed, 0 failed, 1,064 s.

8 What the run decided
======================

- The routed repair sizes gates for setup on the extracted route, every
  net outside the global route of the changed nets keeps its guides, and
  nets on failing paths take their first-route guides back. Setup at ss
  went from -3.875 ns (run 032) to -0.808 ns, on 46 endpoints.
- The clock-tree stage no longer depends on the build folder. The same
  files gave run 031's global route from one folder and run 032's from
  another; pinning the thread count had not been the cause of that
  difference. Whether a clean checkout of 57de2da in a third folder gives
  this run's figures was not tried.
- The global-route stage still makes the detours; the routed repair
  gives back those on failing paths with a pin within reach, and the
  others stay (section 5: 268 nets on failing paths, four of them
  detoured).
