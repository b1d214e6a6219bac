==================================================================
Run 008: Channel table and tie strips at the RTL-freeze outline
==================================================================

1 Purpose
=========

The sliced arrangement of cfe66c0 (columns A, B and C, tie strips of 9.2
to 13.45 um) was held to its channel budget before the bank slices and
narrowed bus sets of the changed RTL land. Two placements of the
synthesized netlist of RTL freeze were used: the global placement of the
flow at cfe66c0, whose detailed placement stopped (section 4), and a
placement through detailed placement at 05b29eb, at four threads. On each a
global route was run with the flow's layers and layer adjustments (ten
congestion iterations, no clock tree, four threads), and
``flow/channel_table.py`` was run with the guides of that route. The tie
strips were tried on the floorplan databases of both commits.

2 Channel table
===============

The first table gives the channel table on the placed database of
05b29eb (``3_place.odb``) with the guides of its route. The tracks are the
same on every database of this floorplan.

====================== ========== =============== ==== ======================= ====== ==== =================
Channel                Width (um) Cut (um)        Nets Free/usable tracks      Usable Load Guide nets
====================== ========== =============== ==== ======================= ====== ==== =================
gap E2/E3 E0/E1        52.66      mouth x 952.84  265  met1 118/64, met3 76/68 132    201% met1 83, met3 78
gap E2/E3 E0/E1        52.66      joint x 1655.94 178  met1 117/64, met3 58/52 116    153% met1 76, met3 59
gap D0/E4              59.56      mouth x 692.30  253  met1 132/72, met3 66/59 131    193% met1 113, met3 86
gap D0/D1              38.86      mouth x 692.30  45   met1 87/47, met3 42/37  84     54%  met1 38, met3 44
gap D1/D2              31.96      mouth x 692.30  56   met1 73/40, met3 36/32  72     78%  met1 47, met3 43
gap E1/E3 E0/E2        40.00      joint y 1366.08 4    met2 87/56, met4 35/31  87     5%   met2 59, met4 14
strip north E4         13.45      mouth x 692.30  1    met1 30/16, met3 14/12  28     4%   met1 14, met3 5
strip north E2 E0      13.45      mouth x 952.84  1    met1 30/16, met3 19/17  33     3%   met1 10, met3 5
strip north E2 E0      13.45      joint x 1655.94 1    met1 30/16, met3 15/13  29     3%   met1 6, met3 6
strip south E3 E1      12.01      mouth x 1184.12 18   met1 28/15, met3 16/14  29     62%  met1 17, met3 23
strip south E3 E1      12.01      joint x 1655.94 1    met1 26/14, met3 13/11  25     4%   met1 5, met3 9
strip south D2         12.41      mouth x 692.30  1    met1 29/15, met3 15/13  28     4%   met1 5, met3 1
strip east E1 E0       9.20       joint y 1366.08 0    met2 20/13, met4 7/6    19     0%   met2 1, met4 0
strip west D2 D1 D0 E4 9.20       joint y 444.93  0    met2 20/13, met4 10/9   22     0%   met2 4, met4 1
strip west D2 D1 D0 E4 9.20       joint y 896.88  0    met2 20/13, met4 10/9   22     0%   met2 25, met4 3
strip west D2 D1 D0 E4 9.20       joint y 1362.63 0    met2 20/13, met4 10/9   22     0%   met2 1, met4 1
====================== ========== =============== ==== ======================= ====== ==== =================

The script's own lines::

    over 70%: gap E2/E3 E0/E1 at mouth x 952.84: 265 nets on 132 tracks (201%)
    over 70%: gap E2/E3 E0/E1 at joint x 1655.94: 178 nets on 116 tracks (153%)
    over 70%: gap D0/E4 at mouth x 692.30: 253 nets on 131 tracks (193%)
    over 70%: gap D1/D2 at mouth x 692.30: 56 nets on 72 tracks (78%)
    check_placement: clean
    4 cuts over 70% of their tracks

The router's summary::

    met1            142412        103982           73.01%             5 /  1 / 7165
    met2            144246        120661           83.65%             1 /  7 / 12029
    met3            163742         76251           46.57%             4 /  1 / 1675
    met4             97555         52684           54.00%             0 /  5 / 1424
    Total           547955        353578           64.53%            10 / 14 / 22293

The second table gives the same on the global placement of cfe66c0
(``3_1_global_place.odb``), before scan stitching and timing repair.

====================== ========== =============== ==== ======================= ====== ==== ================
Channel                Width (um) Cut (um)        Nets Free/usable tracks      Usable Load Guide nets
====================== ========== =============== ==== ======================= ====== ==== ================
gap E2/E3 E0/E1        52.66      mouth x 952.84  155  met1 118/64, met3 76/68 132    117% met1 52, met3 70
gap E2/E3 E0/E1        52.66      joint x 1655.94 106  met1 117/64, met3 58/52 116    91%  met1 48, met3 40
gap D0/E4              59.56      mouth x 692.30  234  met1 132/72, met3 66/59 131    179% met1 84, met3 92
gap D0/D1              38.86      mouth x 692.30  48   met1 87/47, met3 42/37  84     57%  met1 40, met3 43
gap D1/D2              31.96      mouth x 692.30  52   met1 73/40, met3 36/32  72     72%  met1 35, met3 36
gap E1/E3 E0/E2        40.00      joint y 1366.08 7    met2 87/56, met4 35/31  87     8%   met2 33, met4 1
strip north E4         13.45      mouth x 692.30  1    met1 30/16, met3 14/12  28     4%   met1 14, met3 6
strip north E2 E0      13.45      mouth x 952.84  1    met1 30/16, met3 19/17  33     3%   met1 14, met3 12
strip north E2 E0      13.45      joint x 1655.94 1    met1 30/16, met3 15/13  29     3%   met1 8, met3 6
strip south E3 E1      12.01      mouth x 1184.12 18   met1 28/15, met3 16/14  29     62%  met1 19, met3 22
strip south E3 E1      12.01      joint x 1655.94 1    met1 26/14, met3 13/11  25     4%   met1 8, met3 5
strip south D2         12.41      mouth x 692.30  1    met1 29/15, met3 15/13  28     4%   met1 4, met3 2
strip east E1 E0       9.20       joint y 1366.08 0    met2 20/13, met4 7/6    19     0%   met2 0, met4 0
strip west D2 D1 D0 E4 9.20       joint y 444.93  0    met2 20/13, met4 10/9   22     0%   met2 2, met4 1
strip west D2 D1 D0 E4 9.20       joint y 896.88  0    met2 20/13, met4 10/9   22     0%   met2 7, met4 3
strip west D2 D1 D0 E4 9.20       joint y 1362.63 0    met2 20/13, met4 10/9   22     0%   met2 1, met4 1
====================== ========== =============== ==== ======================= ====== ==== ================

The router's summary on that placement::

    met1             87844         53400           60.79%             5 /  1 / 3169
    met2            144246         99193           68.77%             1 /  5 / 5508
    met3            163742         88510           54.05%             6 /  0 / 1120
    met4             97555         41134           42.16%             0 /  3 / 868
    Total           493387        282237           57.20%            12 /  9 / 10665

3 Diagnosis
===========

The frozen netlist gives every bank its own address, write data and read
data, so the cuts behind which several banks sit are over their tracks:
gap g1 carries the buses of E4 and D0 (253 nets on 131 tracks when placed),
and the B/C channel those of four estimate banks (265 nets on 132 tracks at
its mouth). This is the failing case of findings P1 and P2 of the design
review, now counted on the placement. Scan stitching and timing repair
(3,612 buffers) raised the count at the B/C mouth from 155 to 265 and at g1
from 234 to 253. The router's guides cross each mouth on fewer nets than
the pin count (83 on met1 and 78 on met3 at the B/C mouth, 113 and 86 at
g1), and the rest are routed over the macros. Of the 20,246 overflow that
the congestion report of the placed route locates, 15,219 lie in tiles
over the macros and 2,269 in the north part of the spine. Gap g2 carries
the FFT stream and little else (45 nets, 54%), and will not change with
the RTL.

The two routes report different met1 resources (142,412 on the placed
database, 87,844 on the global placement) under the same settings. The
cause was not traced, so the two overflow figures are not compared.

The guide figures are coarse, because the router's tiles are 6.9 um
square, so a tile that straddles a channel edge counts as inside the
channel. The net count misses nets that pass through a channel without a
pin in it, and the guide count includes them.

The changed RTL shares one bus set per group and narrows it by time. From
the bus widths, the specification (section 8.7) estimates 93 nets at the g1
mouth (71%), 36 at g3 (50%) and 62 at the B/C mouth and joint (47% and
53%). Gap g1 is at the 70% line, and the rise seen above after scan and
repair makes the estimate a lower bound.

4 Tie strips
============

The trial counted, in the floorplan database, the tied pins of each strip,
the tie cells placed inside it and the taps. At cfe66c0 the six rows of
every 9.2 um strip that hold a tie cell had no tap, because tapcell puts
none in their 6.9 um row pieces. From 5ceb2ba each such tie cell gets a tap
beside it, one padding site away.

The detailed placement stage of the flow at cfe66c0 then stopped on the
power grid check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1186.800um, 910.960um) - (1187.260um, 911.440um), layer: met1.
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_335_1275/VPWR at location (1187.030um, 911.506um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The row above the notch (ROW_335) has its bottom edge on the notch's top
edge. pdngen drops the VDD rail there, where it would overlap the notch
obstruction, so its 86 taps east of the elbow had no VDD. From 05b29eb the
floorplan cuts that row back to the notch's west end. On the floorplan
database, check_power_grid then finds no unconnected tap, and only the 11
tie cells that the placer has not yet moved off the origin. The table
compares the two floorplans.

========================= =========== ============== ============== ==============
Strip                     Tied pins   Tie cells in   Taps, cfe66c0  Taps, 05b29eb
========================= =========== ============== ============== ==============
West of D0, D1, D2, E4    6 each      6 each         0              6 each
East of E0, E1            6 each      6 each         0              6 each
North of E4, E2, E0       2 each      2 each         150, 147, 147  150, 147, 147
South of D2               2           2              125            125
South of E3, E1           2 each      2 each         82, 122        66, 98
========================= =========== ============== ============== ==============

check_placement, run on the fixed cells of the floorplan database after the
unplaced cells are taken out in memory, is clean on both. The detailed
placement of 05b29eb, with the strip taps and the cut row, passes its own
stage checks::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    place: wns -0.252 ns, tns -0.252 ns, worst hold slack 0.413 ns

and check_placement in the channel table run on it is clean.

The script was also run once with a settings file from which
``slots_sliced`` had been removed, and stopped with::

    FAIL  the table could not be made: ValueError: build/channels/settings_no_slots.tcl sets no slots_sliced

5 Not checked
=============

The changed RTL has not been placed, so the bank channels have only the
estimate from the bus widths. Pin access to the tied pins and the routing
of the tie nets were not checked, and no stage after detailed placement
was run. The global routes had no clock tree and are not the flow's global
route stage, so their overflow is not comparable with that of run 006. The
placed WNS of -0.252 ns at 05b29eb was not looked into.
