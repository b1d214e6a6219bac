==================================================================
Run 006: First full pass to GDS and sign-off
==================================================================

1 Purpose
=========

The trial design was taken through every stage of the flow on the trial
outline (2,400 x 1,850 um, first arrangement): scan, clock trees, timing
repair at both corners, global and detailed route on met1 to met4, filler
cells and GDS (antenna repair was left out, section 3), followed by one
full sign-off run in both modes at every corner. Eight threads (ten at
global route, twelve at detailed route), RTL of b83abdc, flow of 478bd04.

2 Results by stage
==================

The table gives the flow's own figures at each stage, at ss_100C_1v60 for
setup and, from the clock tree on, ff_n40C_1v95 for hold, with the flow's
parasitic estimates. Sign-off's figures, from extracted parasitics, are in
section 4.

=================== ============ ============ ============ =========== ====================
Stage               WNS (ns)     TNS (ns)     Hold (ns)    Overflow    Cells, area
=================== ============ ============ ============ =========== ====================
Placement           +0.095       0.0          +0.478 (1)   -           55,546, 431,966 um2
Clock tree, before  -0.785       -5.3         -0.654       -           -
Clock tree, after   +0.020       0.0          +0.050       -           -
Global route        -1.904       -39.6        -0.422       25,773      -
Sign-off (2)        -3.162       -66.4        -0.632 (3)   -           57,365, 461,354 um2
=================== ============ ============ ============ =========== ====================

(1) Ideal clocks.
(2) The routed database, extracted parasitics, func mode. Hold at
ff_n40C_1v95 is -0.277 ns.
(3) At ss_100C_1v60, where the skew is largest.

Scan replaced 4,351 flops and stitched nine chains: seven of 536 and one
of 534 on clk, and 65 flops on ring_clk. The clock tree builder inserted
103 delay buffers to balance the gated branches, and hold repair after the
tree 656 hold buffers, most of them on the shift paths.

The global router's summary::

    met1            158119        113932           72.05%             7 /  1 / 8143
    met2            160281        125307           78.18%             1 /  7 / 10787
    met3            177619         87330           49.17%             6 /  1 / 4201
    met4            108564         61472           56.62%             2 /  4 / 2642
    Total           604583        388041           64.18%            16 / 13 / 25773

3 Diagnosis
===========

The overflow sits where the buses of the four eastern banks (E1, E2, D0,
E4) enter the spine through the mouth of the inter-row channel, 53 um tall
at this outline, and spills over E0, E3, E1 and D0, as the picture shows in
magenta over the placed cells.

.. image:: images/congestion_006.png
   :width: 600

Four stops on the way, and what followed each:

- Global route restarted its passes each time it relaxed the non-default
  rule of a few clock nets (GRT-0273), and ran for over 40 minutes. The
  rules are now taken off before routing, and the route takes 6 minutes.
- ``repair_design`` on global-route parasitics ran for over 20 minutes
  without ending its first pass, and hold repair as long for its first 313
  endpoints. Neither runs at global route in this pass.
- Antenna repair at global route found 701 violations and put in 1,600
  diodes, and the reroute around them had not ended after 20 minutes.
- Detailed route's initial route took 18 minutes and left 104,779
  markers. Each further iteration, and each round of diodes with the second
  route it needs, would have taken about as long, so this pass stops after
  the first repair iteration and puts in no diodes.
- The reset ports were timed from the mean clock arrival, which added the
  tree's 3 ns of latency to the 3.3 ns bound that ignores latency. They are
  now timed from the ideal edge.

4 Sign-off
==========

The full run took 24 minutes at twelve cores. Its verdict was::

    SIGNOFF FAIL boxelder (not signed off): 22 passed; failed: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

signoff/pending was written after it, from the figures below. A run of the
antenna check alone then reported the failure as open. The table gives the
failures.

============ ========================================================================
Check        Figure
============ ========================================================================
routing      19,174 router markers, 13,652 traced shorts
drc          20,838 markers, m1.2 9,307 and m2.2 6,030 of them
lvs          1,664 shorts, VDD in 78 pieces, 48,141 wires touching the SRAMs' met1
antenna      363 nets over the ratio
slack        setup -3.162 ns (79 of 9,046 endpoints), hold -0.632 ns at ss, -0.277 at ff
clocks       port skew 0.869 ns (at most 0.5), clock slew 1,419 ps (at most 150)
electrical   2,400 slew misses at ss_100C_1v60, worst 3.224 ns at an SRAM din0
============ ========================================================================

Every other check passed: lock, design, size, bench, structure, grid,
placement, macros, crossings, parasitics, equiv, corners, coverage,
constrained, exceptions, sdc, gatesim (24 runs), mutants, power (137.6 mW,
81.3 mW of it the SRAMs), ir (0.30%, 5.4 mV, fed at the 274 met5 strap ends),
rtl and goals. Setup in the shift mode passes at every corner (+1.838 ns at
ss_100C_1v60).

The project's own checks on the same database: four-state and scan shift
pass (nine chains, every bit back after its traced length); utilization
fails at 41.0%; clock skew fails, with the port register that ends chain 2
0.668 ns early at ss_100C_1v60.

The routed layout, metal layers only:

.. image:: images/routed_006.png
   :width: 600


5 Not checked
=============

The markers were not sorted further than by rule, and the 48,141 wires
that LVS finds touching the SRAMs' inner met1 were not traced to their
source. Hold and slew were not repaired on routed parasitics, and no
diodes went in. The sign-off verdict with the pending list was not taken on
a second full run.
