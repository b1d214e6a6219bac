==================================================================
Run 025: Detailed route of the repaired global route
==================================================================

1 What ran
==========

The detailed route, antenna stage and final stage of 68bc5cd, from run
024's global-route database. The stages up to the global route were not
run again: their inputs' content is that of 68bc5cd (c3068cc changes only
the README), so the content stamps held. The detailed route and the
antenna stage ran on 14 threads.

Beside the antenna stage, a probe took the detailed route alone (without
the antenna stage's diodes) through the final stage in a scratch folder and
judged it with ``signoff run --only slack,clocks,electrical,parasitics,routing,antenna``
(``-D results=`` that folder, 3 jobs). Timing below is sign-off's, on
parasitics that it extracted from that database.

2 Detailed route
================

19 iterations (0 to 18) in 2 h 49 min on 14 threads (run 022: 116 minutes
on the machine of that run):

========= =========== ========= =========== ========= ===========
Iteration Violations  Iteration Violations  Iteration Violations
========= =========== ========= =========== ========= ===========
0         35,563      7         1,068       14        147
1         22,826      8         748         15        146
2         22,382      9         628         16        124
3         7,800       10        346         17        143
4         3,233       11        229         18        124
5         1,928       12        196
6         1,474       13        196
========= =========== ========= =========== ========= ===========

It started higher than run 022 (29,636) and ended at 124 violations
against 24: 81 metal spacing and 43 shorts, 96 on met1 and 28 on met2, in
two places: 94 at x 700 to 900 um, y 1,300 to 1,500 um (the spine below
the B/C channel's mouth) and 30 at x 1,100 to 1,200 um, y 600 to 900 um
(the notch's west edge). Wire 2,036.2 mm (met1 616 mm, met2 796 mm, met3
387 mm, met4 237 mm; run 022: 2,001.7 mm). 195 antenna nets (run 022: 218).

3 Timing on the detailed route (probe)
======================================

================================ ============================== ==============================
Check                            Run 022 (sign-off, GDS)        Run 025 probe (detailed route)
================================ ============================== ==============================
Setup, ss_100C_1v60              -3.880 ns, 257 endpoints,      -3.090 ns, 127 endpoints,
                                 TNS -229.4 ns                  TNS -133.3 ns
Hold                             -0.043 ns at ff (30)           -0.046 ns at ff (5), -0.042 ns
                                                                at tt (1); ss passes
Port skew, clk at ss             passes                         0.634 ns (limit 0.5), 1 of 244
Clock slew                       278.75 ps at tt, 11 pins       282.09 ps at tt, 11 pins
Slew / capacitance misses, ss    5,679 / 31                     3,198 / 13
Router violations (sign-off)     5                              51 short and spacing items
Antenna nets                     28 (after the antenna pass)    195 (before it)
================================ ============================== ==============================

The worst setup path is the estimate read chain, as in run 022: from
``u_pilot_extractor.position_2`` (clock arrival 5.02 ns) through the bank
select into column A's chain and on to ``u_frequency_interpolator.window[0][10]``
(clock arrival 4.50 ns). Two nets on it take 2.7 ns:

======================================================= ========== ========== ==========
Net (driver)                                            Pins' half Routed     Delay on
                                                        perimeter  length     the path
======================================================= ========== ========== ==========
``net14896`` (``wire14906``, a repair buffer)           274 um     2,055 um   1.28 ns
``g_bank[3].u_slice.chain_out[9]`` (E3's chain buffer)  604 um     2,313 um   1.47 ns
======================================================= ========== ========== ==========

Both follow their global-route guides: ``net14896``'s guide runs from
x 1,939 um east to the die's edge, up the edge to the top row, west along
the top to x 1,663 um and down again (about 2,256 um of guide);
E3's chain net has about 3,333 um of guide. ``wire14906`` was put in by
repair_design, so its net was routed by the stage's incremental reroute
with the rest of the route already in place; whether E3's chain net was
rerouted after repair was not checked.

4 The stage's last estimate was not a global-route estimate
===========================================================

Run 024 reported, after the clock nets were routed alone, WNS -0.778 ns,
TNS -4.115 ns and hold -0.733 ns, and read it as every clock net on its
lone route. The script and its log show more: that route is given the 833
clock nets alone, so the router's routes after it are theirs, and the
guides read back give no parasitics (GRT-0008); the signal nets were not
on global-route parasitics in that estimate (the resizer's fallback for a
net without a route was not looked up). The stage's estimate on the
route of all nets after repair, WNS -2.510 ns and TNS -51.8 ns, is the one
to compare, and it agrees with the extraction on the nets above:
``wire14906`` drives 0.356 pF there and 0.378 pF here. The detailed route
is 0.58 ns worse than that estimate.

The stage still prints the last estimate. It is left as it is until the
global-route stage runs again for another reason, since a change to its
script reruns the stage and every stage after it (about four hours on
this machine); the records and the README no longer quote it.

5 Probe: a global route of every net after repair
=================================================

The detours of section 3 come from routes made after repair, with the
rest of the route in place. A probe loaded the global-route stage's
database (the repaired netlist) in a scratch folder and routed every net
again from nothing, with the stage's first-route settings (100 congestion
passes, 2 threads): 9 min 40 s, overflow 384 (the stage's incremental
reroute: 423), and on global-route parasitics WNS -2.851 ns, TNS -85.6 ns,
hold -0.223 ns, against -2.510 ns, -51.8 ns and -0.035 ns after the
incremental reroute. The detours move rather than go: the worst path now
runs through E1's chain buffer ``g_bit[3]``, which drives 0.362 pF (1.56
ns slew), and the clock root branch ``clkbuf_1_1_0_clk`` drives 0.826 pF.
A full reroute after repair is no better than the incremental one, so the
stage keeps the incremental reroute.

6 Antenna stage, and the ECO stage on the detailed route
=========================================================

The antenna stage (one pass) ran on the detailed route: 195
antenna nets, 577 diodes, then its detailed route: 4,907, 1,191, 1,053,
453, 376, 319, 285, 267, 265, 264, 254, 232 and 229 violations after
iterations 0 to 12, the later ones 11 to 21 minutes each (run 022: 104
after iteration 11). After iteration 10, 152 of its 254 violations lay at
x 700 to 800 um, y 1,300 to 1,400 um, where the detailed route had left
its own. It was stopped there, with six iterations left, to free the
cores for the ECO test, so it wrote no database, and no GDS or full
sign-off run was made.

The ECO stage was then tested: the stage of 68bc5cd (``make -C flow``
with ``ECO_START`` on the probe's final database of section 1, 14 threads, ``ECO_ROUTE_ITER`` 5):
the patch added 4 registers and 91 gates and swept 29 (95 cells added, 0
moved; 5 of the new cells lie outside the ECO region), removed 293 fill
cells in the region, and gave 175 nets to route. Their global route
overflowed on 2 edges. The detailed route prepared the tracks of every
net (180,654 vertical wires in track assignment), ended iterations 0 to
3 at 2,350, 1,102, 1,010 and 894 violations and iteration 4 at 829, and
stopped in post-processing with::

   Error: _31119_ 5 pin not visited #guides = 74
   [ERROR DRT-0206] checkConnectivity error.

``_31119_`` is a net of the base netlist (the five pins not reached are
loads near x 922 to 934 um, y 903 um), away from the ECO region (x 700 to 750 um, y 500
to 550 um) and not among the changed nets; runs 021 and 022 stopped on the
same net. In the probe's database, the ECO stage's start, sign-off's
routing check found no open net, so the break comes from the ECO stage's
detailed route; its cause was not found. The stage wrote no database.

7 Antenna stage, final stage and full sign-off
==============================================

In the next session the build folder was intact, so ``make -C flow route``
(14 threads) ran only the pass-through repair stage and the antenna stage
from the detailed route of section 2, then ``make final``, ``make full``
(8 jobs) and ``make own``. The flow is that of 68bc5cd: the commits since
change only records and the ECO stage. Final database sha256 b8e305bf...

The antenna stage found 195 nets, inserted 577 diodes and ran its
detailed route in 2 h 51 min: 4,907, 1,191, 1,053, 453, 376, 319, 285,
267, 265, 264, 254, 232, 229, 229, 229, 173, 103, 113 and 76 violations
after iterations 0 to 18 (the stopped attempt of section 6 had the same
figures as far as it went). 19 antenna nets were left. Wire 2,007.8 mm.
Of the 76 violations, 40 lie at x 700 to 800 um, y 1,300 to 1,400 um and
30 at the notch's west edge. The stage's report ``antennas_before_repair.rpt``
was written over by the later checks (it equals ``antennas_routed.rpt``);
the count before repair is from the log.

``signoff run`` (full, with ``signoff/pending`` of run 022): ``SIGNOFF
FAIL``, 22 passed. The pending list was then renewed from this run and the
run made again with ``--record``: ``SIGNOFF OPEN``, 22 passed; open:
routing, antenna, drc, lvs, slack, clocks, electrical. Figures:

======================================== ============================ ============================
Check                                    Run 022                      Run 025
======================================== ============================ ============================
Setup, ss_100C_1v60                      -3.880 ns, 257 endpoints,    -2.748 ns, 122 endpoints,
                                         TNS -229.4 ns                TNS -105.5 ns
Hold, worst corner                       -0.043 ns at ff              +0.021 ns, every corner
                                                                      passes
Clock slew, tt                           278.75 ps, 11 pins           281.05 ps, 11 pins
Port skew                                passes                       passes
Slew / capacitance misses, ss            5,679 / 31                   3,147 / 8
Routing check                            5 items                      60 items, 5 shorts
DRC                                      0                            25 (21 m1.2, 3 m2.2, 1 ct.2)
LVS                                      1 short                      4 shorts
Antenna nets                             28                           19
Cell area                                415,820 um2                  426,464 um2
Power                                    127.1 mW                     127.9 mW
======================================== ============================ ============================

22 of the DRC markers and the 4 LVS shorts lie in the spine below the
B/C channel's mouth (x 750 to 835 um, y 1,277 to 1,434 um), by the clock
root of the window gate (``clknet_0_u_frequency_interpolator.u_window_gate.gated_clk``);
3 DRC markers lie at the notch's west edge. The worst setup path is the
estimate read chain, as in section 3. The routed picture is
``runs/images/routed_025.png``.

Own checks (``make own``): four-state, scan-shift, clock-skew and
slice-netlist pass; utilization fails (40.78%). Clock-skew: clk port
registers within 0.264 ns of their mean at ss (limit 0.300; run 022:
0.305), 0.115 ns at ff; ring clock 0.074 ns.

The last violations were not fixed by an ECO route on the routed database
in this run.

8 Probe: critical nets in the first global route
================================================

The first global route of the global-route stage was run again from the
clock-tree database (scratch folder, one thread) with
``-critical_nets_percentage 10``, which the router's documentation
describes as giving the nets of worst slack preference during the
congestion passes. It gave overflow 272 and, on global-route parasitics,
WNS -5.707 ns, TNS -334.052 ns and hold -0.310 ns: the figures of the
stage's first route without the option, to the last digit. The option
changed nothing here; why was not traced, and the stage is unchanged.

9 Not checked
=============

No gate-level run other than sign-off's was made. The probes of sections
1 to 5 are of the detailed route before the antenna stage.
