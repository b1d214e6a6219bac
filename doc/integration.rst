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
layout is run 021, at the outline of RTL freeze, and the base revision's
views and the demapper pin order come from it. Its detailed route ends
with 11 violations, and it is not signed off (its sign-off verdict was
``SIGNOFF FAIL``). Figures marked run
006 come from the first full pass on the trial outline of 2,400 x 1,850 um
and serve to check the views and these notes; all of them are replaced by
those of the release run.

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
from (0, 0) to (1,200, 925) and from (0, 925) to (2,400, 1,850) on run
006. A placement check at the top that compares bounding boxes will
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
``VDD`` strap centres        y = 27.2 k um (k = 1 to 67), 8.5, 929.9, 1,844.5
``VSS`` strap centres        y = 13.6 + 27.2 k um (k = 0 to 67)
met4 straps, vertical        1.60 um wide, 54.28 um pitch per net
Feed points, run 021         136 on ``VDD``, 138 on ``VSS``
============================ ============================================

The chip's met5 must meet each strap end on the block's edge. The abstract
also shows the met1 rail ends on the west edge as supply pins. They are not
feed points and take no current budget.

The block is held to the specification's static IR-drop limit of 3% per
rail on its own, counted from the strap ends, with each SRAM taken at 6 mW.
Run 021 gave 0.27% (4.86 mV) on ``VDD`` and 0.24% (4.24 mV) on ``VSS``
at tt_025C_1v80 with 127.7 mW in the functional mode, of which the SRAMs
took 81.3 mW (run 006: 0.30% with 137.6 mW). That power rests on the
SRAM's typical model and is an estimate. The drops of the chip's grid and
the block's add, so where the chip holds 3% per rail from its pads to every
cell, its grid may drop 3% less the block's figure up to the strap ends.
On run 021 that leaves 2.73%. The release figure is to be filled from the
release run.

4 Clocks, resets and modes
==========================

The block has two clocks, which are asynchronous to each other. The
following table gives them.

============ ============ ============ =====================================
Clock        func period  shift period Mean arrival at the registers, run 021
============ ============ ============ =====================================
``clk``      13.333 ns    40 ns        5.081 ns ss, 2.807 ns tt, 1.814 ns ff
``ring_clk`` 80 ns        40 ns        1.812 ns ss, 1.018 ns tt, 0.671 ns ff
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
(``u_estimate_memory.g_bank[1].read_issued$_DFF_PN0_/CLK`` for ``clk`` and
``u_ring_node.fetch_data[0]$_DFFE_PP_/CLK`` for ``ring_clk`` on run 006).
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
over each group, with clock-to-output at a 10 fF load. The figures come
from the views of run 006 and include the block's clock tree. They are
estimates, because the SRAM has only a typical view and run 006 misses
setup by 3.162 ns inside the block.

=================================== ============ ============ ============
Arc                                 ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=================================== ============ ============ ============
``clk`` tree, shortest              4.697 ns     2.611 ns     1.724 ns
``clk`` tree, longest               7.367 ns     4.152 ns     2.708 ns
``fft_*`` setup                     1.672 ns     0.754 ns     0.370 ns
``fft_*`` hold                      4.242 ns     2.455 ns     1.654 ns
``fft_ready`` clock-to-output       8.348 ns     4.628 ns     3.044 ns
``dm_ready`` setup                  0.331 ns     -0.077 ns    -0.141 ns
``dm_ready`` hold                   3.981 ns     2.371 ns     1.586 ns
``dm_*`` clock-to-output            7.915 ns     4.336 ns     2.836 ns
``ring_din*`` setup                 6.260 ns     3.142 ns     1.928 ns
``ring_din*`` hold                  1.092 ns     0.706 ns     0.431 ns
``ring_dout*`` clock-to-output      4.320 ns     2.358 ns     1.472 ns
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
Chain   Clock        Ports                       Length, run 021
======= ============ =========================== ==========================
0 to 7  ``clk``      ``scan_in[0..7]``,          556 (seven), 555 (one)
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
The ECO revision is not built yet, so its figures in the following table
are open and will be filled from the release run.

================================= ========================== ==========================
Item                              Base                       ECO
================================= ========================== ==========================
Views folder                      ``build/views/base/``      ``build/views/eco/``
Cells added or moved              0                          open, at most 150
Chain lengths                     section 6                  open, up to four flops more
``THRESHOLD`` register            reserved, reads zero       open
Setup and hold slack              open                       open
Static IR drop                    open                       open
Pin order, abstract pins          Demapper Pin Order         open, expected identical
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

``make views`` was last run on the final database of run 021 (sha256
1fdc078a..., flow of 5cc98b7, RTL of 5013488). The checks of the following table
were made on the views of run 006 (sha256 5ad6c5c6..., flow of 478bd04,
RTL of b83abdc), built with four sessions of one thread at a time in 1
minute 44 seconds, and were not repeated on the later runs.

======================================================= =======================================
Check                                                   Result
======================================================= =======================================
SPEF against the sign-off command's parasitics          Same, at every corner, but for the date
OpenSTA on ``boxelder.v``, the ss SPEF and              Setup -3.162 ns, TNS -66.421 ns, hold
``boxelder_func.sdc``                                   -0.632 ns, as sign-off
The same with ``boxelder_shift.sdc``                    Setup +1.838 ns, as sign-off
``boxelder.lef`` read back with the technology LEF      145 pins, 16 obstruction rectangles,
                                                        none in the notch
Timing model at ff_n40C_1v95 with ``EXTRACT=0``         Written, README line names the estimate
``make pin-order`` with ``dm_ready`` moved off the      Stops with an error
notch
======================================================= =======================================

The following was not run. No chip-level flow has used the views, so the
abstract, the timing models and the SDC have not been tried at a top, and
the models have not been compared with flat timing there. The GDS is a
copy and was not checked again, and the netlist with supply pins was not
compared with the layout (sign-off's LVS of run 021 found one short and
VDD in 12 pieces). The timing models cover the functional mode only. The ECO
revision's views were built from the database of the ECO stage on run 021's
routed database (sha256 905bb77b..., ``make views
ECO_RESULTS=build/flow/eco/results``), and none of the checks above was
run on them.
