==================================================================
Run 022: Clock nets on guides of their own, and repair on the route
==================================================================

1 Purpose
=========

Run 021 traced its hold, removal, clock-slew and port-skew misses to clock
nets that the global router sent far round the macros, and its setup and
slew misses to signal nets that it sent the same way, with no repair on
routed parasitics (the global-route stage's repair waits for an overflow
of at most 300). Run 022 is the first run from the floorplan with:

- the pins clear of the met4 straps, the fill of every blockage of one row
  or less, and the antenna stage (84433ac, not run from the floorplan
  before);
- the clock nets routed alone after the route of all nets, each clock net
  whose guide is more than 100 um shorter that way taking that guide
  (``flow/scripts/merge_guides.py``, b314080);
- a routed repair stage, ``5_3_repair`` (``flow/scripts/route_repair.tcl``,
  b314080 and 3a950f6): extracted parasitics per corner, repair_design,
  setup and hold repair, legalization of the new and resized cells only,
  then a global route of the changed nets on the routed database and a
  detailed route;
- one antenna pass, stage ``5_4_antenna``.

Floorplan to the global route ran with the flow of b314080 (10 threads up
to the clock tree, 11 for the detailed route), the later stages with
3a950f6 (14 threads). The scratch tests of section 4 shared the machine.

2 Global route and detailed route
=================================

Global placement ended by reverting to its snapshot at 20.1% overflow (run
021: 17.6%). Placed WNS -0.314 ns (run 021: -0.033); after the clock tree
WNS +0.071 ns and hold +0.050 ns.

The global route of all nets overflowed by 371 (run 021: 346), so its
repair was skipped again. Routed alone, the clock nets needed 14 of the
router's congestion passes and ended without overflow. 21 clock nets took
their own guide:

==================================================== ============ ==========
Net                                                  All nets     Alone
==================================================== ============ ==========
net14737 (ring clock port buffer to its root)        4,085 um     731 um
clknet_0_u_frequency_interpolator.advance_clk        3,898 um     876 um
clknet_1_1_0_clk                                     4,669 um     2,174 um
clock_sram_net_614732                                2,583 um     373 um
clknet_3_2_0_ring_clk                                2,638 um     1,028 um
clknet_2_3_0_clk_regs                                3,602 um     2,111 um
15 more, from 2,539 um down to 504 um of guide       -            -
==================================================== ============ ==========

On global-route parasitics this took setup from -6.081 ns to -3.470 ns
(TNS -349.2 to -87.6 ns) and hold from -0.926 ns to -0.754 ns.
``guide_detours.py`` on the merged guides: 2,006.4 mm of guide before the
swap and 1,986.3 mm after, for 1,640.9 mm of pins' half perimeter; nets
more than 500 um over their half perimeter 96 before and 84 after, and
no clock net among the twelve worst. The worst twelve are now signal
nets, eight of them chain nets of the estimate read chain (bank 3 and bank
1) and of the decision read chain (bank 2), with 2.2 to 3.1 mm of guide
for 0.1 to 0.8 mm of pins.

The detailed route ran its 19 iterations in 116 minutes (run 021: 90):

========= =========== ========= =========== ========= ===========
Iteration Violations  Iteration Violations  Iteration Violations
========= =========== ========= =========== ========= ===========
0         29,636      7         1,024       14        80
1         22,345      8         839         15        69
2         21,281      9         715         16        68
3         7,023       10        367         17        69
4         2,806       11        203         18        24
5         1,572       12        132
6         1,130       13        87
========= =========== ========= =========== ========= ===========

It started lower than run 021 (32,946) but converged more slowly from
iteration 5 on (run 021: 987, 671, 495, 377, 334, 153 after iterations 5
to 10) and ended at 24 violations (14 spacing, 10 shorts) against 11. The
21 clock nets now cross the congested tiles that the router had sent
them round; that the slower convergence comes from them was not shown.
Wire 2,001.7 mm (met1 613 mm, met2 792 mm, met3 369 mm, met4 227 mm);
218 antenna nets after the detailed route.

3 Routed repair
===============

The routed repair stage ran on the detailed route of section 2 (3a950f6,
65 minutes on 14 threads):

========================================= ================= ===============
Step                                      Setup WNS, TNS    Hold WNS
========================================= ================= ===============
Extracted parasitics, before the repair   -4.662, -316.6 ns -0.041 ns
After the repair, its own estimate        -2.257, -95.9 ns  +0.051 ns
========================================= ================= ===============

On the extracted parasitics the hold miss is -0.041 ns against run 021's
-1.444 ns (sign-off's figure for run 021, which the same extraction
matched to the picosecond on run 021's routed database). repair_design
found 580 slew and 15 capacitance misses, resized 503 cells and put 104
buffers in 582 nets; setup repair resized 320 cells and cloned 2 and did
not reach zero (RSZ-0062); hold repair put in 78 buffers for 79 endpoints.
The worst setup path left is the estimate read chain from a bank select
register through wires that the global router sent round the macros
(``_40110_`` drives 0.47 pF).

In all 184 cells were added and 746 resized, and 2,203 nets lost their
wires. The global route of those nets, with every other net's wires counted
as used tracks, overflowed by 1,636 edges (met2 992). It put 322 guide
boxes of 38 nets over the macros' interiors (48 boxes of 8 nets in the
detailed route's own guides) and 38 boxes of 6 nets into the notch (3 of 1
net). The detailed route then ran 19 iterations: 13,865, 4,919, 4,410,
1,689, 1,135, 1,008, 923, 901, 856, 834, 691, 651, 622, 601, 586, 507, 379,
738, 414. Of the 414 violations left, 205 are shorts with a macro and 130
with an obstruction, 13 of them in the notch.

So the stage's reroute cannot serve: in the channels every track is taken
by the nets that the repair left alone, and the changed nets are pushed
over the macros. The stage is switched off (760e7dd) and passes the
detailed route on; the rest of run 022 goes from the detailed route of
section 2. A repair whose changed nets have room needs the neighbours'
wires freed as well, or a new global and detailed route of every net after
the repair.

4 Tests on run 021's routed database
====================================

Each on a scratch copy, four threads unless given:

- Extraction in the repair session itself, then the detailed route: it
  stopped at once with DRT-1010 (non-orthogonal wires on 20 or more nets):
  the extraction re-encodes the routed wires. The flow extracts in sessions
  of their own.
- Incremental global route on the routed database (``global_route
  -start_incremental``, one test edit: a buffer on a three-pin net): the
  router took up no existing net (minimum degree 2147483647) and routed
  only the new net; the changed net kept its seven old guide boxes. A
  plain ``global_route`` on the same edit routed both nets and left the
  rest alone. ``flow/scripts/reroute.tcl`` does that; the ECO stage uses it
  as well.
- Repair outside the incremental mode on guides read back from a file
  (``read_guides``, then repair_design): RSZ-0074 on the first net.
- Repair inside the incremental mode with three congestion passes for each
  reroute: repair_design was still in its first pass after 18 minutes.
- The repair stage of 3a950f6: extraction matched sign-off (WNS -4.336 ns,
  hold -1.444 ns); repair to WNS -1.712 ns and hold +0.050 ns on its own
  estimate; 481 cells added, 831 resized, 2,995 nets rerouted; the detailed
  route started at 16,453 and stopped in iteration 1 with DRT-1231 (pin
  ``_66603_/B`` without an access point, a cell that the repair had not
  touched). With the retry of 3a950f6 the stage routed that pin's net again
  and went on; the test was stopped there, since run 022 had reached the
  same stage.
- ``repair_antennas`` on a routed database in which some nets have only a
  global route: 796 diodes, then GRT-0232 (congestion too high) in its
  own reroute. Antenna repair therefore stays in a stage of its own after
  the detailed route.
- The ECO stage with ``reroute.tcl`` (ECO_ROUTE_ITER of 5): its detailed
  route started at 1,970 violations (6,036 with the incremental mode) and
  ran 1,205, 1,239 and 1,135, then stopped in post-processing with
  DRT-0206 (checkConnectivity, 12 pins of net ``_31119_`` not reached), as
  in run 021's ECO with the incremental mode.

5 Antenna pass and GDS
======================

With the repair switched off, the antenna stage (one pass, 760e7dd) ran
on section 2's detailed route: 218 antenna nets, 627 diodes, then a
detailed route of 19 iterations in 69 minutes on 14 threads: 4,523,
1,164, 973, 382, 327, 272, 269, 264, 248, 248, 184, 104, 32, 20, 20, 20,
9, 9, 9. It left 28 antenna nets and 9 router violations (8 spacing, 1
short). The final stage and the GDS followed (22 s and the stream).

The pictures ``images/placed_022.png``, ``images/congestion_022.png`` and
``images/routed_022.png`` come from run 022's placed DEF, the congestion
report of its route of all nets and its GDS. The overflow sits in gap g3
next to D2's port-0 edge and along the B/C channel, as in run 021.

The channel table on run 022's placed database with its merged guides
(``make -C flow channels``' script, run by hand): g1 65 nets on 81 usable
tracks (80%), g3 83 on 99 (84%), the B/C channel's mouth 94 on 154 (61%);
the same two cuts as run 021 are over 70%.

6 Sign-off
==========

One full sign-off run (``make full``, 14 jobs, 760e7dd): ``SIGNOFF FAIL``,
22 checks passed; failed drc, slack, clocks and record, open routing,
antenna, LVS and electrical. DRC failed only on its pending row, which no
longer had a marker to cover (the row is removed), and slack and clocks
on the removal and port-skew rows in the same way, besides the misses
below; record on the new figures (re-recorded afterwards with
``--only slack,routing --record``).

============================ ============================== ==============================
Check                        Run 021                        Run 022
============================ ============================== ==============================
Router violations (sign-off) 7                              5 (4 met1 spacing at the notch, 1 short)
DRC markers                  1 (m4.2)                       0
LVS                          1 short, VDD in 12 pieces      1 short (_21471_ with VDD), VDD one piece
Antenna nets                 245                            28
Setup, ss_100C_1v60          -4.336 ns, 199 endpoints       -3.880 ns, 257 endpoints
Hold                         -1.444 ns at ss, -0.598 at ff  -0.043 ns at ff (30), ss and tt pass
Removal, ss                  -1.211 ns                      passes
Clock slew                   1,515 ps at tt, 24 pins        278.75 ps at tt, 11 pins
Port skew                    2.283 ns at ss                 passes
Slew / capacitance, ss       5,725 / 39                     5,679 / 31
Power                        127.7 mW                       127.1 mW
IR drop                      0.27%                          0.25% (4.50 mV)
Wire                         2,022.6 mm                     1,967.6 mm
============================ ============================== ==============================

The pins clear of the straps removed run 021's short of ``scan_in[1]``,
and the fill of the single-row blockages joined VDD into one piece. The
new short is a met1 wire of ``_21471_`` on a VDD rail at (891.31,
1438.88); it was not traced further.

Own checks: four-state, scan-shift and slice-netlist pass; utilization
fails at 40.78%; clock-skew fails by 5 ps (a clk port register,
``u_interference_canceller.minus_re_carry[7]`` for ``scan_out[4]``, 0.305
ns from the mean of 5.038 ns at ss; 0.128 ns at ff; ring clock 0.079 ns).

7 Not checked
=============

The ECO stage and the hand-off views were not run on run 022's database.
That the detailed route's slower convergence (24 violations against 11)
comes from the 21 clock nets on their own guides was not shown. The
worst setup paths still run through chain nets that the global router
sends round the macros; routing those nets alone too, as the clock nets
are, was not tried (a probe that would have chosen them stopped on a
script error).
