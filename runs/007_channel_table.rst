==================================================================
Run 007: Channel table and tie strips at the RTL-freeze outline
==================================================================

1 Purpose
=========

The sliced arrangement of cfe66c0 (columns A, B and C, tie strips of 9.2
to 13.45 um) was held to its channel budget before the bank slices and
narrowed bus sets of the changed RTL land. The flow of cfe66c0 built the
floorplan and the global placement from the synthesized netlist of RTL
freeze. On that placement a global route was run with the flow's layers and
layer adjustments (ten congestion iterations, no clock tree, four threads),
and ``flow/channel_table.py`` was run on the databases with the guides of
that route. The tie strips were tried on the floorplan, with tapcell, pins
and the power grid rerun at 5ceb2ba.

2 Channel table
===============

The table gives the channel table on ``3_1_global_place.odb`` with the
guides of the route. The tracks are the same on the floorplan database.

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

The script's own lines::

    over 70%: gap E2/E3 E0/E1 at mouth x 952.84: 155 nets on 132 tracks (117%)
    over 70%: gap E2/E3 E0/E1 at joint x 1655.94: 106 nets on 116 tracks (91%)
    over 70%: gap D0/E4 at mouth x 692.30: 234 nets on 131 tracks (179%)
    over 70%: gap D1/D2 at mouth x 692.30: 52 nets on 72 tracks (72%)

The router's summary::

    met1             87844         53400           60.79%             5 /  1 / 3169
    met2            144246         99193           68.77%             1 /  5 / 5508
    met3            163742         88510           54.05%             6 /  0 / 1120
    met4             97555         41134           42.16%             0 /  3 / 868
    Total           493387        282237           57.20%            12 /  9 / 10665

3 Diagnosis
===========

The frozen netlist gives every bank its own address, write data and read
data, so the cuts behind which several banks sit are over their tracks:
gap g1 carries the buses of E4 and D0 (234 nets on 131 tracks), and the
B/C channel those of four estimate banks (155 nets on 132 tracks at its
mouth). This is the failing case of findings P1 and P2 of the design
review, now counted on the placement. The router's guides cross each
mouth on fewer nets than the pin count (52 on met1 and 70 on met3 at the
B/C mouth, 84 and 92 at g1), and the rest are routed over the macros.
Of the 10,665 overflow in the congestion report, 8,526 lie in tiles over
the macros, 494 in the north part of the spine and 1,638 elsewhere in the
channels and strips. Gap g2 carries the FFT stream and little else (48 nets,
57%), and will not change with the RTL.

The guide figures are coarse, because the router's tiles are 6.9 um
square, so a tile that straddles a channel edge counts as inside the
channel. The net count misses nets that pass through a channel without a
pin in it, and the guide count includes them.

The changed RTL shares one bus set per group and narrows it by time. From
the bus widths, the specification (section 8.7) estimates 93 nets at the g1
mouth (71%), 36 at g3 (50%) and 62 at the B/C mouth and joint (47% and
53%). Gap g1 is at the 70% line.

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
unplaced cells are taken out in memory, is clean on both. On the globally
placed database it fails, as expected, because global placement is not
legal.

The script was also run once with a settings file from which
``slots_sliced`` had been removed, and stopped with::

    FAIL  the table could not be made: ValueError: build/channels/settings_no_slots.tcl sets no slots_sliced

5 Not checked
=============

The changed RTL has not been placed, so the bank channels have only the
estimate from the bus widths. The detailed placement of this run had not
been written when the record was made, and the strip taps have not been
through a placement or a route. Pin access to the tied pins and the routing
of the tie nets were not checked. The global route had no clock tree and
is not the flow's global route stage, so its overflow is not comparable
with that of run 006.
