==================================================================
Run 009: Sliced arrangement at the RTL-freeze outline
==================================================================

1 Purpose
=========

The bank slices and group buses (RTL of 84be99c, 55,284 cells and
354,181 um2 at synthesis) were placed in the sliced arrangement at the
outline of RTL freeze (2,368.24 x 1,822.4 um, specification section 8),
and global route was judged on the placed database before the clock tree
was built. Global placement ran at eight threads, the probes of global
route at four or eight. Each probe routes the placed database as it is, so
the clock net is still one net with every register on it. The probes
differ only in the placement and in the layer adjustments.

2 Results
=========

The table gives the placement and the probes. Timing is at ss_100C_1v60
with ideal clocks.

======== ========================== ========================= ============ ============ ===========
Probe    Placement                  Adjustments met1 to met4  Placed WNS   Overflow     Wirelength
======== ========================== ========================= ============ ============ ===========
1        slice zones open, 84be99c  0.45 0.35 0.10 0.10       +0.000       38,969       3,918 mm
a        as probe 1                 0.30 0.20 0.05 0.05       +0.000       27,583       -
b        as probe 1                 region adjustment         -            discarded    -
c        slice zones striped        0.30 0.20 0.05 0.05       -0.552       14,450       -
======== ========================== ========================= ============ ============ ===========

Probe 1's router summary::

    met1            142058        117117           82.44%             8 /  2 / 13796
    met2            144246        134304           93.11%             2 / 13 / 19821
    met3            163742         89776           54.83%             8 /  1 / 2773
    met4             97555         56650           58.07%             1 /  7 / 2579
    Total           547601        397847           72.65%            19 / 23 / 38969

Probe c's router summary::

    met1            184449        132139           71.64%             6 /  1 / 4793
    met2            179775        142998           79.54%             1 /  6 / 8372
    met3            165171         67697           40.99%             4 /  1 / 536
    met4             97555         45219           46.35%             1 /  5 / 749
    Total           626950        388053           61.90%            12 / 13 / 14450

Probe b set a lower met2 adjustment over the north spine with
set_global_routing_region_adjustment. The router then reported 8.1 million
met2 tracks and 52,333 overflow, so the probe was discarded and the
command is not used.

3 Diagnosis
===========

The router's wirelength in probe 1 was 2.5 times the placement's HPWL
(1,560 mm), because it detoured round the congestion over the macros and
the notch. Of the overflow in the report's first 20,000 entries, 20,177
lay over the macros and 2,718 over the notch, where the capacity is zero,
4,160 in the spine north of the notch (3,405 of it vertical), 1,560 in the
channels and strips and 64 in the south-west strip. The density of placed
cells was 0.52 in the north spine and 0.59 in the south-west strip.

.. image:: images/congestion_009a.png
   :width: 600

The channel table (specification section 8.7) on the same placement
counted 216 nets across the mouth of the B/C channel, 164% of its 132
usable tracks, and 157 across the mouth of gap g1, 120% of 131, against
about 62 and 93 estimated from the bus widths. The cells that made the
difference were unnamed gates and repair buffers of the spine, which the
placer had put into the slice zones at the channel mouths. Those zones
were open over about 550 um in front of each bank's port-0 corner, and the
corners of columns A and B lie at the mouths.

The slice zones now keep one row in four free and block the rest, so the
slices fit (they take about a tenth of a zone) and the spine's logic stays
in the spine. The global placement's HPWL fell from 1,560 mm to 1,458 mm.
With the lower layer adjustments, probe c overflowed by 14,450. Its
overflow in the spine sits at y = 1,300 to 1,400 um, where the B/C channel
and gap g1 both open into the spine, and the detours now cross the macros
beside that junction (11,711 of the overflow over macros, 1,289 over the
notch).

.. image:: images/congestion_009c.png
   :width: 600

The global placement of probe 1, before the slice zones were striped:

.. image:: images/global_place_009.png
   :width: 600

4 Other findings
================

- The row on the notch's north edge had its lower rail on the edge, which
  the grid does not draw, so 86 taps there had no supply and detailed
  placement stopped (PSM-0069). The row now ends at the notch's west
  edge, and the grid stage checks both nets' connectivity.
- The ECO region's row blockages covered taps, and detailed placement
  stopped with DPL-0033 (24 taps not in rows). The blockages now leave the
  taps free.
- signoff --early on placement c failed its tap rule with two port
  buffers at x = 1.8 and 4.6 um in the row just above macro D1. The grid
  drops rails and taps within the 2 um macro halo, but the placer used
  that row. Rows that reach into a halo are now blocked, and the tie cells
  above and below macros take the first row clear of it. This is the
  likely cause of run 006's VDD in 78 pieces; it is not yet confirmed by
  an LVS run.
- On placement c, the floorplan target script passed and utilization was
  43.95% (own check, 45% within 2 points).

5 Not checked
=============

The probes have no clock tree and no timing repair on routed parasitics.
Detailed route was not run on any of them.
