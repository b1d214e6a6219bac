==================================================================
Run 010: Sliced arrangement to GDS and sign-off
==================================================================

1 Purpose
=========

The sliced arrangement with striped slice zones (run 009, probe c) was
taken through every stage to GDS at the outline of RTL freeze, with the
clock tree that hangs each SRAM's clock pins on its capture gate's input
leaf and balances gated branches by level, and one full sign-off run
followed. It is the third attempt at a routable floorplan, after run 006
(first arrangement, trial outline) and the probes of run 009. RTL of
84be99c, flow of a1acca2 at twelve threads through global route. The
global route overflowed, so routed repair and antenna repair were skipped
by the flow, and detailed route (flow of 58ad202, which stops an
overflowed route after its first repair iteration) and the final stage
were run by hand on the same database, because a later commit of the
floorplan script would have restarted make from the macro stage.

2 Results by stage
==================

The table gives the flow's own figures at each stage, at ss_100C_1v60 for
setup and, from the clock tree on, ff_n40C_1v95 for hold.

=================== ============ ============ ============ =========== ======================
Stage               WNS (ns)     TNS (ns)     Hold (ns)    Overflow    Cells, area
=================== ============ ============ ============ =========== ======================
Synthesis           -            -            -            -           55,284, 354,181 um2
Placement           -2.224       -14.9        +0.431 (1)   -           43.82% utilization (2)
Clock tree, before  -2.262       -21.5        -0.314       -           -
Clock tree, after   -1.255       -3.4         +0.044       -           298 hold buffers
Global route        -4.943       -398.0       -0.829       16,398      3,963 mm of wire
Detailed route      -            -            -            -           70,509 markers (3)
Sign-off (4)        -6.945       -619.6       -0.781 (5)   -           -
=================== ============ ============ ============ =========== ======================

(1) Ideal clocks.
(2) Own check on the placed database, 45% within 2 points.
(3) After the first repair iteration (2,311 s at twelve threads), 451
    antenna nets.
(4) The routed database, extracted parasitics, func mode, 210 of 9,379
    endpoints.
(5) At ss_100C_1v60; -0.534 ns at tt_025C_1v80 and -0.343 ns at
    ff_n40C_1v95.

The global router's summary::

    met1            184434        133078           72.15%             5 /  1 / 5235
    met2            179775        144840           80.57%             1 /  6 / 8949
    met3            165171         76135           46.09%             6 /  2 / 1049
    met4             97555         50971           52.25%             0 /  5 / 1165
    Total           626935        405024           64.60%            12 / 14 / 16398

The placed worst path runs from ``fft_valid``, whose budget leaves 8 ns,
across gap g2 and into the stream input's carrier count through eleven
wire buffers. After the tree the worst paths are the same input path and
the estimate chain into the interpolator window (-0.17 to -0.69 ns).

3 Diagnosis
===========

The overflow sits in the spine between the notch's north edge and the
mouths of gap g1 and the B/C channel (y = 900 to 1,450 um), where the
north-south traffic of the datapath meets the two estimate bus sets, the
decision bus set and the interpolator's own wiring in 260 um of width.
The router detours round it over the macros on both sides and over the
notch. The clock tree did not add much: probe c of run 009, without a
tree, overflowed by 14,450.

.. image:: images/congestion_010.png
   :width: 600

The detailed route left 70,509 markers. In sign-off the worst setup path
lies inside the interpolator (``digits[39]`` to ``middle_rows[165]``), on
nets that the detours lengthened, and the slew misses (10,978 pins, worst
7.3 ns at ``din0[29]`` of bank D2) are on nets that no routed repair saw.

.. image:: images/routed_010.png
   :width: 600

4 Clock tree
============

The own clock-skew check on the final database with sign-off's extracted
parasitics gives the following arrivals by group.

============== ===== ================== ================== ==================
Group (clk)    Pins  ss mean / skew     ff mean / skew     Note
============== ===== ================== ================== ==================
All registers  4,447 4.503 / 2.241      1.479 / 0.772      13 levels at most
Bank slices    473   5.131 / 2.114      1.655 / 0.744      behind their gates
Interpolator   847   4.564 / 0.684      1.473 / 0.226
Canceller      850   4.319 / 0.285      1.425 / 0.100
SRAM clk0      16    3.767 / 0.776      1.276 / 0.274      on the gates' input
Port registers 237   4.872 / 0.997      1.632 / 0.302      limit 0.3 from mean
============== ===== ================== ================== ==================

The insertion delay fell from 5.8 ns (run 006) to 4.5 ns at ss, and the
skew over all registers from 2.7 to 2.2 ns. The bank slices' capture
registers sit behind their own gates at the far end of the channels and
arrive last. The port register of ``scan_out[0]`` is 0.707 ns early at ss,
and the ring clock's port registers spread by 1.36 ns. Sign-off's port
skew is 1.784 ns at ss against 0.5 ns, and its clock slew 2,236 ps on 211
pins against 150 ps.

5 Sign-off
==========

The full run ended ``SIGNOFF FAIL`` with 21 checks passed, placement and
record failed, and routing, antenna, drc, lvs, slack, clocks and
electrical open against the pending list of run 006. The record check
failed because the figures of runs/signoff.csv were those of run 006; they
were recorded again afterwards with ``--only size,placement,power,slack
--record``. The pending list was then rewritten from this run. The
following table gives each check that failed or was open.

============ ==================================================================
Check        Figure
============ ==================================================================
placement    2 cells on a well without a tap, in the row above bank D1 at the
             west edge (fixed at 4b8b05a; CI's placement of that commit
             passes signoff --early)
routing      19,306 lines of violations, 4,519 met1 spacing among them
drc          21,960 markers, m1.2 spacing 10,072 and m2.2 spacing 7,119 among
             them
lvs          50,740 wires touching the SRAMs' inner met1, VDD in 122 pieces
             (the smallest at a cell in gap g1's slice zone), 1,832 shorts
antenna      451 nets
slack        setup -6.945 ns at ss_100C_1v60; hold -0.781, -0.534 and
             -0.343 ns at ss, tt and ff, capture and write-buffer registers
             to the scan input of the next slice register
clocks       port skew 1.784 ns at ss; clock slew 2,236 ps
electrical   10,978 slew and 155 capacitance misses at ss_100C_1v60
============ ==================================================================

Passed: lock, design, size, bench, grid, structure, macros, crossings,
coverage, parasitics, equiv, corners, constrained, exceptions, sdc,
mutants, gatesim (24 runs on the routed netlist, so the SRAM clock pins on
the capture gates' input leaves keep the function), power (134.5 mW, of
which the SRAMs 81.3 mW), ir (0.24%, 4.4 mV, fed at the 274 met5 strap
ends) and rtl. The die area is 4,315,881 um2 (2,368.24 x 1,822.4 um),
within the goal of 4,330,000 um2.

The met1 and met2 obstructions over each macro's edge ring did not change
the LVS macro faults (48,141 in run 006, 50,740 here). The GDS of run 006
held 726 met1 and 1,195 met2 shapes of top-level routing inside one
macro's footprint, so the faults come from the detailed route's shorts
through the obstructions, not from the edge ring. That was read from one
macro only.

6 Not checked
=============

The flow's own routed repair, antenna repair and the later detailed-route
iterations did not run, because the global route overflowed. The ECO stage
on this database first stopped at its clock-leaf step, where a tree
buffer's output without a net was followed (``invalid command name
"NULL"``). With that fixed, it hung the four new flops on the register
gate's leaf and put them into chain 3 (flop 136 of 556, 5.5 um from the
region's centre), and OpenROAD then crashed in the incremental global route
(signal 11 in ``GlobalRouter::updateDirtyRoutes``), which was not
diagnosed.
