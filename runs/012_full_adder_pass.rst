==================================================================
Run 012: The full-adder netlist to GDS and sign-off
==================================================================

1 Purpose
=========

Run 011 left two changes to try together: the netlist with the kit's full
adders in the multipliers' carry-save trees (``flow/synth.tcl``, the time
filter and the slicer kept out of the extraction), and the stretch of spine
between the mouths of gap g1 and the B/C channel thinned to one row in
three (``thinned_bands``). This run took both through every stage to GDS,
followed by one full sign-off run, the ECO stage on the routed database,
and the own checks. Flow and RTL of commit 5013488, fourteen threads for
the physical stages (synthesis at its fixed five), ten jobs for sign-off.

2 Results by stage
==================

=================== ============ ============ ============ =========== =============================
Stage               WNS (ns)     TNS (ns)     Hold (ns)    Overflow    Cells, area
=================== ============ ============ ============ =========== =============================
Synthesis           -            -            -            -           37,550, 330,729 um2
Placement           -0.890       -12.6        +0.422 (1)   -           417,123 um2 with taps (2)
Clock tree, before  -1.711       -96.3        -1.294       -           -
Clock tree, after   -0.413       -3.0         +0.046       -           917 hold buffers
Global route        -4.177       -387.4       -2.437       23,963      4,208 mm of wire
Detailed route      -            -            -            -           72,902 markers (3)
Sign-off (4)        -5.527       -680.0       -3.064 (5)   -           436,764 um2, 41,454 cells
=================== ============ ============ ============ =========== =============================

(1) Ideal clocks.
(2) The placed standard-cell area; the own utilization check reads
    41.79% of the free area, against 45% within 2 points (section 5).
(3) After the first repair iteration (1,907 s at fourteen threads).
(4) The routed database, extracted parasitics, func mode (section 4).
(5) At ss_100C_1v60; -1.925 ns at tt_025C_1v80 and -1.098 ns at
    ff_n40C_1v95.

The global router's summary::

    met1            169366        125206           73.93%             3 /  1 / 7163
    met2            179775        151458           84.25%             1 /  5 / 9396
    met3            165171         94747           57.36%             4 /  1 / 3237
    met4             97555         65137           66.77%             2 /  6 / 4167
    Total           611867        436548           71.35%            10 / 13 / 23963

3 Diagnosis
===========

The netlist placed better than run 010's (WNS -0.890 ns against -2.224 ns
before the tree, -0.413 ns against -1.255 ns after it), but the global
route overflowed more: 23,963 against run 011's probe a (the same kind of
netlist without the thinned band) at 18,713, and run 010 at 16,398. The
wire length rose from 3,437 mm (probe a) to 4,208 mm. The band pushed about
20,000 um2 of cells out of the junction into the rest of the spine and
strip, and the spine's vertical overflow stayed where it was (1,471 edges
against 1,371), so the band did not serve. It is in this commit's flow;
taking it out again is the next step, together with a floorplan that gives
the junction more than 260 um of width (section 6).

.. image:: images/congestion_012.png
   :width: 600

.. image:: images/routed_012.png
   :width: 600

4 Sign-off
==========

The full run ended ``SIGNOFF FAIL`` with 21 checks passed. Failed:
placement, only because the pending row for untapped cells had nothing
left to cover (the row was removed; a placement run then passed), slack,
on items that no pending row covered (removal, output hold, pulse width and
setup in shift mode, all on clocks and nets rerouted round the overflow),
and record, whose figures were then recorded again with ``--only
size,placement,power,slack --record`` and ``--only routing --record``. The
pending list was rewritten from this run.

============ ==================================================================
Check        Figure
============ ==================================================================
routing      19,223 lines of violations, 14,481 shorts among them
drc          26,552 markers, m1.2 spacing 11,557 and m2.2 spacing 8,014 among
             them
lvs          967 shorts, 68,625 wires touching the SRAMs' inner met1, VDD in
             122 pieces (the smallest at ``_60134_``, 696.67, 515.44 um, at
             the west end of an ECO-region row: a stub between the macro halo
             and the row's blockage, without a tap)
antenna      396 nets
slack        setup -5.527 ns at ss_100C_1v60 (532 of 9,379 endpoints, inside
             the interpolator), -0.219 ns in shift mode; hold -3.064, -1.925
             and -1.098 ns at ss, tt and ff; removal -0.649 ns and output
             hold -0.224 ns on the ring clock; pulse width -0.065 ns
clocks       port skew 1.874 ns at ss; clock slew 2,226 ps on 2,804 of 4,512
             clock pins
electrical   7,817 slew and 132 capacitance misses at ss_100C_1v60
============ ==================================================================

Passed: lock, design, size, structure, parasitics, grid, corners, bench,
crossings, equiv, macros, coverage, exceptions, constrained, sdc, gatesim
(24 runs on the routed netlist), power (141.4 mW, of which the SRAMs 81.3
mW), mutants (30 of 30, 19 of 20 control), ir (0.25%, 4.5 mV) and rtl.
Equivalence and gate-level simulation are what show that the full-adder
netlist keeps the function.

5 Own checks
============

============== ====== ===================================================================
Check          Result Figure
============== ====== ===================================================================
four-state     PASS   RTL unchanged since run 010
scan-shift     PASS   nine chains on the final netlist, none ending on a bank slice
utilization    FAIL   41.79% against 45% within 2 points
clock-skew     FAIL   clk port registers 1.412 ns from the mean at ss (scan_out[7]'s
                      register early), ring clock 1.010 ns; all registers: mean 7.631
                      ns, skew 5.242 ns at ss
slice-netlist  PASS   every chain bit driven and loaded
============== ====== ===================================================================

6 ECO stage
===========

On the routed database the stage first patched the netlist (4 registers,
91 gates added, 12 swept; 3 new cells outside the ECO region), stitched the
new flops into chain 3 and passed the incremental global route, which
crashed in run 010. Detailed routing then stopped with DRT-0222: the output
pins of five hold buffers (``hold17030`` and four more), which had driven
the rewired slicer registers, were left on nets without a load, because
the dead-logic sweep kept every cell whose master names a delay cell. With
delay cells swept, a repair ``clkbuf_4`` (``wire12455``) stopped it the
same way, because the sweep also kept every clkbuf. The sweep now keeps
only registers, latches, clock gates, tie cells and cells on a clock net.
The third run, at twelve threads with one detailed-route iteration
(``ECO_ROUTE_ITER=1``), ended: 95 cells added, 36 removed, none moved or
resized, 116 nets rerouted; 79,726 router markers on the whole block
(81,570 after iteration 0), WNS -1.480 ns by the stage's own estimate.
``make eco-frozen`` (sign-off's frozen and equiv on the ECO revision)
passed both. On the placed database (``ECO_START``) the stage had added 4
registers and 91 gates and swept 29, with equivalence passing; frozen does
not apply to a placed start, whose clock tree differs from the final
database's.

7 Views and pin order
=====================

``make views`` built the base revision's views from this run's final
database (sha256 0be5510d...), and with ``ECO_RESULTS`` set, the ECO
revision's from the ECO stage's database. ``make pin-order`` regenerated the
demapper pin order from the base database; the previous one came from run
006 on the trial outline. The ECO revision's full sign-off was not run.

8 Not checked
=============

Routed repair, antenna repair and the later detailed-route iterations did
not run, because the global route overflowed (over 300). The LVS VDD pieces
were read at the smallest piece only.
