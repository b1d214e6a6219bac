===================================================================
Boxelder-CE Channel Estimator and Echo Canceller: Integration Notes
===================================================================

1 Design
========

``boxelder`` is one flat sky130hd block with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros and an L-shaped outline. Its
south-east quarter, the notch, is left free for the deinterleaver's
memories. The FFT stream enters on the west edge, the demapper stream
leaves on the two inner edges of the notch, and the configuration ring,
scan and test ports sit on the north edge. Signals use met1 to met4, and
the power grid uses met4 and met5. The ports and registers are defined in
the interface specification, and the demapper pins in order along the notch
are listed in the Demapper Pin Order, which is generated from the
final database.

Two revisions are delivered, the base revision and an ECO revision with a
null threshold in the slicer (section 8). Both have the same ports and
outline.

Every figure in these notes names the run that produced it. The latest
layout is run 033, the RTL of commit 271a712 at the outline of RTL freeze
(2,368.24 x 1,822.4 um) with the flow of commit 57de2da, with the
base revision's sign-off verdict ``SIGNOFF OPEN`` (every miss on the
pending list: setup by 0.808 ns at ss, routing, antenna, slew and clock
slew). The demapper pin order was made again from run 033's final
database. The views and the other figures of these notes come from run
028, the RTL of commit b75f15c, and were not made again from runs 032 and
033. Neither is signed off. Figures marked run 006 come from the first full
pass on the trial outline of 2,400 x 1,850 um and serve only to check the
views; all figures are replaced by those of the release run.

2 Views
=======

``make views`` writes the views of the base revision into
``build/views/base/`` from ``build/flow/results/6_final.odb``. Another
final database is named with ``BASE_RESULTS``, and
``ECO_RESULTS=FOLDER`` adds ``build/views/eco/`` from the ECO revision's
results. Each folder contains a ``README`` that names the database, its
sha256 and the commit, with one line for each file. The views are built
again whenever the database or a script changes. The following table lists
the files.

=========================== ======================================================================
File                        Content
=========================== ======================================================================
``boxelder.gds``            Copy of the flow's GDS, SRAM layouts merged
``boxelder.lef``            Abstract with every pin, and every occupied layer covered over the L
``boxelder.v``              Netlist without supply pins, filler or tap cells
``boxelder_pg.v``           Netlist with supply pins and every cell
``boxelder_CORNER.spef``    Extracted parasitics at each corner
``boxelder_CORNER.lib``     Timing model at each corner, functional mode
``boxelder_func.sdc``       Constraints of the functional mode
``boxelder_shift.sdc``      Constraints of the scan shift mode
=========================== ======================================================================

The corners are ss_100C_1v60 (max RC), tt_025C_1v80 (nominal RC) and
ff_n40C_1v95 (min RC). The standard-cell Liberty comes from the PDK, and
the SRAM takes its typical view at every corner, so every timing figure
through an SRAM at ss and ff is an estimate.

The SPEF is extracted by OpenRCX with the PDK's rules for each corner and
the PDK's via resistance per cut, because the platform's technology LEF
gives via3 and via4 a tenth and less of it. It is the same file as the
sign-off command's parasitics, line for line apart from the date.

Each timing model is written in an OpenROAD session of its own with only
its corner loaded. With several corners in one session, the fast model
would take the slow corner's clock-to-output and hide hold misses at the
top. The model reads the functional SDC without ``set_driving_cell``,
because the clock port's driving cell would otherwise be counted into every
arc, and it reads that corner's SPEF. Where no SPEF exists (``EXTRACT=0``),
the model rests on the flow's placement estimate, and its README line says
so. Note that the timing model carries no derate. The block's own 5% on
cells and nets and 10% on the SRAM are left out, so the chip must apply its
own.

The SDC files are written by OpenSTA from the committed constraints, so
they need no script of the project. Their port delays refer to a register
clock pin (``-reference_pin``), which was chosen at ss_100C_1v60
(section 5).

The abstract's SIZE is the bounding box, because the PDK's technology LEF
has no OVERLAP layer to describe an L. The obstructions cover the L only,
from (0, 0) to (1,184.12, 911.2) and from (0, 911.2) to (2,368.24,
1,822.4) on run 028. A placement check at the top that compares bounding boxes will
therefore report the deinterleaver's memories as overlapping the block, and
that report must be waived for the notch alone.

3 Power
=======

The supply nets are ``VDD`` and ``VSS``. The block is fed only at the ends
of its horizontal met5 straps, where each strap meets the west edge, the
east edge or the notch's west edge. The following table gives the grid.

============================ ============================================
Item                         Value
============================ ============================================
met5 straps, horizontal      1.60 um wide, 27.20 um pitch per net
``VDD`` strap centres        y = 27.2 k um (k = 1 to 66), 5.1, 916.3, 1,813.9
``VSS`` strap centres        y = 13.6 + 27.2 k um (k = 0 to 66), 8.5, 919.7, 1,817.3
met4 straps, vertical        1.60 um wide, 54.28 um pitch per net
Feed points, run 028         136 on ``VDD``, 138 on ``VSS``
============================ ============================================

The chip's met5 must meet each strap end on the block's edge. The abstract
also shows the met1 rail ends on the west edge as supply pins. They are not
feed points and take no current budget.

The block is held to the specification's static IR-drop limit of 3% per
rail on its own, counted from the strap ends, with each SRAM taken at 6 mW.
Run 028 gave 0.25% (4.56 mV) on the worse rail at tt_025C_1v80 with
128.6 mW in the functional mode, of which the SRAMs took 81.3 mW. That
power rests on the SRAM's typical model and is an estimate. The drops of
the chip's grid and the block's add, so where the chip holds 3% per rail
from its pads to every cell, its grid may drop 3% less the block's figure
up to the strap ends. On run 028 that leaves 2.75%. The release figure is
to be filled from the release run.

4 Clocks, resets and modes
==========================

The block has two clocks, which are asynchronous to each other. The
following table gives them.

============ ============ ============ =====================================
Clock        func period  shift period Mean arrival at the registers, run 028
============ ============ ============ =====================================
``clk``      13.333 ns    40 ns        4.646 ns ss, 2.569 ns tt, 1.668 ns ff
``ring_clk`` 80 ns        40 ns        1.711 ns ss, 0.943 ns tt, 0.619 ns ff
============ ============ ============ =====================================

The mean arrival is the clock tree's delay from the port to the registers,
averaged over the registers, and it is what the port budgets count from. A
sky130_fd_sc_hd__clkbuf_16 at each clock port drives the tree. Setup
uncertainty is 0.4 ns and hold uncertainty 50 ps on every clock.

``rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer in its own
domain, and each is bounded to 3.3 ns from the ideal clock edge. A core
reset alone leaves the ring forwarding frames, and a ring reset alone
leaves the core streaming. ``fft_ready`` and ``dm_valid`` stay low from the
assertion of ``rst_n`` until the clear after the reset has ended:
``fft_ready`` is first high in the clock after the 514th ``clk`` edge after
``rst_n`` rises (interface specification, section 3.4).

The following table gives the modes.

========= =========== ============= ========== ===============
Mode      ``scan_en`` ``test_mode`` Resets     Clocks
========= =========== ============= ========== ===============
func      0           0             Functional 75 and 12.5 MHz
shift     1           1             Held at 1  Both 25 MHz
========= =========== ============= ========== ===============

5 Port budgets
==============

Each budget is the delay outside the block, counted from the mean arrival
of the port's clock at the block's registers (section 4) and not from the
clock port. The chip's clock must therefore reach the neighbour's registers
at the same time as the block's mean arrival. In the SDC files the
reference is a register clock pin near the mean at ss_100C_1v60
(``u_frequency_interpolator.window[0][16]$_DFF_P_/CLK`` for ``clk`` and
``u_ring_node.u_acknowledge_sync.first_stage$_DFF_PN0_/CLK`` for
``ring_clk`` on run 028).
The following table gives the budgets of the functional mode. The minimum
delay is 0 ns for every port.

=============================================== ============ ========= =============== =========
Ports                                           Clock        Direction Maximum delay   Load
=============================================== ============ ========= =============== =========
``fft_*`` except ``fft_ready``                  ``clk``      in        5.3 ns
``fft_ready``                                   ``clk``      out       5.3 ns          10 fF
``dm_ready``                                    ``clk``      in        4.7 ns
``dm_*`` except ``dm_ready``                    ``clk``      out       4.7 ns          10 fF
``ring_din*``                                   ``ring_clk`` in        40 ns
``ring_dout*``                                  ``ring_clk`` out       40 ns           20 fF
``scan_in[0..7]``, ``scan_out[0..7]``           ``clk``      in, out   5.333 ns (40%)  10 fF
``scan_in[8]``, ``scan_out[8]``                 ``ring_clk`` in, out   32 ns (40%)     10 fF
=============================================== ============ ========= =============== =========

Every input is driven by a sky130_fd_sc_hd__buf_2 in the SDC. In the shift
mode every data and scan port takes 16 ns (40% of 40 ns) each way.

The following table gives the timing models at their ports, the worst
over each group, with clock-to-output at a 10 fF load, as
``flow/scripts/liberty_summary.py`` prints them. The figures come from the
views of run 028 and include the block's clock tree. They are estimates,
because the SRAM has only a typical view and run 028 misses setup by
2.250 ns inside the block.

=================================== ============ ============ ============
Arc                                 ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=================================== ============ ============ ============
``clk`` tree, shortest              3.720 ns     2.116 ns     1.405 ns
``clk`` tree, longest               4.754 ns     2.646 ns     1.757 ns
``ring_clk`` tree, shortest         1.387 ns     0.770 ns     0.517 ns
``ring_clk`` tree, longest          1.684 ns     0.935 ns     0.616 ns
``fft_*`` setup                     2.727 ns     1.265 ns     0.723 ns
``fft_*`` hold                      3.580 ns     1.996 ns     1.308 ns
``fft_ready`` clock-to-output       6.620 ns     3.614 ns     2.363 ns
``dm_ready`` setup                  0.075 ns     -0.169 ns    -0.176 ns
``dm_ready`` hold                   3.514 ns     2.027 ns     1.345 ns
``dm_*`` clock-to-output            5.937 ns     3.237 ns     2.101 ns
``ring_din*`` setup                 5.105 ns     2.570 ns     1.627 ns
``ring_din*`` hold                  0.305 ns     0.168 ns     0.101 ns
``ring_dout*`` clock-to-output      2.979 ns     1.580 ns     1.016 ns
=================================== ============ ============ ============

The hold figures are large because they contain the clock tree's delay. At
the top they are met once the chip's clock reaches the block's ``clk`` port
early by about the mean arrival, as the budgets above require.

6 Scan and test mode
====================

Every flip-flop is a scan flop. The chains are stitched in order of
position, eight on ``clk`` and one on ``ring_clk``, so no chain crosses a
domain and none needs a lockup latch. No chain ends on the first stage of a
synchronizer. The following table gives the chains.

======= ============ =========================== ==========================
Chain   Clock        Ports                       Length, run 028
======= ============ =========================== ==========================
0 to 7  ``clk``      ``scan_in[0..7]``,          562 (seven), 558 (one)
                     ``scan_out[0..7]``
8       ``ring_clk`` ``scan_in[8]``,             65
                     ``scan_out[8]``
======= ============ =========================== ==========================

In test mode the reset ports drive the flops directly, bypassing the reset
synchronizers, and every clock gate is held open by its test enable. The
tester must hold ``rst_n`` and ``ring_rst_n`` high while the chains shift.
Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` high.
Only the func and shift modes are constrained and timed, so a capture cycle
at speed is not covered by the block's sign-off.

7 Latency and throughput
========================

A carrier taken at a rising edge of ``clk`` leaves 3 TAPS / 2 + 16 clocks
later while ``dm_ready`` stays high, which is 25 clocks at the built
TAPS = 6 against the specification's limit of 32. Throughput is one carrier
per clock, 6,817 clocks per symbol, and back-to-back bursts leave back to
back. Output stalls and gaps inside a burst delay the carriers in the
block as the interface specification, section 3.2, gives. In a burst that
flows at one carrier per clock, an output stall of s clocks delays by s
clocks every carrier taken up to the clock after the stall begins. The
testbench's sustained workload measured 25 clocks and 6,817 clocks per
symbol at commit b83abdc.

8 Revisions
===========

The base revision is the frozen design. The ECO revision adds a 4-bit null
threshold t, which the host sets, to the slicer's write path into the
decision macros. Any carrier whose channel power falls below 2^-t of full
scale then writes a null decision, so that the canceller does not rebuild a
tail from unreliable points in a deep channel notch. The change is about 60
gates and four flops beside the macros. All other placement and the clock
tree stay frozen, and the new flops join existing clock leaves and scan
chains. In the base revision the ``THRESHOLD`` register (8'h04) is reserved
and reads zero.

The base revision ships until the customer's single-frequency-network field
trial approves the ECO. Both revisions have the same ports, outline, pin
order and cell name (``boxelder``), so the chip takes one of them by
reading that revision's views folder, and a library must never hold both.
Neither revision is signed off. The following table gives the base
revision's figures from run 028 and the ECO revision's from run 029
(the ECO stage of 97f29ab on run 028's final database).

================================= ========================== ==========================
Item                              Base                       ECO
================================= ========================== ==========================
Views folder                      ``build/views/base/``      ``build/views/eco/``
Cells added or moved              0                          116 added, 0 moved, at
                                                             most 150
Chain lengths                     section 6                  Chain 2 has 566 flops, four
                                                             more
``THRESHOLD`` register            reserved, reads zero       8'h04, reset 15
Setup at ss_100C_1v60             -2.250 ns, 221 endpoints   -5.013 ns, 247 endpoints
Hold at ff_n40C_1v95              +0.013 ns                  +0.013 ns
Static IR drop                    0.25%                      0.25%
Pin order, abstract pins          Demapper Pin Order         Identical (sign-off's
                                                             frozen check of pins and
                                                             pin order passes)
================================= ========================== ==========================

9 Release
=========

This section is filled from the release run. The following table gives
what it records for each revision.

================================= ========================== ==========================
Item                              Base                       ECO
================================= ========================== ==========================
Commit                            to be filled               to be filled
Final database sha256             to be filled               to be filled
Sign-off verdict                  to be filled               to be filled
Own checks                        to be filled               to be filled
Views built with ``make views``   to be filled               to be filled
================================= ========================== ==========================

10 What was run
===============

``make views`` was last run on the final database of run 028 (sha256
3882d2bf..., flow of 8906f5b, RTL of b75f15c), with four sessions of one
thread at a time in about six minutes. The checks of the following table
were made on those views.

======================================================= =======================================
Check                                                   Result
======================================================= =======================================
SPEF against the sign-off command's parasitics          Same, at every corner, but for the date
OpenSTA on ``boxelder.v``, the ss SPEF and              Setup -2.250 ns, TNS -164.862 ns, hold
``boxelder_func.sdc``                                   +0.388 ns at ss, as sign-off
``boxelder.lef`` read as text                           145 pins, 16 obstruction rectangles
                                                        (two on each layer), none in the notch
``flow/scripts/liberty_summary.py`` on the three        Section 5's table
timing models
======================================================= =======================================

The checks of the following table were made on the views of run 006
(sha256 5ad6c5c6..., flow of 478bd04, RTL of b83abdc) and were not
repeated on the later runs.

======================================================= =======================================
Check                                                   Result
======================================================= =======================================
OpenSTA on ``boxelder.v``, the ss SPEF and              Setup +1.838 ns, as sign-off
``boxelder_shift.sdc``
Timing model at ff_n40C_1v95 with ``EXTRACT=0``         Written, README line names the estimate
``make pin-order`` with ``dm_ready`` moved off the      Stops with an error
notch
======================================================= =======================================

The following was not run. No chip-level flow has used the views, so the
abstract, the timing models and the SDC have not been tried at a top, and
the models have not been compared with flat timing there. The GDS is a
copy and was not checked again, and the netlist with supply pins was not
compared with the layout (sign-off's LVS of run 028 found 13 shorts in
the spine below the B/C channel's mouth). The timing models cover the
functional mode only. The ECO revision's views were built from the
database of the ECO stage of 97f29ab on run 028's final database (sha256
f4de2446..., ``make views ECO_RESULTS=build/flow/eco/results``), and none
of the checks above was run on them.
