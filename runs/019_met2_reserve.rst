==================================================================
Run 019: A tenth of met2 held back, clock nets on met1 to met4
==================================================================

1 Purpose
=========

Run 018's probes showed that the spine's junction lacked one or two
vertical tracks per tile with a fifth of met2 held back, and that clock
nets kept to met3 and met4 shared the gaps' few met3 tracks with the bank
buses. The global router now holds back a tenth of met2, and clock nets
take met1 to met4 (``flow/settings.tcl``). The detailed route runs all its
iterations at up to 500 overflow, and routed repair still waits for 300
(``flow/route_limits.tcl``). Flow of 02c85ed from the floorplan, eight
threads to the clock tree and fourteen from global route.

The first start of this run had a repair limit of 500. At 398 overflow
repair_design was still in its first pass after 30 minutes, all of it in
the global router's maze route of each changed net, on one thread, so the
run was stopped and the limits were split.

2 Results
=========

Placement and clock tree are those of run 018, since the layer settings
act only from global route.

=================== ============ ============ ============ =========== ==============================
Stage               WNS (ns)     TNS (ns)     Hold (ns)    Overflow    Other
=================== ============ ============ ============ =========== ==============================
Placement           -0.116       -0.660       +0.470 (1)   -           as run 018
Clock tree, after   -0.636       -0.636       +0.046       -           as run 018
Global route        -4.896       -306.2       -0.252       398         2,787 mm of wire (run 018: 2,843); 243 antenna nets
=================== ============ ============ ============ =========== ==============================

(1) Ideal clocks.

The global router's summary::

    met1            169806         88930           52.37%             2 /  1 / 109
    met2            216236        115588           53.45%             0 /  5 / 252
    met3            171394         52922           30.88%             2 /  1 / 18
    met4            107390         30620           28.51%             0 /  1 / 19
    Total           664826        288060           43.33%             4 /  8 / 398

The following table gives the overflow by region, summed from the
congestion report, as in run 018.

============================ ======== ========
Region                       Run 018  Run 019
============================ ======== ========
Over D0                      185      20
Over D1                      52       22
Spine junction               161      37
Over E3                      133      65
Over E1                      103      119
Over D2 and gap g3           76       83
Notch                        72       36
============================ ======== ========

The detours over D0 and E3 are gone. Most of what is left lies in the
tiles that straddle the port-0 edges of E1, E3 and D2, which face up,
1.15 um above the router's tile grid. A global route with the grid origin
moved up by 1.15 um, so that those edges fall on tile boundaries, gave
exactly the same figures on run 018's database (408 edges, the same
demand), so the flow keeps the origin at the die's corner.

3 Detailed route
================

The detailed route runs up to 64 iterations on this global route, at
fourteen threads. The following table gives its violation count after
each iteration, with the iteration's elapsed time.

========= =========== ========
Iteration Violations  Time
========= =========== ========
0         36,974      7 min
1         23,766      8 min
2         22,774      7 min
3         8,254       8 min
4         3,761       7 min
5         2,115       7 min
6         1,474       7 min
7         1,319       7 min
8         1,132       10 min
9         925         14 min
10        535         16 min
11        431         11 min
12        392         21 min
========= =========== ========

Run 017 stopped after iteration 1 with 21,211. From iteration 8 on, the
count falls by 10% to 40% an iteration, while the iterations grow longer
and use two or three of the fourteen threads, because what is left lies in
a few places. The run was stopped during iteration 13, 2 hours 20 minutes
into the stage, because the remaining 51 iterations could not end within
the time left, so it has no routed database. From iteration 10 on, a
global-route probe of a lower placement density shared the machine. In the router's report after iteration 5 (2,115), 1,967
violations lie in the north spine and 1,342 of them within 110 um of the
mouth of gap g1 (x = 692 to 800 um, y = 1,280 to 1,470 um), nearly all
shorts and spacing on met1 (832) and met2 (464). There the cells fill
46% to 83% of each 50 um square above and below the gap's mouth (27% and
56% in the mouth itself), and the estimate bus set from E4 turns into the
spine between them. The global route overflowed by
only 37 edges in the whole spine, so the global router sees the tracks
but not the pin access of that density. After iteration 10, 507 of the 535
violations lie in the north spine, 301 of them in the same place and 162
in a second one at x = 800 to 850 um, y = 1,450 to 1,500 um.

4 Not checked
=============

The detailed route did not finish, so there is no routed database, no
GDS and no sign-off run of run 019, and none of its routed figures are in
the README's targets table, which stays with run 015. Routed repair and
antenna repair did not run (398 overflow against the repair limit of
300): the global route left 243 nets over the antenna ratio and a setup
WNS of -4.896 ns on global-route parasitics. The worst path runs from the
pilot extractor through the E4 slice's read chain into the interpolator's
window, and on it a nor2_1 drives 174 fF into the chain with a 4.9 ns
slew: a load that the placement-stage repair did not see.
