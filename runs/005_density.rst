==================================================================
Run 005: Lower placement density against global-route overflow
==================================================================

1 Purpose
=========

Run 003 left 31,717 overflow at global route in the first arrangement,
mostly on met1 (10,275) and met2 (14,311). Overflow on the lower layers
points at local crowding, so the placement density was lowered from 0.70 to
0.50 to spread the cells. The trial ran the placement stages of b76171f
with ``place_density`` set to 0.50 in a scratch copy, at four threads, and
then global route alone on the placed database.

2 Results
=========

The table compares the trial with run 003 at ss_100C_1v60.

============================ ================== ==================
Figure                       Density 0.70 (003) Density 0.50
============================ ================== ==================
Placed WNS / TNS             +0.170 / 0.0 ns    -0.325 / -0.8 ns
Global-route overflow        31,717             69,995
  met1 / met2                10,275 / 14,311    23,960 / 29,343
  met3 / met4                3,954 / 3,177      9,896 / 6,796
WNS at global route          -6.765 ns          -6.939 ns
Wire length                  -                  4,544,022 um
============================ ================== ==================

The router's own summary of the trial::

    met1            157756        145432           92.19%             9 /  2 / 23960
    met2            160281        160138           99.91%             2 /  9 / 29343
    Total           604220        470983           77.95%            23 / 18 / 69995

3 Diagnosis
===========

The placer cannot spread the cells. The logic lives in the spine and the
south-west strip, about 0.71 mm2 between them, and the channels and tie
strips carry placement blockages, so 0.43 mm2 of cells fill that region to
about 60% whatever the target. A lower target only pushes cells into the
mouths of the inter-row channels, where the long bank buses run, and the
wires grow. Demand is 78% of all routing resources on met1 to met4 across
the free area, so the overflow is a matter of capacity, not of placement.

4 Decision
==========

The density stays at 0.70. The first full pass to GDS (run 006) goes ahead
on the trial outline with the overflow of run 003, and the floorplan is
reworked at the outline of RTL freeze.
