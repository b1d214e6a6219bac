==================================================================
Run 018: FFT stream at gap g3, and the spine's vertical reserve
==================================================================

1 Purpose
=========

In run 017 gap g2 carried the D0 and D1 slices, the decision bus set and
the 44 nets of the FFT stream, ``clk`` and ``rst_n``: 120 nets at its
mouth on 154 usable tracks. Its horizontal overflow pushed the nets of
the slices and the clock trunk over D0 and D1. The FFT group now enters
at gap g3, the column A gap with the least bank traffic (``pins_west``
in ``flow/settings.tcl``). Flow of fe9c03e with the former layer
settings (met2 reserve 0.20, clock nets on met3 and met4), from the
floorplan, twelve threads; it stops after global route.

2 Results
=========

=================== ============ ============ ============ =========== ==============================
Stage               WNS (ns)     TNS (ns)     Hold (ns)    Overflow    Other
=================== ============ ============ ============ =========== ==============================
Placement           -0.116       -0.660       +0.470 (1)   -           90 mouth buffers
Clock tree, after   -0.636       -0.636       +0.046       -           26 hold buffers
Global route        -5.032       -296.1       -0.212       912         2,843 mm of wire (run 017: 2,810)
=================== ============ ============ ============ =========== ==============================

(1) Ideal clocks.

The global router's summary::

    met1            169806         88681           52.22%             2 /  1 / 163
    met2            197952        110193           55.67%             0 /  5 / 429
    met3            171394         57806           33.73%             2 /  1 / 108
    met4            107390         35797           33.33%             0 /  2 / 212
    Total           646542        292477           45.24%             4 /  9 / 912

The following table gives the overflow by region, summed from the
congestion report. A region counts the tiles within 10 um of its macro's
edges.

============================ ======== ========
Region                       Run 017  Run 018
============================ ======== ========
Over D0                      200      185
Over D1                      163      52
Spine junction               132      161
Over E3                      85       133
Over E1                      120      103
Over D2 and gap g3           37       76
Gap g2                       36       0
Notch                        42       72
============================ ======== ========

Gap g2 no longer overflows, and D1 lost two thirds of its detours. Most of
what is left over D0 and E3 is now the spine's own nets, which run
vertically between y = 1,170 and 1,500 um and leave the spine where it
lacks tracks. Between y = 1,290 and 1,370 um, just below the mouths of gap
g1 and the B/C channel, 117 of the spine's tiles overflowed, most of them
with a vertical usage of 19 or 20 against a capacity of 18 or 19. Of the
723 nets that cross the line y = 1,320 um inside the spine on met2 or
met4, 647 span less than 300 um from their lowest pin to their highest,
so the demand there is the junction's own logic. The congestion picture
is ``images/congestion_018.png``.

3 Probes on the clock-tree database
===================================

Global route alone, 100 passes, on run 018's placed and clock-tree
databases.

======================================== =========== =============================
Probe                                    Overflow    Note
======================================== =========== =============================
Placed database, before the clock tree   402         the clock-tree stage adds 510
Clock nets on met1 to met4               887
met2 reserve 0.10 instead of 0.20        436         spine junction 34, over D0 23
Both                                     408         spine junction 37, over D0 20
======================================== =========== =============================

With a tenth of met2 held back, the junction's tiles fit and the detours
over D0 and E3 disappear. What remains is at the macro edges that carry
port-0 pins facing up (E1, E3 and D2, 1.15 um above the router's tile
grid), where the tiles that straddle the edge keep one to three vertical
tracks. Run 019 takes both settings.

4 Not checked
=============

No detailed route or sign-off was run on run 018.
