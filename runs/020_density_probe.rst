==================================================================
Run 020: Placement density 0.62, probe
==================================================================

1 Purpose
=========

Run 019's detailed route left its last violations where the spine's cells
are densest, at the mouth of gap g1, while the global route saw only 37
overflowing edges in the whole spine. At a target density of 0.70 the
cells fill up to 96% of a 50 um square of the spine and up to 83% at that
mouth, while the top 170 um of the spine stays nearly empty, so the probe
lowers the global placer's target to 0.62. The spine and the south-west
strip must hold cells over about 58% of their area (398,167 um2 of
inflated cell area at global placement), so 0.62 still leaves the placer
room. Run 005 showed that a target below that average (0.50) pushes the
cells into the channel mouths.

The probe is the flow of f71553b with ``place_density`` at 0.62, from the
floorplan, ten threads, in a scratch copy of the repository, with the
first five iterations of the detailed route at thirteen threads.

2 Results
=========

=================== ================= ================= ==============================
Figure              Run 019 (0.70)    Run 020 (0.62)    Note
=================== ================= ================= ==============================
Global placement    +11.36% area      +5.32% area       routability inflation, GPL-1014
Placed WNS, TNS     -0.116, -0.660    -0.033, -0.135    ns, ideal clocks
Clock tree WNS      -0.636            +0.101            ns
Clock tree hold     +0.046            +0.052            ns, 26 and 32 hold buffers
Global route        398               346               overflowing edges
  spine, notch      37, 36            2, 1
  E1, E3, D2 edges  254               244
Wire                2,787 mm          2,808 mm
WNS, TNS at GR      -4.896, -306.2    -4.603, -221.1    ns, global-route parasitics
Hold at GR          -0.252            -0.844            ns
Antenna nets        243               276
DR iteration 0      36,974            33,364            detailed-route violations
  iteration 1       23,766            22,088
  iteration 2       22,774            19,807
  iteration 3       8,254             5,619
  iteration 4       3,761             2,121
  iteration 5       2,115             1,051
  north spine       1,967             928               after iteration 5
  gap g1's mouth    1,342             610               x 692 to 800, y 1,280 to 1,470 um
=================== ================= ================= ==============================

The lower target fills the top of the spine, which held almost no cells
at 0.70, and flattens the densest squares elsewhere. The global router's
overflow in the spine and the notch nearly vanishes, and what is left is
the same straddling tiles at the port-0 edges of E1, E3 and D2. The
detailed route ends every one of its first five iterations with fewer
violations, half as many after iteration 5, and the spot at gap g1's
mouth keeps 610 of the 1,051. Timing before routing is better, and the
placer's routability inflation halves. The flow takes the lower target
(``flow/settings.tcl``); the mouth of gap g1 is still where a full
detailed route would end.

3 Not checked
=============

The probe stopped after five iterations of the detailed route, so it has
no routed database or sign-off run. The hold miss on global-route
parasitics (-0.844 ns) was not traced.
