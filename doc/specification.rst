==================================================================
Boxelder-CE Channel Estimator and Echo Canceller: Specification
==================================================================

1 Design
========

Boxelder-CE is the channel estimator and echo canceller of a DVB-T 8K
demodulator for fixed rooftop reception. It is one flat block, ``boxelder``,
in the sky130hd library with eight 512x32 SRAM macros, clocked at 75 MHz.
Each FFT output symbol arrives as a burst of 6,817 carriers (index 0 to
6816) at one carrier per clock. The block estimates the channel at the
scattered pilots, filters each pilot position over symbols, interpolates the
estimate over frequency, removes the inter-carrier interference that an echo
beyond the guard interval leaves from the previous symbol, and returns each
carrier multiplied by the conjugate channel estimate together with a CSI
value. Throughput is one carrier per clock and the input-to-output latency is
a constant 3 TAPS / 2 + 16 clocks. The block is built with TAPS = 6,
which gives 25 clocks (section 9 gives the reason for the tap count).

The ports, registers and ring frames are defined in the interface
specification. This document defines the function bit by bit, the memory
schedule, clocking, resets, floorplan and the derivation of the main sizes.

2 Processing chain
==================

The units below are listed in data-flow order. Each is one module of the RTL.

=========================== ==================================================
Module                      Function
=========================== ==================================================
``stream_input``            Input buffer, burst control, output buffer
``pilot_extractor``         Carrier class, reference PRBS, pilot estimate
``time_filter``             Recursive filter per pilot position
``estimate_memory``         Estimate schedule and group bus, read chain end
``estimate_slice``          One estimate bank, capture register, write buffer
``frequency_interpolator``  Polyphase FIR over the pilot position grid
``interference_canceller``  Rebuild of the previous symbol's tail, subtract
``decision_memory``         Decision schedule and group bus, code register
``decision_slice``          One decision bank, capture register, write buffer
``equalizer``               Conjugate multiply, output and CSI scaling
``slicer``                  Hard decision and packing of five points a word
``register_file``           Configuration, shadow sets, status
``ring_node``               Ring protocol in the ring clock domain
``sram_512x32``             Macro wrapper
``clock_gate``              Clock gate wrapper
``chain_buffer``            Kit buffers that end a read chain stage
``synchronizer``            Two-stage level synchronizer
``reset_synchronizer``      Reset release in each domain
=========================== ==================================================

3 Arithmetic
============

3.1 Conventions
---------------

All values are two's complement integers unless noted. The rounding shift
and the saturations used below are defined as follows.

========================= =====================================================
Operation                 Definition
========================= =====================================================
rshift(x, s)              floor((x + 2^(s-1)) / 2^s) for s > 0, x for s = 0
satN(x)                   x limited to -2^(N-1) .. 2^(N-1) - 1
usatN(x)                  x limited to 0 .. 2^N - 1
========================= =====================================================

Complex products are formed as (a + jb)(c + jd) = (ac - bd) + j(ad + bc).
Every intermediate value is kept at full width, so no other rounding or
wrap-around takes place.

3.2 Carrier classes and reference sequence
------------------------------------------

Carrier k of a symbol with phase l (l = symbol number mod 4) is of one of
four classes, tested in this order:

1. Scattered pilot when k mod 12 = 3 l.
2. Continual pilot when k is one of the 177 continual pilot carriers of the
   8K mode (ETSI EN 300 744, section 4.5.3, table 7).
3. TPS carrier when k is one of the 68 TPS carriers of the 8K mode
   (ETSI EN 300 744, section 4.6, table 8).
4. Data carrier otherwise.

The reference bit w(k) comes from an 11-bit register r that is loaded with
all ones at carrier 0. At each carrier, w(k) = r[0], and then
r = (r >> 1) | ((r[2] xor r[0]) << 10). This is the generator
x^11 + x^2 + 1 of ETSI EN 300 744, section 4.5.2. The pilot sign is
s(k) = 1 - 2 w(k).

``dm_pilot`` is high for every carrier that is not a data carrier.

3.3 Pilot estimate
------------------

A scattered pilot is sent as 4/3 s(k), so the least-squares estimate is
H = Y / (4/3 s(k)). The block keeps the estimate scaled by four, so that no
rounding is needed:

  E_ls = 3 s(k) Y

E_ls has 14-bit components (at most 3 x 2048 in magnitude).

3.4 Time filter
---------------

Each of the 2,273 pilot positions p = k / 3 (k a multiple of 3) has a stored
estimate est(p) with 14-bit components. Position p holds a scattered pilot in
symbols whose phase l satisfies p mod 4 = l. In such a symbol the position is
updated, component by component:

  est(p) = est(p) + ((E_ls - est(p)) >> a)

where >> is an arithmetic (flooring) shift and a is the active
``FILTER_SHIFT``, except that a = 0 in the first four symbols after a clear.
The result lies between the old value and E_ls, so it fits in 14 bits. Other
positions keep their value. All updates of a symbol are made before that
symbol's interpolation uses the position.

3.5 Frequency interpolation
---------------------------

Carrier k = 3 m + f (phase f = 0, 1, 2) is interpolated from TAPS positions
with the active coefficients coef(f, t), 12-bit signed with 1.0 = 1024:

  S = sum over t = 0 .. TAPS - 1 of coef(f, t) x est(q(m - TAPS/2 + 1 + t))

  H(k) = sat15(rshift(S, 10))

for each component, where q(x) limits x to 0 .. 2272 (positions outside the
symbol repeat the edge position). The estimates are those after the current
symbol's updates. After reset the coefficients give linear interpolation, as
the following table shows (taps not listed are zero).

============ ============================ ============================
Phase f      Tap TAPS/2 - 1 (position m)  Tap TAPS/2 (position m + 1)
============ ============================ ============================
0            1024                         0
1            683                          341
2            341                          683
============ ============================ ============================

H is an estimate of four times the channel, so abs(H)^2 is sixteen times the
channel power in input units.

3.6 Rebuilt points of the previous symbol
-----------------------------------------

The canceller needs the point D'(k) that the previous symbol carried at
carrier k. It is rebuilt from the class of k in the previous symbol (phase
l - 1 mod 4) and from the point code that the slicer stored for k, as the
following table gives. Amplitudes are scaled so that 1.0 = 1024. The
previous phase is taken as l - 1 even after a phase load, because a phase
load corrects the count to the transmitted sequence, in which the previous
symbol had phase l - 1.

=================================== ==========================================
Class of k in the previous symbol   D'(k)
=================================== ==========================================
Scattered or continual pilot        1365 s(k), real, when a previous symbol
                                    exists since the last clear, else 0
TPS carrier                         0 for the null code, else +1024 for a
                                    code with bit 5 clear, -1024 with bit 5
                                    set (real)
Data carrier                        0 for the null code, else
                                    ((2 v_re + 1) G, (2 v_im + 1) G)
=================================== ==========================================

v_re and v_im are the 3-bit two's complement fields of the point code (bits
5:3 and 2:0). G is the gain of the constellation with which the previous
symbol was sliced, not that of the current symbol: 724 for QPSK, 324 for
16-QAM and 158 for 64-QAM (1024 / sqrt(2), 1024 / sqrt(10) and
1024 / sqrt(42), rounded). The null code is 6'b100_100.

3.7 Interference canceller
--------------------------

With the three active complex taps c(j), 12-bit components with 1.0 = 2048,
the rebuilt tail is

  B(j) = rshift(H(k + j) x D'(k + j), 10)         per component, j = -1, 0, +1

  R(k) = rshift(sum over j of c(j) x B(j), 11)     per component

where the j = -1 term at k = 0 and the j = +1 term at k = 6816 are zero.
B has 17-bit components, because abs(H) <= 2^14 and abs(D') <= 1365. R is zero
whenever ``CANCEL_EN`` is clear. The cancelled carrier is

  Y' = sat16(4 Y - R)

per component, in the same scale as H.

3.8 Equalizer and outputs
-------------------------

  Z = Y' x conj(H(k))                  (32-bit components, no saturation)

  P = H_re^2 + H_im^2                   (30-bit, unsigned)

  dm_re = sat16(rshift(Z_re, OUTPUT_SHIFT)),  dm_im likewise

  dm_csi = usat12(rshift(P, CSI_SHIFT))

Z equals P times the transmitted point when the estimate is exact, which is
what the slicer relies on.

3.9 Slicer and point codes
--------------------------

The slicer decides on the unsaturated Z against thresholds scaled by the
unsaturated P, so saturation of the outputs never changes a decision. With
G the gain of the current symbol's constellation, T = G P, and for each axis
x (Z_re or Z_im), X = 1024 abs(x). The level magnitude is chosen as the
following table gives; a value on a threshold takes the larger level.

============== =============================================================
Constellation  Level magnitude
============== =============================================================
QPSK           1
16-QAM         3 if X >= 2 T, else 1
64-QAM         7 if X >= 6 T, 5 if X >= 4 T, 3 if X >= 2 T, else 1
============== =============================================================

The level is negative when x < 0. The code of level L is v = (L - 1) / 2 as a
3-bit two's complement field, so levels -7 .. 7 take codes -4 .. 3. The
point code is {v_re, v_im}. The code 6'b100_100, the 64-QAM corner
(-7, -7), is reserved as the null point, so the slicer stores that corner
as (-7, -5) (code 6'b100_101). The rebuild then errs by 2 / sqrt(42) = 0.31
on the imaginary axis at that corner only.

Carriers of other classes store the codes in the following table. Pilot
slots are never read, because pilots are regenerated from w(k).

================== ==========================================================
Class              Stored code
================== ==========================================================
Scattered pilot    null code
Continual pilot    null code
TPS carrier        6'b000_000 when Z_re >= 0, else 6'b111_000
================== ==========================================================

A constellation value of 3 is reserved and acts as 64-QAM throughout.

3.10 Settings per symbol
------------------------

The interpolator coefficients, canceller taps, ``CANCEL_EN``,
constellation, ``FILTER_SHIFT``, ``OUTPUT_SHIFT`` and ``CSI_SHIFT`` are
written into shadow registers. A commit copies the whole shadow set to the
active set at the start of the next burst, the transfer of its carrier 0
(section 4.1), and every carrier of a burst is processed with the set that
was active at its start. Shadow writes are held from that start until it has
passed every unit (interface specification, section 4.2). A symbol therefore
never sees a torn set, and the last carriers of a symbol keep its settings
while the next symbol enters the pipeline.

4 Stream control
================

4.1 Bursts
----------

A burst is a symbol of 6,817 carriers. It starts at the transfer of its
carrier 0, a carrier taken with ``fft_start`` high while no burst is in
progress, and ends with its 6,817th carrier. At the start the block fixes the
burst's symbol phase, takes a pending commit, counts the burst in
``SYMBOL_COUNT`` and sets the ``PHASE`` field of ``STATUS``. A commit or
phase load written after that transfer applies to the following burst, even
while carrier 0 still waits in the input buffer during an output stall.

The block counts carriers itself. ``fft_index`` is only compared with the
count: a carrier whose index differs, or a carrier with ``fft_start`` high
inside a burst, sets the sticky ``ORDER`` flag and is processed as the next
carrier of the burst in progress.

Carriers taken while no burst is in progress and with ``fft_start`` low are
discarded without output. After a reset or a clear, the block therefore
accepts and discards carriers until the FFT offers the start of a symbol,
so the FFT can never hang waiting for ``fft_ready``.

4.2 Advance and stalls
----------------------

The whole pipeline, including the bank schedule, moves on one advance
enable. The enable and ``fft_ready`` depend on registered state only. The
pipeline does not advance while the output buffer holds two carriers, or
while a burst is in progress and the input buffer is empty. The second case
is a gap inside a burst. The sticky ``GAP`` flag is set in every clock inside
a burst in which ``fft_ready`` is high and ``fft_valid`` is low. Between
bursts the pipeline advances without input, so the last carriers of a symbol
leave within the stated latency without waiting for the next burst.

The input and output buffers hold two carriers each, so a carrier is never
lost or repeated when ``dm_ready`` falls. The latency is constant while
``dm_ready`` stays high and no gap falls inside a burst. Under stalls and
gaps it follows the timing model of the interface specification, section
3.2. Because ``fft_ready`` is registered, the carrier taken in the clock
after a stall begins waits in the second place of the input buffer, so it
is delayed by the whole stall although the stall began before it was taken.

4.3 Symbol phase and counters
-----------------------------

The symbol phase of a burst is fixed at its start. It is the phase of the
previous burst plus one, modulo 4, unless a phase load written through
``COMMAND`` is pending, which then replaces it. After reset the first burst
has phase 0. A phase load after the first burst since a clear is written
together with ``CLEAR``, in one ``COMMAND`` write, so that each position is
loaded directly at its first pilot (section 4.4). ``SYMBOL_COUNT`` counts
bursts since reset, each at its start, and wraps at 2^16.

4.4 Clear
---------

A clear sets every estimate to zero and every decision to the null point. It
takes 512 clocks, during which ``fft_ready`` is low and ``CLEARING`` is set.
A core reset starts a clear. A clear requested through ``COMMAND`` waits for
a symbol boundary. The block finishes the burst in progress and takes no
carrier after its last one. A burst whose carrier 0 is taken at the edge at
which the clear would start is in progress, so the clear waits for its end. The clear starts when the output buffer is empty
and the burst's last decision word is written (section 5.4.5), at the clock
given in the interface specification, section 3.4. The registers are not
changed by a clear, and the ring can reach them while it runs.

After a clear, the first four complete bursts use a = 0 in the time filter,
whatever their phases. In the natural phase sequence each position is
therefore loaded directly at its first pilot. When a phase load breaks that
sequence, the positions of the phases that those four bursts missed start
from zero and converge at 2^-a every fourth symbol. The first burst has no
previous symbol: its pilots are not regenerated, and its data and TPS
carriers read null points, so the canceller subtracts nothing.

5 Memories
==========

5.1 Banks
---------

All eight macros are sky130_sram_2kbyte_1rw1r_32x512_8 behind the
``sram_512x32`` wrapper. Only port 0 is used. Port 1 is tied off (select
high, clock and address low), and its pins must still be reached from
outside the macro. The macros give read data after the falling clock edge,
and that data is registered beside the macro at the next rising edge.

The table gives the contents and mapping of each bank group.

========== ================================== ================================ ==================
Banks      Contents                           Mapping                          Word
========== ================================== ================================ ==================
E0 to E4   Filtered estimate of positions     bank p mod 5, address p div 5    {4'b0, im, re}
           0 to 2272                          (0 to 454)                       14 bits each
D0 to D2   Previous symbol's point codes      word w = k div 5, bank w mod 3,  point i in bits
                                              address w div 3 (0 to 454)       6 i + 5 .. 6 i
========== ================================== ================================ ==================

The last decision word (w = 1363) holds carriers 6815 and 6816; its points
2 to 4 are null codes. Bits 31 and 30 of a decision word are zero. A clear
writes 32'h0000_0000 to every estimate address and 32'h2492_4924 (five null
points) to every decision address, all 512 addresses in all banks at once.

5.2 Bank slices and group buses
-------------------------------

Each macro sits in a bank slice (``estimate_slice``, ``decision_slice``)
that holds its wrapper, its capture register, its own select and
write-enable decode, a one-word write buffer and one stage of its group's
read chain. The cells of a slice are placed at its bank, under its port-0
pins, so that only the group's buses leave the bank.

The banks of a group share one set of buses, driven from the spine: one
address bus, the write data, and the bank numbers and strobes that each slice
decodes. The read data returns on a chain that starts at the bank farthest
from the spine. Each slice drives zero when it holds no word for the current
access and ORs in its captured word (its current point in the decision group), so the chain forms the five-bank or
three-bank multiplexer spread along the banks, without a register stage. A
channel between macros therefore carries one bus set of each group that has
banks behind it, whatever their number. The chain nets keep their names
through synthesis, so that the placer can follow them and a check of the
synthesized netlist can find them.

Because a group has one address bus, a read and a write of the same group
can no longer share a clock. A write waits in its slice's buffer for the
first clock in which no bank of its group is read. Where a channel needs it,
a bus set is narrowed by time, as sections 5.3 and 5.4 give per group.

5.3 Estimate schedule
---------------------

Position p (carrier k = 3 p) is read in the clock in which its carrier leaves
the input buffer head with the advance enable, so each estimate bank is read
every 15 clocks inside a burst. The capture register of the bank takes the
word at the next rising edge. Two advances after the read the position is in
stage 2, where ``bus_current`` names its bank and that slice ORs its captured
word into the chain. The north branch runs from E0 through E1 and E2 to E3,
E4 forms the west branch alone, and one OR in the spine joins the two. The
read serves both the time filter and the interpolator. The window takes the
newly filtered value at a scattered position and the stored value elsewhere,
so no value is read back after it is written.

The following table gives the estimate group bus. The controller drives 36
nets, and each branch returns 28.

=============== ====== ========================================================
Net             Bits   Meaning
=============== ====== ========================================================
``bus_address`` 9      Address of a read, a write or the clear
``bus_bank``    3      Bank of a read
``bus_current`` 3      Bank whose captured word drives the chain (7 for none)
``bus_read``    1      Read of the bank in ``bus_bank``
``bus_target``  3      Bank of the write-back in progress
``bus_load``    1      A write part is on ``bus_data``
``bus_write``   1      The bank in ``bus_target`` writes its buffer
``bus_clear``   1      Every bank writes zero
``bus_data``    14     Write part, the real part first
``chain_out``   28     Read chain of a slice
=============== ====== ========================================================

A scattered position is taken at the advance edge that moves it out of stage
2, and the controller keeps its bank, address and filtered word. In the next
two clocks the real part and then the imaginary part cross on ``bus_data``
into the write buffer of the slice that ``bus_target`` names. The write is
issued at the pending address in the first clock after the second part in
which no estimate bank is read. The parts and the write follow the clock and
not the advance enable, so a stall holds back only the reads. A take that
finds a write-back in progress is kept in a second entry of the controller,
and its parts start at the edge of the first write. The following table
gives the bus inside a burst without stalls, in clocks from the read of a
scattered position p.

======= ========================================================
Clock   Bus
======= ========================================================
0       Read of p
1       None (the capture register takes p at the end)
2       p on the chain, taken at the end
3       Real part of p, read of p + 1
4       Imaginary part of p
5       Write of p
6       Read of p + 2
======= ========================================================

Reads are at least three clocks apart except at a symbol boundary with a gap
g of less than two clocks between the bursts. Because 6,817 = 3 x 2272 + 1,
position 0 of the next symbol is read g + 1 clocks after position 2272.
Because 6,817 = 15 x 454 + 7, the next symbol reads positions 0, 1 and 2 in
the banks of positions 2270, 2271 and 2272, 7 + g clocks after them. With
g = 1 the read of position 0 falls in the clock that selects position 2272
in stage 2, so the chain select has a bank field of its own.

Takes are 12 advances apart inside a burst. The last scattered position of a
symbol of phase 0, 1, 2 or 3 is carrier 6816, 6807, 6810 or 6813, and the
first of a symbol of phase q is carrier 3 q, so the two takes across a
boundary are 1, 10, 7 or 4 advances plus 3 q plus the e empty places between
the bursts apart. Every pair is at least four advances apart except phase 0
followed by phase 0, which a phase load gives: positions 2272 and 0 are then
taken 1 + e advances apart, and position 0 uses the second entry when e is
2 or less. The following table gives the worst cases without
stalls for each pair of adjacent phases, in clocks. Read to write counts
from the read of a position to its write, and the last column from a write
at the boundary to the next read of the same bank.

==================== ========= ============= ==============================
Phases               Gap g     Read to write Write to next read of the bank
==================== ========= ============= ==============================
Inside a burst       ---       5             10
0 to 0               0 or 1    5 to 7        2
0 to 0               2         5 to 7        4
0 to 1, 2 or 3       0         5             2
0 to 1, 2 or 3       1         5 or 6        2
0 to 1, 2 or 3       2         5             4
0 to any             3         5             5
0 to any             4         5 or 6        5
0 to any             5 to 7    5             g + 2
1 to any             any       5             10
2 to any             0 to 7    5             g + 2
3 to any             0         5             2
3 to any             1         5 or 6        2
3 to any             2 to 7    5             g + 2
Any                  8 or more 5             10
==================== ========= ============= ==============================

With stalls the argument is made in clocks after the take edge t of a
write-back that starts at once. The parts use clocks t + 1 and t + 2.
Clocks t + 3 and t + 4 are both reads only when they are positions 2272 and
0 of a back-to-back boundary, and then t + 5 holds no read, because the next
read comes at least three advances later. The first write is therefore
issued by t + 5. A take in clocks t + 1 to t + 5 waits in the second entry,
whose parts then use the two clocks after the first write and whose write
follows in the first clock after them without a read. After the boundary
no two reads are adjacent, so that write is issued by t + 9. Only positions 2272 and 0 of phase 0 followed by phase
0 can take that entry, and the next take comes 12 advances after position
0, so the second entry is always free when a take needs it. Stalls add
clocks between advances and never remove them, so no take meets two
write-backs ahead of it.

A clear drives ``clear_address`` on the address bus and writes zero to every
bank at once. It starts only when the pipeline and the output buffer are
empty, more than 20 clocks after the last take, so it never meets a pending
write. A core reset clears both entries and the pending write. The bench
covers the boundary with every gap from 0 to 40 clocks and with
back-to-back bursts and gaps of 0 to 5 clocks in all four symbol phases,
and phase 0 followed by phase 0 with 0, 1 and 2 empty clocks and with an
output stall at the boundary.

5.4 Decision schedule
---------------------

5.4.1 Group bus
~~~~~~~~~~~~~~~

The decision group has one bus set, driven by ``decision_memory`` in the
spine and decoded by each ``decision_slice`` against its own bank number. The
following table gives its nets.

=================== ===== ================================================
Net                 Bits  Use
=================== ===== ================================================
``bank_clear``      1     All banks write five null points
``access_valid``    1     One bank is read or written at this edge
``access_write``    1     The access is a write
``access_bank``     2     Bank of the access
``access_address``  9     Address of the access or of the clear
``part_load``       3     One-hot, part 0, 1 or 2 of a word is loaded
``part_bank``       2     Bank whose write buffer takes the part
``part_data``       10    Bits 9:0, 19:10 or 29:20 of the word
``point_valid``     1     A carrier is at S_A - 3
``point_bank``      2     Bank of its word
``point_position``  3     Its point in the word (0 to 4)
``chain_out``       6     Point code returned on the read chain
=================== ===== ================================================

With the clock, reset and test_mode, 44 decision nets cross the mouth of gap
g2 for D0 and D1 and the mouth of gap g3 for D2, before scan.

5.4.2 Reads and point chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word w (carriers 5 w to 5 w + 4) is read once per symbol, at the advance
edge that moves carrier 5 w from S_A - 5 to S_A - 4. The slice registers the
read data at the next rising edge and keeps the whole word. While a carrier
is at S_A - 3, the slice whose number matches ``point_bank`` ORs point
``point_position`` of its word onto its 6-bit chain, and every other slice
passes the chain on unchanged. The chain has no register stage and two
branches: D0 alone, and D1 into D2 with D1 farthest from the spine. The
branches meet in one OR in front of the code register, which takes the point
at S_A - 2, so the latency stays 25 clocks. The select is qualified by
``point_valid``, a reset register, so the chain carries no unknown after
reset.

5.4.3 Write parts and write issue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slicer hands a word over at an advance edge H. Part 0 (bits 9:0) crosses
at H, and parts 1 and 2 follow from a three-part queue in the controller,
one per clock, whether the pipeline advances or not. Each part is loaded
into its field of the addressed slice's write buffer, and the parts of two
words keep their order.

A buffered write is issued in the first clock after its part 2 in which no
decision bank is read and no clear runs, because one address bus cannot
carry a read and a write in one clock. Two reads never fall on consecutive
edges, so a write waits at most one clock. The controller holds one write
address, loaded at each handover. The only handovers less than five clocks
apart are words 1362 and 1363, which share address 454, so a pending write
never finds the address of another word in the register.

5.4.4 Worst case
~~~~~~~~~~~~~~~~

Inside a symbol, handovers are at least five clocks apart and those of one
bank at least 15. Part 2 crosses at H + 2, and the write is issued at H + 3,
or at H + 4 when a read falls at H + 3. The queue is empty at every
handover.

At a back-to-back symbol boundary (gap 0, no stall), word 1362 of bank 0 is
handed over at H, word 1363 of bank 1 two carriers later, and word 0 of the
next symbol (bank 0) five carriers after that. The following table gives the
worst case.

======= ================ =================================================
Edge    Part bus         Access bus
======= ================ =================================================
H       1362 part 0
H + 1   1362 part 1
H + 2   1363 part 0      Queue holds 1362 part 2, 1363 parts 1 and 2
H + 3   1362 part 2
H + 4   1363 part 1      1362 write, or a read
H + 5   1363 part 2      1362 write after a read at H + 4
H + 6                    1363 write, or a read
H + 7   Word 0 part 0    1363 write after a read at H + 6
======= ================ =================================================

Words 1362 and 1363 each wait at most five clocks from handover to write.
The queue holds at most three parts, and only from H + 2. A stall or a gap
between bursts only moves handovers further apart in clocks, while the
queue and the write issue still move every clock, so neither can raise these
figures. The write of word 1363 at H + 7 can fall on the edge at which the
handover of word 0 reloads the address register, and still takes the old
address.

5.4.5 Order and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No write buffer overflows. The next word of a bank arrives at least
15 clocks after the last inside a symbol, and seven clocks after word 1362
at the boundary, while every write is issued within five clocks of its
handover.

Word w of the previous symbol is read before word w of this symbol is
written. Carrier 5 w leaves S_A - 5 at the read edge, and the handover of
word w comes when carrier 5 w + 4 (6816 for w = 1363) leaves S_A + 9, at
least 15 advance edges later. The write follows the handover, and is issued
long before word w is read in the next symbol.

A clear starts only when the pipeline is empty, and the queue and a pending
write count as busy, so no write is left behind a clear. A core reset
empties the queue and drops a pending write, and the clear that follows
writes every address.

5.5 Interpolator window
-----------------------

The interpolator needs position m + TAPS/2, which is carrier k - f +
3 TAPS/2, before it can finish carrier k, so the carrier data waits
3 TAPS/2 clocks for the window. Because 6,817 = 3 x 2272 + 1, position 0 of
the next symbol can enter the window one clock after position 2272, while
the last carriers of the old symbol are still being interpolated. The window
is therefore TAPS + 1 positions deep. Each tap selects its position from the
carrier index and the number of next-symbol positions that have entered the
window (0 to TAPS/2), and the edge rule is applied after the select. The
number, rather than a flag, is needed because with a gap of 1 to 11 clocks
between bursts fewer next-symbol positions have entered when the same old
carrier is interpolated. The bench sweeps every gap from 0 to 12 clocks.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks. Both shift at 25 MHz in scan shift, as the
following table gives.

============ =========== ============ ============ =========================
Clock        Port        func period  shift period Relation
============ =========== ============ ============ =========================
``clk``      clk         13.333 ns    40 ns
``ring_clk`` ring_clk    80 ns        40 ns        Asynchronous to clk
============ =========== ============ ============ =========================

The modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift``
(scan_en = 1, test_mode = 1). Clock gates are sky130_fd_sc_hd__sdlclkp cells
behind the ``clock_gate`` wrapper, on the pipeline advance enable, the window
shift, the register file, the bank capture registers and the slices' write
buffers. Their test enable is tied to test_mode.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a
``reset_synchronizer`` in its own domain, so the internal reset ends at the
second edge of the domain's clock after the port rises. In test mode the
port drives the reset directly.

A core reset alone clears the pipeline, the register file and the status
except ``FRAME_ERROR``, which the ring node keeps, and then starts a clear of
all eight banks. ``fft_ready`` and ``dm_valid`` are low from the assertion
until the clear ends. From the assertion on, the ring keeps forwarding frames
and answers every access frame to this node with the not-ready answer, and
starts no access, until the core-ready level has crossed after the clear.

A ring reset alone clears the ring node only. The core keeps its
configuration and keeps streaming. ``ring_dout_valid`` is low while the ring
node is in reset.

6.3 Crossings
-------------

Two things cross between the domains: the register access and a core-ready
level. The ring node holds address, data and direction stable and raises a
request. The core side sees the request through a two-stage
``synchronizer``, performs the access, and raises an acknowledge that returns
through a second synchronizer with the read data held. The handshake is
four-phase, so a reset of either side returns both to idle.

The held words (address, data and direction on the ring side, read data on
the core side) take no reset. The ring side loads its words only while
request and acknowledge are both low, and the core side loads the read data
only while the acknowledge is low, in the access itself. A reset of one side
therefore never hands the other a cleared or half-changed word, and an
access cut by either reset is done whole or not at all. A request that is
still raised when the core leaves reset is served when the clear after the
reset ends, so the read data stays still until the ring node has finished
with an acknowledge that the reset cut short.

The core-ready level (core out of reset and the clear after the reset
ended) and the ring frame error flag cross through their own synchronizers.
The ring copy of the core-ready level is also reset while the level is low,
so the node sees a core reset at once.

6.4 Clock trees and scan
------------------------

Each clock has one tree. The tree builder lays a tree out as an H-tree
over its sinks' bounding box, which here covers macros and the notch, and
moves each buffer that falls on a macro to the macro's edge; in run 012
the buffers stood a median of 430 um from their loads, many in the strips
at the die's edges. A register that the builder leaves on a trunk net,
beside two or more of its buffers, joins the leaf below that trunk whose
driver lies nearest to it, so that it is not clocked a level or more
early; in run 028 such a dm_ready port register arrived 0.362 ns before
the port registers' mean. After the builder, every buffer of the tree is moved
to the centre of the loads it drives, leaves first and each level above
them next, and the builder's delay chains, sized for its own layout, are
removed. The branches are then balanced again from measured arrivals: a
branch is a clock gate with everything under it, or the leaf buffer of
registers that no gate clocks, and a branch whose mean arrival lies more
than 0.10 ns before the latest branch of its clock gets a delay cell in
front of its input, a pass at a time, never where it would delay a later
branch below it (``flow/scripts/clock_embed.tcl``). The SRAM clock pins
are taken off the clock before the tree is built. Each clk0 is joined
afterwards to the net that clocks its capture register's gate, behind any
delay that the gate got. Port 1 is never enabled (csb1 is tied high), so
clk1 carries no timing and joins the ungated clk net at the clock gate
nearest to it. It lies at the macro's far corner from clk0, and on clk0's
net it made the net cross or round the macro (run 015). A sky130_fd_sc_hd__clkbuf_16 sits at each clock pin and drives
the wire to the root, because the port's own driver cannot. ``scan_en`` and
``test_mode`` are buffered as trees under a fanout limit of 24.

Every flip-flop is a scan flop. After global placement the flops are
stitched in order of position into eight chains on ``clk`` and one on
``ring_clk``, so no chain crosses a domain and no lockup latch is needed.
The last flop of a chain is never the first stage of a synchronizer, and
it is taken from the flops behind a clock gate, which the tree brings in
near the mean arrival, because it is timed against the budget of its
``scan_out`` port. ``scan_en`` and ``test_mode`` are buffered as trees
under a fanout limit of 24, and hold is repaired on the shift paths as
well.

The following table gives the chains.

======= ========== ================ =====================================
Chain   Clock      Ports            Length
======= ========== ================ =====================================
0 to 7  clk        scan_in[0..7]    At most 600 flops, equal within one
8       ring_clk   scan_in[8]       Every ring_clk flop
======= ========== ================ =====================================

7 Latency and throughput
========================

Throughput is one carrier per clock, 6,817 clocks per symbol, at any tap
count. The latency from the input transfer of a carrier to its output
transfer is 3 TAPS / 2 + 16 clocks while ``dm_ready`` stays high. The
following table gives the budget at TAPS = 6, the built tap count.

========================================================= ========
Step                                                      Clocks
========================================================= ========
Input buffer                                              1
Look-ahead to position m + TAPS/2 (3 TAPS/2 carriers)     9
Pilot estimate and time filter into the window            3
Interpolator multiply and sum                             3
Canceller look-ahead of one carrier                       1
Rebuild, sum and subtract                                 4
Equalizer multiply, scale and saturate                    3
Output buffer                                             1
Total                                                     25
========================================================= ========

Each tap pair adds three clocks of look-ahead, so TAPS = 8 gives 28 clocks
and TAPS = 10 gives 31 clocks against the limit of 32.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an L: a bounding box of 1.3:1, wider than tall, without its
south-east quarter, which holds the deinterleaver's memories. On the row and
site grid the bounding box is 2,368.24 x 1,822.4 um and the notch is the
quarter from (1,184.12, 0) to (2,368.24, 911.2). The notch is a placement
blockage and a routing obstruction on met1 to met5, with no power grid.

Utilization is the standard-cell area (logic, scan flops and clock gates, no
taps or fill) over the area of the L less the macro footprints. The target
at the start is 45%.

The outline is fixed at RTL freeze from the measured cell area. The placed
design at the freeze holds 431,966 um2 of standard cells (port and repair
buffers included) beside 2,276,308 um2 of macros, and the L is three
quarters of its bounding box, so 45% gives the outline in the following
table.

============================== ======================== ===================
Figure                         Derivation               Value
============================== ======================== ===================
Free area                      431,966 / 0.45           959,923 um2
L area                         free area + macros       3,236,231 um2
Bounding box area              L area / 0.75            4,314,975 um2
Bounding box                   1.3:1                    2,368.4 x 1,821.9 um
North half                     height / 2               910.9 um
Two macro rows with channel    2 x 416.5 + 40 + 2 x 17  907.1 um
============================== ======================== ===================

The last row is the arrangement of the trial floorplan, with a 40 um channel
and 17 um strips. The arrangement below keeps the outline and divides the
78.1 um that the north half leaves beside two macros differently.

8.2 Slots
---------

The macros (683.1 x 416.54 um each) fit in exactly eight slots: column A of
four at the west edge, and columns B and C of two each in the north half. A
quarter is 1,184.12 um wide and holds one macro across, so every
arrangement without rotation reduces to these slots. The spine runs between
columns A and B (x 692.3 to 952.84) from the north edge down into the
south-west strip beside the notch (x 692.3 to 1,184.12, y 0 to 911.2), so
the logic is one connected region.

The following table gives the slots. Each macro faces its port-0 data pins
into the gap that carries its group's buses, and the port-0 control pins of
column A face the spine.

====== ====== ======================== =========== ===================== ===================
Bank   Column Lower-left corner (um)   Orientation Port-0 data pins face Port-0 control pins
====== ====== ======================== =========== ===================== ===================
E4     A      (9.20, 1,392.41)         MY          gap g1                spine
D0     A      (9.20, 943.91)           MY          gap g2                spine
D1     A      (9.20, 467.81)           R180        gap g2                spine
D2     A      (9.20, 12.41)            R180        gap g3                spine
E2     B      (952.84, 1,392.41)       R0          B/C channel           spine
E3     B      (952.84, 923.21)         MX          B/C channel           spine
E0     C      (1,675.94, 1,392.41)     R0          B/C channel           B/C gap
E1     C      (1,675.94, 923.21)       MX          B/C channel           B/C gap
====== ====== ======================== =========== ===================== ===================

8.3 Free space
--------------

The slots leave a fixed amount of free space, derived in the following
table. Only its division into strips, gaps and the spine is a choice.

================================ ============================ ============ ==========================================
Figure                           Derivation                   Value        Division
================================ ============================ ============ ==========================================
Free width in the north half     2,368.24 - 3 x 683.1         318.94 um    strips 9.2 and 9.2, spine 260.54, B/C gap 40
Free height in columns B and C   911.2 - 2 x 416.54           78.12 um     strips 13.45 and 12.01, B/C channel 52.66
Free height in column A          1,822.4 - 4 x 416.54         156.24 um    strips 13.45 and 12.41, gaps 31.96, 59.56, 38.86
Strip beside the south-west pair 1,184.12 - 692.3             491.82 um    south part of the spine
================================ ============================ ============ ==========================================

The SRAM LEF obstructs met1 to met4 over nearly all of the macro, so no net
crosses a macro. Every net between a bank of columns B or C and the spine
therefore runs on met1 and met3 in one channel, and every net of a column A
bank leaves through the gap or strip that its pins face.

8.4 Top-edge grid and channel widths
------------------------------------

Each macro's top edge must lie 0.8 to 1.5 um above a multiple of 6.9 um.
The macro placement script and the floorplan target script reject any other
slot. Because 416.54 = 60 x 6.9 + 2.54, the gap between two stacked macros
is 6.9 k - 2.54 um within 0.7 um, so it comes in the steps of the following
table.

====== ================= =============================
Step   Gap (um)          Used for
====== ================= =============================
k = 5  31.3 to 32.7      gap g1 (31.96 um)
k = 6  38.2 to 39.6      gap g3 (38.86 um)
k = 7  45.1 to 46.5
k = 8  52.0 to 53.4      B/C channel (52.66 um)
k = 9  58.9 to 60.3      gap g2 (59.56 um)
====== ================= =============================

The B/C channel is 52.66 um because the 58.9 um step does not fit on the
grid at a height of 1,822.4 um. With a strip of at least 9 um at the north
edge, the highest top edge of the upper row is 262 x 6.9 + 1.5 = 1,809.3 um
(1,808.95 um is used). With a strip of at least 9 um above the notch, the
lower row's top edge must be at least 911.2 + 9 + 416.54 = 1,336.74 um, and
the lowest allowed one is 194 x 6.9 + 0.8 = 1,339.4 um (1,339.75 um is
used). The channel between them is 52.66 um. One more grid step would leave
6.2 to 6.9 um at the north edge or 4.8 to 5.5 um above the notch.

8.5 Channels and their buses
----------------------------

The banks of a group share one bus set (section 5.2), so a channel carries
one set of each group that has banks behind it. The following table gives
what each channel carries.

=========== ==================== ========== =============================================
Channel     Between              Width (um) Carries
=========== ==================== ========== =============================================
g1          E4 and D0            31.96      Estimate bus set (E4)
g2          D0 and D1            59.56      Decision bus set (D0, D1)
g3          D1 and D2            38.86      Decision bus set (D2), FFT stream, clk and rst_n (44 nets)
B/C channel E2, E0 and E3, E1    52.66      Estimate bus set (E0 to E3)
B/C gap     E2, E3 and E0, E1    40.00      Port-0 control pins of E0 and E1
=========== ==================== ========== =============================================

The bank slices (``u_estimate_memory.g_bank[b].u_slice`` and
``u_decision_memory.g_bank[b].u_slice``) are placed in the gap in front of
their port-0 pins, and the read chain (``chain_out``) runs from the slice
farthest from the spine toward it. Each bus set is narrowed by time: the
estimate write data crosses in two 14-bit parts and the decision write data
in three 10-bit parts, and the decision read chain carries one 6-bit point.
The estimate read chain stays 28 bits wide.

Channels narrower than 100 um carry soft placement blockages, except over
the port-0 pins of each bank and 10 um beyond them, where the slices sit.
In those slice zones three rows in four are blocked, because the slices take
about a tenth of a zone, and with the zones open the placer filled the
channel mouths with the spine's own logic (run 009). The grid drops rails
and taps within 2 um of a macro, so every row that reaches into that halo
is blocked as well, on to the outline beside a tie strip.

Three rows in four of a slice zone left the global placer too little room
for the slices, and it put most of each slice in the spine, so the
macro's full-width pins crossed the channel (run 013). After global
placement the fence stage therefore moves every slice under its pins and
opens the zone's blocked rows. A slice holds its named cells and every
unnamed cell whose outputs reach only that slice, or whose inputs come only
from it, over nets of at most 40 pins. A cell on a macro pin goes to the
mean position of its pins along the edge, every other member to the mean
of its members, and all of them to the first rows outside the edge, from
where the legalizer spreads them. On run 013's placement a global route
alone overflowed by 10,226 as placed, by 17,309 with all eight slices under
their pins, and by 8,344 with the D1 and D2 slices left in the spine. The
two decision slices did not fit together into the 31.96 um gap g3 of that
arrangement. Column A was therefore rearranged so that gap g2, between D0
and D1, is the 59.56 um gap and holds both of their slices, gap g1 holds
the E4 slice alone and gap g3 the D2 slice. The decision buses then stay
beside the south-west strip, where the decision logic sits, and leave the
north spine to the estimate group and the interpolator.

The FFT stream, ``clk`` and ``rst_n`` enter at gap g3, the column A gap
with the least bank traffic. Up to run 017 they entered at gap g2, whose
mouth carried 120 nets on 154 usable tracks in run 015. In run 017 its
horizontal overflow pushed 163 edges of detours over D1 and 36 into the
gap itself. With the 44 port nets moved to gap g3 (run 018), D1 kept 52
and gap g2 none, while the total overflow fell only from 932 to 912, and
the spine's junction now held most of what was left.

In that junction, the spine between y = 1,290 and 1,370 um below the
mouths of gap g1 and the B/C channel, most tiles lacked one or two
vertical tracks, and the spine's own short nets detoured over D0 and E3.
The global router therefore holds back a tenth of met2 instead of a fifth,
and clock nets take met1 to met4 like signals instead of met3 and met4,
where they had shared gap g2's met3 tracks with the bank buses. On run
018's clock-tree database a global route alone overflowed by 912 with the
former settings and by 408 with these, with 37 edges left in the junction.

The detailed route of run 019 still ended most of its iterations with the
spine's short nets in conflict at the mouth of gap g1, where the cells
filled up to 83% of a 50 um square at the placer's target density of
0.70. The target is 0.62, close above the 58% of the spine and the
south-west strip that the cells need: in run 020 the first five
iterations of the detailed route ended with 1,051 violations against
2,115.

A net whose loads sit in the slices of two gaps, such as a decision bus
net with loads in gaps g2 and g3, gets a buffer at each gap's mouth for
the loads in that gap, placed in the spine 8 um from the macro edge and
halfway up the gap. Without them the net's tree crossed the macro between
the gaps, and in run 016 eleven such nets crossed D1 in the global route
(674 overflowing edges); with them none did (run 017).

No band of the spine is thinned. Run 012 blocked two rows in three
between y = 1,250 and 1,460 um, the stretch between the mouths of gap g1
and the B/C channel, where about 1,200 of the spine's 1,371 vertical
overflowing edges had lain in run 011. It overflowed by 23,963 against
18,713 for run 011's probe without it, its wire length grew by 22%, and
the spine's vertical overflow stayed where it was, so run 013 took the band
out again.

The detailed placement has a density screen (``screen_box`` and the
settings after it, ``density_screen`` in ``flow/scripts/legalize.tcl``):
where the cells of a 20 um square cover more than 75% of its rows, each
keeps one free site on either side. It is off. Over the whole die it
raised the global-route overflow from 222 to 331 at 75% and 350 at 85%,
and in a box over the spine below the B/C channel's mouth, where run 028
left 143 of sign-off's 148 routing items, the first detailed route left
375 violations in the box (run 030).

The LEF leaves a 0.62 um ring of met1 and met2 inside each macro edge
without obstruction, so met1 and met2 are obstructed over the whole macro
to keep the router off that ring. Every SRAM pin is on met3 or met4.

8.6 Tie strips
--------------

Port 1 of each macro is tied off, and its tied pins (csb1 and addr1[2:6] on
the right edge, addr1[0:1] on the top edge, addr1[7:8] on the bottom edge)
must be reached from outside the macro. A macro side within 14 um of the
die edge or the notch therefore keeps a tie strip of at least 9 um, under a
hard placement blockage, with one tie cell fixed beside each tied pin. The
strips are cut to what the tied pins of an edge need: 9.2 um at the west
and east edges, where six pins lie, 13.45 um at the north edge, 12.41 um at
the south edge and 12.01 um above the notch, where two pins lie.

The hard blockages are cut round the fixed tie cells and taps, which
leaves a blocked sliver of one site on each side of a tie cell. The final
stage removes every blockage narrower than 1 um before it places filler.
Left empty, those sites broke the n-well: on run 015's routed database the
final stage with the slivers removed took the DRC markers from 4,927 to
4,700 (nwell.2a from 227 to none) and the pieces of VDD in LVS from 96 to
11, the smallest now a tie cell in the strip south of D2.

The rows in the 9.2 um strips are 6.9 um long, and tapcell places no tap in
them. Each tie cell there therefore gets a tap of its own on the same row,
one padding site away. The floorplan trial of the strips (run 008) gives
the figures of the following table, counted in the floorplan database of
05b29eb. Every tied pin has its tie cell inside its own strip, and
check_placement finds the fixed cells of the floorplan legal. Routing of
the tie nets has not been checked.

=================== ============ =========== ========== ======
Strips              Width (um)   Tied pins   Tie cells  Taps
=================== ============ =========== ========== ======
West of each A bank 9.20         6 each      6 each     6 each
East of E0 and E1   9.20         6 each      6 each     6 each
North of E4         13.45        2           2          150
North of E2 and E0  13.45        2 each      2 each     147 each
South of D2         12.41        2           2          125
South of E3         12.01        2           2          66
South of E1         12.01        2           2          98
=================== ============ =========== ========== ======

8.7 Channel table
-----------------

The channel table is made by ``flow/channel_table.py`` from a database and
the flow's settings. It finds the channels from the macro boxes (every gap
narrower than 100 um, and every tie strip) and cuts each one at its mouth
into the spine and, where pieces of a channel meet across another gap, at
the middle of that gap. A gap that ends within 14 um of the outline is
taken on through the tie strip to the outline, so that the ports at its
end count as inside it. ``make -C flow channels`` runs the script on the
placed design, with the guides of the global route once they exist.

A signal net crosses a cut when it has a pin inside the channel on one side
of the cut and a pin anywhere on the other side. A cell pin is taken at the
cell centre, and a macro pin just outside the macro edge that it lies on.
Inside means within one of the channel's own pieces, not where it crosses
another gap. A net that passes through a channel without a pin in it is not
counted, but the guide count includes it.

A track of a layer that runs along the channel is free when a wire of the
layer's width, with its spacing, passes the cut line clear of the rails,
the power straps and via stacks, the routing obstructions and the macros.
The usable tracks are the free tracks less the flow's layer adjustment for
the global router (met1 0.30, met2 0.10, met3 0.05, met4 0.05), rounded
down. The load is the number of nets over the usable tracks, and a cut
above 70% is listed below the table. With a guide file of the global route,
the table also gives the nets per layer that have a guide box spanning the
cut line inside the channel. The router's tiles are 6.9 um square, so a
tile that straddles a channel edge counts as inside.

The following table comes from the placed database of run 028 (the
mended RTL of b75f15c, placed as in run 027), after the bank slices were
moved under their pins, scan stitching and timing repair, with the guides
of its global route. In it, gap D0/E4 is g1, D0/D1 is g2, D1/D2 is g3, gap
E2/E3 E0/E1 is the B/C channel and gap E1/E3 E0/E2 is the B/C gap.

====================== ========== =============== ==== ======================= ====== ==== ================
Channel                Width (um) Cut (um)        Nets Free/usable tracks      Usable Load Guide nets
====================== ========== =============== ==== ======================= ====== ==== ================
gap D0/E4              31.96      mouth x 692.30  67   met1 71/49, met3 34/32  81     83%  met1 56, met3 35
gap E2/E3 E0/E1        52.66      mouth x 952.84  110  met1 118/82, met3 76/72 154    71%  met1 87, met3 54
gap E2/E3 E0/E1        52.66      joint x 1655.94 75   met1 117/81, met3 78/74 155    48%  met1 55, met3 29
gap D0/D1              59.56      mouth x 692.30  67   met1 132/92, met3 66/62 154    44%  met1 85, met3 47
gap D1/D2              38.86      mouth x 692.30  80   met1 87/60, met3 42/39  99     81%  met1 73, met3 43
gap E1/E3 E0/E2        40.00      joint y 1366.08 9    met2 87/78, met4 38/36  114    8%   met2 42, met4 3
strip north E4         13.45      mouth x 692.30  1    met1 30/21, met3 15/14  35     3%   met1 2, met3 1
strip north E2 E0      13.45      mouth x 952.84  1    met1 30/21, met3 19/18  39     3%   met1 19, met3 6
strip north E2 E0      13.45      joint x 1655.94 1    met1 30/21, met3 20/19  40     2%   met1 12, met3 5
strip south E3 E1      12.01      mouth x 1184.12 18   met1 28/19, met3 16/15  34     53%  met1 19, met3 17
strip south E3 E1      12.01      joint x 1655.94 1    met1 26/18, met3 17/16  34     3%   met1 7, met3 6
strip south D2         12.41      mouth x 692.30  1    met1 29/20, met3 14/13  33     3%   met1 3, met3 2
strip east E1 E0       9.20       joint y 1366.08 0    met2 20/18, met4 10/9   27     0%   met2 1, met4 0
strip west D2 D1 D0 E4 9.20       joint y 448.38  0    met2 20/18, met4 10/9   27     0%   met2 21, met4 6
strip west D2 D1 D0 E4 9.20       joint y 914.13  0    met2 20/18, met4 10/9   27     0%   met2 3, met4 0
strip west D2 D1 D0 E4 9.20       joint y 1376.43 0    met2 20/18, met4 10/9   27     0%   met2 3, met4 1
====================== ========== =============== ==== ======================= ====== ==== ================

Gap g1 (83%), gap g3 (81%) and the B/C channel's mouth (71%) are over the
70% line (run 021, on the RTL before the mends of b75f15c: 80%, 85% and
62%). Gap g3 carries the D2 slice, the decision bus set to it and the 44
nets of the FFT stream, ``clk`` and ``rst_n``, gap g1 the estimate bus set
with its 28-bit read chain in 31.96 um. The B/C channel's mouth carries
110 nets (run 021: 95); the nets that were added were not listed one by
one. Gap g2, which carried the FFT stream up to run 017, is at 44% (run
015: 78%). A probe with D0 moved down and D1 up by 6.9 um (gaps of 38.86,
45.76 and 45.76 um) put g1 at 66%, g2 at 55% and g3 at 70%, but its
global route and first detailed-route iterations were no better, so the
flow keeps the gaps (run 021). Run 008's table on the frozen netlist,
with the slices in the spine, counted 265 nets there and 253 at the mouth
of gap g1. The demapper pins on the notch's north inner edge lie in the
strip above the notch, so that strip carries 18 nets at its mouth (53%).

8.8 Pins and power grid
-----------------------

Pins follow the neighbours. The FFT stream, ``clk`` and ``rst_n`` are on
the west edge at gap g3, beside the D2 slice. The demapper stream is on
the notch's west inner edge and the west end of its north inner edge,
next to the elbow. The ring, scan and test ports are on the north edge at
the top of the spine. Signal and clock nets route on met1 to met4. The
power grid uses met1 rails (0.48 um, one per 2.72 um row), met4 straps of
1.6 um every 54.28 um for each net, so that a VDD or VSS strap stands
every 27.14 um, and met5 straps, with a macro grid from the SRAMs' met4
vccd1 and vssd1 pins to met5.

Up to run 014 a met4 strap stood every 13.57 um. In the 260.5 um wide
north spine those 19 straps and the via stacks that join them to the rails
blocked about a fifth of the vertical tracks, where the global route of
run 013 overflowed, while the static IR drop was 0.24% against the
specification's 3%. With every second pair of straps removed from run 013's
placed database, a global route alone overflowed by 8,305 against 10,226,
and the met4 resource rose from 97,555 to 106,544 edges.

A pin on a horizontal edge keeps clear of every met4 strap by the pin
layer's spacing. Where a strap crosses the rail at the edge, its via stack
puts a pad on every layer below it, and in run 021 the met2 pin
``scan_in[1]`` sat on the pad of the VSS strap at x = 827.77 um, a short
in sign-off's routing and LVS checks. The pins after a strap move on by
whole pitches, and the north group spans x = 778 to 868 um so that its 40
pins at 1.84 um fit round the three straps that cross it.

The row whose bottom edge lies on the notch's top edge is cut back to the
notch's west end. pdngen drops the rail on that edge under the notch
obstruction, so cells in that row east of the elbow would have no VDD rail.

8.9 SRAM views
--------------

The flow reads a copy of the kit's SRAM LEF, derived at build time from the
file in the PDK by the flow Makefile, and no LEF is kept in the repository.
The kit's LEF gives the inputs no antenna gate area, so a net into an SRAM
could break the antenna rule in the GDS while the router's antenna check
passes. The copy adds ``ANTENNAGATEAREA 0.06 ;`` to every input pin, as the
sky130hd notes of the sign-off command's closing help ask. The value is the
gate area of a small cell and is not taken from the SRAM layout.

8.10 Routing stages
-------------------

Signal and clock nets route on met1 to met4 (section 8.8); the macros
obstruct met1 to met4, so every net runs in the channels of section 8.5.
Every physical stage runs at twelve threads and the ECO stage at three,
whatever the environment sets, so that a build runs at the count of the
recorded run. The clock-tree stage names the SRAM clock buffers in order
of their nets' names: in order of the nets' handles, which follow the
session's memory layout, the names went to other nets in another build
folder, and the first global route then ended at an overflow of 325
instead of 329 from the same files at the same thread count.

1. Global route of all nets (``flow/scripts/global_route.tcl``). To keep
   its overflow low the router sends some nets far round the macros, clock
   nets among them: in run 021 the interpolator's advance-clock root took a
   3.9 mm guide for 0.9 mm of pins' half perimeter, and that net and one of
   the ring clock set the hold, removal, clock-slew and port-skew misses.
   At an overflow of at most 400 (``flow/route_limits.tcl``)
   repair_design, then setup and hold repair run on global-route
   parasitics with the router outside its incremental mode; after each,
   the legalizer places the new and resized cells and the router reroutes
   the nets that moved, incrementally and with its congestion allowance
   on. In run 024 this took the estimate from WNS -5.707 ns to -2.510 ns
   and the overflow from 272 to 423. Antennas are then repaired on the
   guides' wires: diodes beside the sinks and jumpers on a higher layer,
   legalized and rerouted in the same way (run 031: 706 diodes and 97
   jumpers; overflow 456 before, 604 after).
2. The clock nets are then routed alone, and each clock net whose guide is
   more than 100 um shorter that way takes that guide
   (``flow/scripts/merge_guides.py``). Routed alone, no clock net of run
   021's tree was more than 424 um longer than its pins' half perimeter,
   against 12 nets over 500 um in the route of all nets. The detailed
   router then makes room for the clock nets where they cross
   congested tiles.
3. Detailed route, bounded at 19 iterations (``flow/route_limits.tcl``).
   It makes no antenna pass of its own (``antenna_passes`` is 0): a
   route after a repair in that session starts again from a rip-up of
   every net (2 h 05 min in run 028).
4. Routed repair (``flow/scripts/route_repair.tcl``). The slow and fast
   corners are extracted, each in a session of its own. The setup miss
   comes from detours that the global-route stage makes: each repair
   there is followed by an incremental reroute of the nets whose cells
   moved, which sends them round the channels that the first route had
   filled, most of them estimate read-chain nets. Setup is repaired on
   the extracted parasitics by sizing gates up alone (no buffer, pin
   swap, clone or removal), so that every net keeps its pins. Hold is
   then repaired with delay buffers at the flow's hold margin of 0.05 ns,
   with scan_en released; each endpoint that the resizer leaves under the
   margin and whose setup slack is at least 2 ns gets a ``dlygate4sd3_1``
   in front of it, since the resizer takes back a buffer after which its
   driver's slew rises by more than a fifth. The new and resized cells are
   legalized with every other cell locked. Each net on the worst path of
   a failing endpoint whose guides are at least 200 um longer than in the
   first global route takes its first-route guides back and loses its
   wires; a pin that the repairs moved out of them is joined to them by a
   patch of guides. Only the nets that the buffers made or split are
   routed globally. The global router also routes again every net that a
   resizer move marked, tried moves that were taken back among them, so
   every other net's guides are saved before that route and put back
   after it (``flow/scripts/reroute.tcl``, which the ECO stage uses too).
   The detailed route then runs from the database's wires and takes each
   net without wires within its guides.
5. Antenna stage (``flow/scripts/route_antennas.tcl``): the repair
   places diodes on the detailed route with every wire kept, and one
   detailed route of up to 20 iterations, in that session and from the
   wires, joins them and works on the violations left.
6. Final: the hard blockages of one row or less are removed, then fill,
   supply connection and GDS.

9 Derivation of the main sizes
==============================

The table gives the figures from which the sizes follow.

=============================== ================================ ============
Size                            Derivation                       Value
=============================== ================================ ============
Pilot positions                 6816 / 3 + 1                     2,273
Estimate words per bank         ceil(2273 / 5)                   455
Decision words                  ceil(6817 / 5)                   1,364
Decision words per bank         ceil(1364 / 3)                   455
Estimate bits                   2 x 14                           28
Bank read interval              3 clocks x 5 banks               15 clocks
Boundary slot shift             6817 - 15 x 454                  7 clocks
Window depth                    TAPS + 1                         7 at TAPS 6
Look-ahead                      3 TAPS / 2                       9 clocks
E_ls range                      3 x 2048                         14 bits
B range                         2 x 2^14 x 1365 / 2^10           17 bits
Read half cycle                 13.333 / 2                       6.67 ns
=============================== ================================ ============

The read half cycle is what remains for the macro access, the capture
register's setup, uncertainty and skew, so the capture registers sit beside
the macro pins and the macro clock pins are balanced with them.

The tap count is the sizing parameter. The plan's 37,000 placed cells rest
on 32,800 cells at synthesis with TAPS = 8. The synthesized counts below
come from the flow's synthesis settings (ABC with its area script, no adder
map) on the RTL at the commit that set TAPS = 6. Every count is over the
plan, so the smallest, TAPS = 6, is the one nearest 37,000 placed cells.
The latency budget holds at every tap count.

========== =================== ========================= =================
TAPS       Synthesized cells   Standard-cell area (um2)  Latency (clocks)
========== =================== ========================= =================
6          53,685              346,800                   25
8          59,113              380,400                   28
10         66,490              421,300                   31
========== =================== ========================= =================

The canceller (about 14,700 cells) and the equalizer (about 7,400) are
about 1.5 times their plan estimates, because each carrier takes twelve
real 12 x 17 products in the canceller and four 16 x 15 products and two
squares in the equalizer every clock.

From run 012 the flow maps the full adders of the multipliers' carry-save
trees to the kit's full-adder cells (``flow/synth.tcl``). The function is
the same; the netlist has 37,550 cells and 330,729 um2 of standard cells
at TAPS = 6, against 55,284 cells and 354,181 um2 before, and about a
quarter fewer nets. The extraction would also turn the time filter's and
the slicer's sums into ripple chains of full adders, so those two units
are left out of it.

10 ECO revision
===============

10.1 Null rule
--------------

The ECO revision changes the slicer's write path into the decision banks
and nothing else. The host sets a 4-bit null threshold t in ``THRESHOLD``
(interface specification, section 5.5). Full scale of P (section 3.8) is
2^30, the range of its 30 bits, so a carrier is weak when P < 2^(30 - t).
This holds exactly when bits 29 down to 30 - t of P are all zero, which
makes the compare a test of at most 15 bits. A weak data or TPS carrier
stores the null code 6'b100_100 in place of the code of section 3.9.
Pilots store the null code in both revisions. The next symbol's rebuild
(section 3.6) then gives D' = 0 for the carrier, so the canceller builds no
tail from an unreliable point in a deep channel notch.

The following table gives the rule for all sixteen codes.

======== ================== ==========================================
t        Weak when          Bits of P that are all zero
======== ================== ==========================================
0        P < 2^30           None tested, every carrier is weak
1        P < 2^29           29
2 to 14  P < 2^(30 - t)     29 down to 30 - t
15       P < 2^15           29 down to 15
======== ================== ==========================================

Note that P stays below 2^27 with the reset coefficients. Their taps are
non-negative and sum to 1.0, so no component of H exceeds the 6,144 of an
estimate (section 3.3), and 2 x 6,144^2 < 2^27. Codes 0 to 3 then all null
every carrier. Coefficients that overshoot can take H to its 15-bit limit
and P up to 2^29.

10.2 Reset value
----------------

No code leaves the ECO revision working as the base revision, because even
t = 15 nulls every carrier with P < 2^15, and P = 0 wherever the estimate
is still zero. The reset value is 15, the code that nulls the fewest
carriers. At reset the ECO revision therefore differs from the base
revision in two cases:

1. The first three symbols after a clear, where positions that have not
   yet held a scattered pilot give H = 0. The base revision stores the
   outer point for such a carrier, since Z = 0 and T = 0 meet every
   threshold of section 3.9, and the ECO revision stores the null code.
2. A channel whose P stays below 2^15 at every carrier, about 45 dB under
   full scale. Every data and TPS carrier is then weak, and the canceller
   rebuilds the pilots alone. The host sets t to suit the received level.

10.3 Direct setting
-------------------

t is a direct setting, not a shadow. Its four flops are the only flops
that the ECO adds, and a shadow would need a second four at the slicer,
loaded at each committed start. A symbol that is decided with two
thresholds is harmless, because its decisions are read only by the next
symbol's rebuild, which takes each stored point as it finds it. A
``THRESHOLD`` write is therefore never held by a committed start in
flight, and it takes effect within a symbol.

The threshold is sampled for each carrier as its P moves from stage
S_A + 4 into the slicer at an advance. A write applies to every carrier
that makes that move after the write has completed, across a symbol start
too. The interface specification gives the carrier from which a write
applies during a stall and between bursts.

10.4 Implementation
-------------------

The change is written as a netlist ECO would add it to the routed base
revision. The slicer decodes t into a mask of bits 29 to 15 (bit 29 - j
is tested when t > j), ANDs it with P at stage S_A + 4, and gives a weak
carrier the scattered pilot class as it enters the class flops. These
flops already carry the class to the decision at stage S_A + 9, where a
pilot class selects the null code, so the rule adds no pipeline flop. The
register file adds the four flops of t on its existing clock gate
(``u_register_gate``) and write path, an address decode and the read-back.

The following table gives the added logic as written in the RTL.

========================= =================================== ============
Place                     Logic                               Flops
========================= =================================== ============
``slicer``                15-bit mask from t, AND, 15-input   0
                          NOR, 2-bit class select
``register_file``         Address decode, write enable,       4
                          read-back of bits 3:0
``boxelder``              Wiring of t                         0
========================= =================================== ============

The ECO revision's RTL and testbench are a patch on the base revision,
kept in the repository's ``eco`` folder together with the way it is
applied and checked.
