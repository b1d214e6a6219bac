==================================================================
Boxelder-CE Channel Estimator and Echo Canceller: Design Review
==================================================================

1 Scope
=======

The block plan was reviewed against the block specification before any
design work, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. A second reading of the
plan and the requirements added the cases of section 3. Every fault below
was shown with a failing case, and the plan was changed as stated.

2 Findings of the first review
==============================

The following table lists each finding with its severity, the fix or the
reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - 6,817 = 15 x 454 + 7, so the next symbol's bank slots shift by 7 clocks plus the burst gap. A write 16 clocks after its read meets the next symbol's first read of the same bank, and port 0 loses one access
     - high
     - Estimate write-back 1 to 6 clocks after the read; a one-word write buffer on each decision bank that waits for a clock without a read
     - Bench run ``gaps`` (every boundary gap 0 to 40 clocks, every carrier compared); bench run ``boundary`` (gaps of 0 to 5 clocks into each symbol phase after the four a = 0 symbols, canceller on)
   * - R2
     - 6,817 = 3 x 2272 + 1, so position 0 of the next symbol enters one clock after position 2272 and pushes the oldest position out of an 8-deep window while the last carriers of the old symbol still need it
     - high
     - Window of TAPS + 1 positions, a select per tap, edge rule after the select; canceller terms outside the symbol are zero
     - Bench run ``workload`` (back-to-back bursts, all carriers compared, including the last and first 16 of each symbol)
   * - R3
     - Four macros across need 2,912 um and two across need 1,426 um, so the original macro rows did not fit; with R0 and MY only, one macro gets no pin channel
     - high
     - Eight fixed slots (two rows of three north, a pair south-west), all four orientations without rotation, facing rows share a pin channel, north half kept about 910 um tall
     - Run 003: both arrangements at placement and global route; the first is kept (overflow 31,717; the second stops in global route)
   * - R4
     - The tied port-1 pins of a macro flush with the die edge cannot be reached, because the macro blocks met1 to met4 over its area, so csb1 and clk1 float
     - high
     - A 15 to 20 um strip with a placement blockage on every macro side that faces the die edge or the notch, holding the tie cells
     - Floorplan target script (strips); routing and LVS not run yet
   * - R5
     - A ring reset clears address and data after the core has synchronized the request, so the core writes 0 to address 0; a core reset clears read data that the ring then returns as valid
     - high
     - Held words take no reset and load only while request and acknowledge are low; a synchronized core-ready level; an access is done whole or not at all
     - Bench runs ``core_reset`` and ``ring_drift`` (ring resets and accesses while the ring clock period moves by up to 1%); crossing check
   * - R6
     - dm_ready falls in cycle c and the registered advance still moves the pipeline, so a carrier that was never taken is overwritten
     - high
     - Two-entry output buffer; constant latency while dm_ready stays high, a stall adds its length
     - Bench run ``stalls``
   * - R7
     - The ECO threshold flops on a leaf behind the advance or capture gate miss a host write made while the pipeline is stalled; t = 0 was read as "off"
     - high
     - The flops join a leaf of the register file's clock gate, found by querying the gate's enable; all sixteen codes act as written
     - ECO revision (not built yet)
   * - R8
     - The slicer on saturated Z decides a level-7 point as level 5 once the output scale clips it, and the wrong point feeds the next symbol's rebuild
     - medium
     - Slice the unsaturated Z against the unsaturated P; only the outputs saturate
     - Bench run ``saturate``
   * - R9
     - Tap writes that straddle a symbol start leave a torn set for a whole symbol; one switch at the input gives the old symbol's last carriers the new settings
     - medium
     - Shadow sets with a commit at the next start; the start tag travels with the carrier and each unit loads its active copy when the start reaches it
     - Bench run ``settings``
   * - R10
     - A TPS carrier is +-1 at unit amplitude, which no point code holds; the nearest data point errs by 0.77 in QPSK
     - medium
     - The TPS slot holds the sign of Re(Z) and the canceller rebuilds +-1 from the carrier class
     - Bench run ``constellations``; model
   * - R11
     - The sign-off command reads ``cells`` as the planned size and lets the synthesized netlist hold 1.5 times it (``size_ratio``), so a limit above the 37,000 estimate passes a netlist with more interpolator taps than the area allows
     - medium
     - ``cells`` is 37,000, the planned size as placed, which bounds the synthesized netlist at 55,500 cells. TAPS is set to come nearest 37,000 placed cells
     - The size check of sign-off on the synthesized netlist (37,542 cells in run 025, commit 68bc5cd), and the placed-cell count in runs/ and the README at every full run
   * - R12
     - About 0.74 mm2 of open area for 0.47 mm2 of cells is 64% dense at the start and 71 to 74% after repair, against 68% that has routed clean
     - medium
     - Soft blockages over narrow channels except at the capture registers; density checked at global route; outline fixed at RTL freeze
     - Run 003: global route overflows (31,717 in the first arrangement, mostly over the macros beside the north spine); still open

3 Findings of the second reading
================================

The following table lists the cases found by the second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A null point in a TPS slot was read as a sign and rebuilt as a unit-amplitude point, so a cleared or ECO-nulled TPS carrier still subtracted a tail
     - medium
     - The canceller decodes the null code as zero for TPS carriers too; the TPS signs use the codes 6'b000_000 and 6'b111_000
     - Bench run ``clear`` (first symbol after a clear, nonzero taps); model
   * - S2
     - After a mid-burst reset the FFT still offers carrier 3000 without a start; waiting for a start with fft_ready low hangs, and counting the rest as the first a = 0 symbol starves pilots below 3000
     - medium
     - Carriers are taken and discarded until ``fft_start``; a host clear waits for a symbol boundary; the four a = 0 symbols count from the first complete symbol
     - Bench runs ``core_reset`` and ``clear``
   * - S3
     - With a gap of 1 to 11 clocks between bursts, fewer next-symbol positions have entered when the same old carrier is interpolated, so a select on a flag takes positions one place off
     - high
     - Each tap selects from the carrier index and the number of next-symbol positions entered (0 to TAPS/2)
     - Bench run ``gaps`` (every gap 0 to 12 clocks)
   * - S4
     - After a constellation change the previous symbol's levels were rebuilt with the new gain, 4.6 times too large from 64-QAM to QPSK
     - medium
     - The canceller decodes the stored levels with the previous symbol's constellation and the slicer uses the current one
     - Bench run ``constellations`` (changes with nonzero taps); model

4 Findings of the floorplan rework
==================================

The floorplan and memory sections were rewritten after run 006, which could
not route, and the rework was reviewed in the same way against the
requirements, the plan and the figures of run 006. The following table
lists the findings on the floorplan and on the estimate group's schedule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - With 15 um tie strips above and below, the 77.8 um that columns B and C leave beside two macros holds a channel of at most 47.9 um, which is 38.2 to 46.5 um on the 6.9 um top-edge grid. That gives 79 to 93 usable tracks for a bus set of 75 to 80 nets, 81% to 101% before pin access
     - high
     - Tie strips of 9.2 to 13.45 um, shown by the strip trial; a B/C channel of 52.66 um, the widest step that the grid allows at this outline, which carries only the estimate group's bus set; estimate write data narrowed to two 14-bit parts
     - Channel table of the specification (section 8.7) and the global route usage against it, run 008
   * - P2
     - Column A holds one estimate bank, the three decision banks and the FFT stream in 155.7 um. With full-width buses the pairs that share gaps need about 221 um at 70% of their tracks, and the plan's minimum gaps alone need 165 um
     - high
     - Decision bus set narrowed over three clocks (write data in three 10-bit parts, a read chain of one 6-bit point) and estimate write data in two parts; the FFT stream in the column A gap with the least bank traffic (gap g3 from run 018); gaps of 59.56, 38.86 and 31.96 um chosen from the channel table
     - Channel table and the global route of the kept arrangement, run 008
   * - P3
     - With one address bus, a write-back issued 3 or 6 clocks after its read falls on the read of another bank at every scattered position, every 12 clocks. At a back-to-back boundary the write of position 2272 falls on the next symbol's read of position 1
     - high
     - The word crosses as two 14-bit parts into a one-word buffer in the owning slice and is written in the first clock without an estimate read, 5 clocks after its read inside a burst and at most 6 at a boundary, always before the next read of that bank. The parts and the write follow the clock, so a stall holds back only the reads. The stage-2 chain select has its own bank field, because one clock of gap between bursts puts the read of position 0 in the clock that selects position 2272
     - Bench runs ``gaps`` (every boundary gap 0 to 40 clocks), ``boundary`` (back-to-back bursts and gaps of 0 to 5 clocks in all four symbol phases) and ``stalls``, every carrier compared

5 Surviving mutant
==================

The mutant check leaves one survivor, ``hold_open`` in ``ring_node`` stuck
at 1. It is equivalent in functional mode at every ring clock period above
one clk period (13.333 ns) and at every phase, so no test within the
specification's 80 ns ring clock can catch it. The signal gates the loading
of the held words and the rise of ``request``, and both are also gated by
``frame_access``, which only a frame accepted while the node is idle can
set. The mutant therefore differs only if ``acknowledge_sync`` rises during
bytes 1 to 3 of such a frame while ``request`` stays low.

The register file raises ``acknowledge`` only while its synchronized
request is high, and lowers it at the first clk edge after that request has
fallen. In a normal access ``request`` falls only once ``acknowledge_sync``
is high, and the node stays busy until the synchronized acknowledge is low
again. Only a ring reset drops ``request`` first, and ``acknowledge`` is then
low again at most three clk periods after the assertion. The node must then
leave its reset synchronizer and pass the core-ready level through its own
synchronizer before it accepts a frame, so the first acknowledge sample that
could reach bytes 1 to 3 is taken more than three ring clock periods after
the assertion. The mutant would show only with a ring clock period below
the clk period. The bench run ``ring_drift`` moves the ring period between
79.2 and 80.8 ns at every cycle through ring resets and 120 register writes
and reads, and the mutant still survives it.
