==================================================================
Boxelder-CE Channel Estimator and Echo Canceller: Interface
==================================================================

1 Overview
==========

The block ``boxelder`` has a carrier input stream from the FFT, a carrier
output stream to the demapper, an 8-bit configuration ring on its own clock,
and scan ports. Both streams are clocked by ``clk`` and use valid/ready
handshakes. Every output port is driven by a register, and no combinational
path runs from an input port to an output port.

2 Ports
=======

The following table lists every port.

==================== ===== ===== ========== ===================================
Port                 Dir   Width Clock      Function
==================== ===== ===== ========== ===================================
``clk``              in    1                Core clock, 75 MHz
``rst_n``            in    1     async      Core reset, active low
``fft_valid``        in    1     clk        Carrier offered
``fft_ready``        out   1     clk        Carrier taken when both are high
``fft_re``           in    12    clk        Real part, two's complement
``fft_im``           in    12    clk        Imaginary part, two's complement
``fft_index``        in    13    clk        Carrier index 0 to 6816
``fft_start``        in    1     clk        First carrier of a symbol
``dm_valid``         out   1     clk        Carrier offered
``dm_ready``         in    1     clk        Carrier taken when both are high
``dm_re``            out   16    clk        Z real part
``dm_im``            out   16    clk        Z imaginary part
``dm_csi``           out   12    clk        CSI, unsigned
``dm_index``         out   13    clk        Carrier index 0 to 6816
``dm_start``         out   1     clk        First carrier of a symbol
``dm_pilot``         out   1     clk        Not a data carrier
``ring_clk``         in    1                Ring clock, 12.5 MHz
``ring_rst_n``       in    1     async      Ring reset, active low
``ring_din``         in    8     ring_clk   Ring byte in
``ring_din_valid``   in    1     ring_clk   Ring byte in is valid
``ring_dout``        out   8     ring_clk   Ring byte out
``ring_dout_valid``  out   1     ring_clk   Ring byte out is valid
``scan_en``          in    1                Scan shift enable
``test_mode``        in    1                Test mode
``scan_in``          in    9     clk, ring  Chains 0 to 7 on clk, 8 on ring_clk
``scan_out``         out   9     clk, ring  Chains 0 to 7 on clk, 8 on ring_clk
==================== ===== ===== ========== ===================================

In functional mode ``scan_en`` and ``test_mode`` are low. ``scan_out`` is
low until the scan chains are inserted.

3 Streams
=========

3.1 Handshakes
--------------

A carrier moves on a rising edge of ``clk`` at which valid and ready are
both high. ``fft_ready`` and ``dm_valid`` are registers and do not depend on
``fft_valid`` or ``dm_ready`` in the same cycle. The output is held stable
while ``dm_valid`` is high and ``dm_ready`` is low.

3.2 Latency and throughput
--------------------------

A carrier taken at rising edge n leaves at rising edge n + 3 TAPS / 2 + 16
while ``dm_ready`` stays high and ``fft_valid`` stays high inside the burst.
At TAPS = 6, as built, the latency is 25 clocks. Back-to-back bursts leave
back to back, 6,817 clocks from one output symbol start to the next.

Under output stalls and input gaps the timing of every transfer follows
from the model below, which is driven by the transfers at the two ports
alone. The following table gives its parts.

=============== ============================= =====================================
Part            Capacity                      Content
=============== ============================= =====================================
Input buffer    2 carriers                    Carriers taken and not yet in the
                                              pipeline
Pipeline        3 TAPS / 2 + 14 places (23)   Each place holds a carrier or is empty
Output buffer   2 carriers                    Carriers out of the pipeline and not
                                              yet taken, the oldest on the port
=============== ============================= =====================================

A carrier joins the input buffer at the edge at which it is taken, unless
it is discarded (section 3.3).
``fft_ready`` is low in every clock in which the input buffer holds two
carriers, and otherwise high outside a reset or clear (section 3.4). The
pipeline moves by one place at every edge except when, in the clock before
the edge, the output buffer holds two carriers, or a burst is in progress
and the input buffer is empty. A burst is in progress from the clock after
its first carrier is taken to the clock in which its last carrier is taken.
At a move the oldest carrier of the input buffer enters the first place, or
an empty place enters when the input buffer is empty, and the carrier in the
last place, if there is one, joins the output buffer. ``dm_valid`` is high
while the output buffer holds a carrier, and the oldest leaves at the first
edge at which ``dm_ready`` is high.

At the built TAPS = 6 it follows that carrier k of a burst (its index), for
k from 1 to 6,793, leaves at the first edge with ``dm_ready`` high that is
at least two clocks after carrier k + 23 was taken and at least one clock
after carrier k - 1 left. A gap of g clocks with ``fft_valid`` low inside a
burst that flows at one carrier per clock therefore delays the 23 carriers
taken before it by g clocks.

A stall is counted at every rising edge at which ``dm_valid`` is high and
``dm_ready`` is low. When ``fft_valid`` stays high inside every burst, and
every burst either follows the previous one back to back or starts after
the last carrier of the previous one has left, a carrier taken at edge n
that leaves at edge m has a latency of 25 clocks plus the stalls counted at
edges n to m - 1, plus one clock if it took the second place of the input
buffer. Outside a pending clear, a carrier has taken the second place when
``fft_ready`` is low at the edge after its transfer. In a burst that flows
at one carrier per clock, stalls counted at edges c to c + s - 1 hold
``fft_ready`` low at edges c + 2 to c + s + 1. The carrier taken at edge
c + 1 takes the second place and is delayed by s clocks, although only
s - 1 stalls are counted from its own input edge on. Under these conditions
a carrier waits at most one clock beyond the stalls counted from its own
input edge on. The specification's limit of 32 clocks is met while
``dm_ready`` stays high and ``fft_valid`` has no gap inside a burst. Stalls
and gaps raise the latency beyond it, and the block cannot bound them.

3.3 Burst rules
---------------

The following table gives the outcome of each case at the input.

============================================== =====================================================================
Case                                           Outcome
============================================== =====================================================================
``fft_start`` high, no burst in progress       A new burst starts at this transfer, with this carrier as carrier 0
``fft_start`` low, no burst in progress        Carrier discarded, no output, no flag
``fft_start`` high inside a burst              ``ORDER`` set, carrier processed as the next one
``fft_index`` differs from the carrier count   ``ORDER`` set, carrier processed as the next one
``fft_valid`` low inside a burst               Pipeline held once the input buffer is empty, ``GAP`` set (section 5.4)
``fft_valid`` low between bursts               Pipeline advances and drains
============================================== =====================================================================

``dm_index`` is the block's own carrier count, ``dm_start`` is high for
carrier 0, and ``dm_pilot`` is high for scattered pilots, continual pilots
and TPS carriers.

3.4 Reset and clear at the ports
--------------------------------

From the assertion of ``rst_n`` until the clear that follows the reset has
ended, ``fft_ready`` and ``dm_valid`` are low. The internal reset ends at the
second ``clk`` edge after ``rst_n`` rises, and the clear then runs for 512
clocks. Counting the first ``clk`` edge after ``rst_n`` rises as edge 1,
``fft_ready`` is first high in the clock after edge 514, so the first
carrier can be taken at edge 515. Carriers before the next ``fft_start`` are
discarded.

A clear requested through ``COMMAND`` holds ``fft_ready`` low from the end of
the burst in progress. The clear waits until the output buffer is empty and
the burst's last decision word is written, five clocks after the first
advance that follows the last carrier's move into the output buffer, and
then runs for 512 clocks. With ``dm_ready`` high that advance is the next
edge, so ``fft_ready`` is high again in the clock after the 518th edge after
that move.

4 Configuration ring
====================

4.1 Frames
----------

The ring carries bytes with a valid bit from node to node, one ring clock
per node. A frame is four bytes with ``ring_din_valid`` high in consecutive
cycles. A frame starts with the first valid byte after a cycle without one,
or with the byte after a complete frame, so frames may follow each other
back to back. The following table gives the bytes of a frame.

======= ========= ======================================================
Byte    Bits      Content
======= ========= ======================================================
0       7:6       Operation: 00 write, 01 read, 10 fetch, 11 none
0       5:4       Answer, written by the addressed node; the host sends 00
0       3:0       Node address; this node is 4'h1
1       7:0       Register address
2       7:0       Data bits 15:8
3       7:0       Data bits 7:0
======= ========= ======================================================

The node forwards every byte to ``ring_dout`` one ring clock later. It
changes only frames addressed to it, and only as the following table gives.
A frame with fewer than four bytes sets the sticky ring frame error flag
and starts no access.

=========== ================================================== ======================= =====================
Operation   Condition                                          Answer in byte 0        Bytes 2 and 3
=========== ================================================== ======================= =====================
Write       Node idle and core ready                           01, access starts at    Forwarded
                                                               the end of the frame
Write       Access in progress, or core not ready              10, no access           Forwarded
Read        Node idle and core ready                           01, access starts at    Forwarded
                                                               the end of the frame
Read        Access in progress, or core not ready              10, no access           Forwarded
Fetch       The last read has completed                        11                      Read data
Fetch       No read completed since the last read request      10                      Forwarded
None        Any                                                Forwarded               Forwarded
=========== ================================================== ======================= =====================

The node is idle when its request and the returned acknowledge are both
low. Core ready means that the core is out of reset and the clear that
follows the reset has ended; a clear requested through ``COMMAND`` leaves
the register file open to the ring. A write or read frame addressed to this node therefore needs its
answer checked, and a not-ready answer means the host must send the frame
again. At the rated clocks an access takes six ring clocks from the end of
its frame to the node's return to idle, so byte 0 of the next frame can be
accepted six ``ring_clk`` edges after the edge that samples byte 3. A shadow
write held by a committed start (section 4.2) takes until the hold ends,
which is up to nine ring clocks when it waits only a few advances. The read
data of a completed read stays available to any number of fetches until the
next read is accepted or the ring node is reset. After a ring reset a fetch
is answered 10 until a read completes.

4.2 Access outcomes
-------------------

The table gives the outcome wherever two requests can meet.

========================================================== ===================================================
Case                                                       Outcome
========================================================== ===================================================
Register write and read of one address                     Cannot meet: the node serves one access at a time
Shadow register written across a symbol start              Takes effect only with a commit, at the next start
                                                           (the transfer of carrier 0)
``COMMIT`` or ``LOAD_PHASE`` performed at or after a start Applies to the following burst, also while
                                                           carrier 0 still waits in the input buffer
Core reset during an access                                Done whole or not at all; a request still raised
                                                           after the reset is served when the clear after the
                                                           reset ends
Ring reset during an access                                Done whole or not at all; the node returns to idle
Ring frame to this node from the assertion of ``rst_n``    Answer 10, no access. After the reset, byte 0 can
                                                           be answered 01 from the third ``ring_clk`` edge
                                                           after ``clk`` edge 514 (section 3.4)
Write to ``STATUS`` with bit 2 set                         Also clears the ring frame error flag in the node
                                                           when the write completes
Ring byte while the node is in reset                       Dropped, up to the second ``ring_clk`` edge after
                                                           ``ring_rst_n`` rises. The rest of that run of
                                                           back-to-back frames, up to a cycle without a valid
                                                           byte, is forwarded unchanged and starts no access
                                                           and no frame error
Frame after a ring reset                                   Answer 10 for byte 0 sampled at the third or fourth
                                                           ``ring_clk`` edge after ``ring_rst_n`` rises, and
                                                           01 can be given from the fifth
``COMMAND`` write without ``LOAD_PHASE``                   The phase to load is not changed
Shadow write while a committed start is in flight          Held from the start until 3 TAPS / 2 + 15 advances
                                                           after carrier 0 of that burst enters the pipeline,
                                                           so no unit copies a half-written set. The held
                                                           write keeps the node busy, so every other access
                                                           is answered 10 until it completes, for as long as
                                                           the stream stops
========================================================== ===================================================

5 Registers
===========

5.1 Map
-------

Registers are 16 bits wide. The following table gives the map. Unmapped
addresses read zero and ignore writes. Registers marked shadow are written
into the shadow set and read back from it; the active set is loaded by a
commit.

========== ================ ========= ======================= ====================================================
Address    Name             Access    Reset                   Fields
========== ================ ========= ======================= ====================================================
8'h00      ``CONTROL``      RW shadow 16'h51D4                See 5.2
8'h01      ``COMMAND``      W, R      0                       See 5.3
8'h02      ``STATUS``       R, W1C    0                       See 5.4
8'h03      ``SYMBOL_COUNT`` R         0                       Bursts since reset, each counted at its start, wraps
8'h04      ``THRESHOLD``    R         0                       Reserved, see 5.5 for the ECO
8'h05      ``IDENT``        R         {8'hCE, 8'd TAPS}       Block code and tap count
8'h08      ``TAP_M1_RE``    RW shadow 0                       c(-1) real part, bits 11:0
8'h09      ``TAP_M1_IM``    RW shadow 0                       c(-1) imaginary part
8'h0A      ``TAP_0_RE``     RW shadow 0                       c(0) real part
8'h0B      ``TAP_0_IM``     RW shadow 0                       c(0) imaginary part
8'h0C      ``TAP_P1_RE``    RW shadow 0                       c(+1) real part
8'h0D      ``TAP_P1_IM``    RW shadow 0                       c(+1) imaginary part
8'h20 + t  ``COEFF_0_t``    RW shadow linear interpolation    coef(0, t), bits 11:0
8'h30 + t  ``COEFF_1_t``    RW shadow linear interpolation    coef(1, t), bits 11:0
8'h40 + t  ``COEFF_2_t``    RW shadow linear interpolation    coef(2, t), bits 11:0
========== ================ ========= ======================= ====================================================

Twelve-bit fields read back with bits 15:12 zero. Taps use 1.0 = 2048 and
coefficients 1.0 = 1024. t runs from 0 to TAPS - 1. The reset coefficients
are 1024 at coef(0, TAPS/2 - 1), 683 and 341 at coef(1, TAPS/2 - 1) and
coef(1, TAPS/2), 341 and 683 at coef(2, TAPS/2 - 1) and coef(2, TAPS/2), and
zero elsewhere.

5.2 CONTROL
-----------

The following table gives the fields of ``CONTROL``.

====== ================= ======= ====================================================
Bits   Field             Reset   Function
====== ================= ======= ====================================================
0      ``CANCEL_EN``     0       Canceller on
2:1    ``CONSTELLATION`` 2       0 QPSK, 1 16-QAM, 2 64-QAM, 3 reserved (as 64-QAM)
5:3    ``FILTER_SHIFT``  2       Time filter shift a
10:6   ``OUTPUT_SHIFT``  7       Rounding shift of Z to ``dm_re`` and ``dm_im``
15:11  ``CSI_SHIFT``     10      Rounding shift of P to ``dm_csi``
====== ================= ======= ====================================================

5.3 COMMAND
-----------

Writes to ``COMMAND`` request actions. Each request bit reads as one while
its action is pending, as the following table gives.

====== ================= ===========================================================
Bits   Field             Function
====== ================= ===========================================================
0      ``COMMIT``        Copy the shadow set to the active set at the next start
1      ``CLEAR``         Clear the banks at the next symbol boundary. Written while
                         a clear runs, a second clear follows it
2      ``LOAD_PHASE``    Give the next burst the phase in bits 5:4
5:4    ``PHASE``         Phase to load; reads back the last phase written
====== ================= ===========================================================

5.4 STATUS
----------

The following table gives the fields of ``STATUS``. Writing one to a sticky
bit clears it.

====== ==================== ===========================================================
Bits   Field                Function
====== ==================== ===========================================================
0      ``GAP``              Sticky: a clock inside a burst with ``fft_ready`` high
                            and ``fft_valid`` low
1      ``ORDER``            Sticky: index mismatch or start inside a burst
2      ``FRAME_ERROR``      Sticky: a frame had fewer than four bytes. Kept in the
                            ring node, so a core reset leaves it
3      ``CLEARING``         A clear is running
4      ``COMMIT_PENDING``   A commit waits for the next start
5      ``CLEAR_PENDING``    A clear waits for the symbol boundary
7:6    ``PHASE``            Phase of the latest burst, set at its start, 0 until the
                            first burst after reset
====== ==================== ===========================================================

5.5 THRESHOLD (ECO revision only)
---------------------------------

In the base revision ``THRESHOLD`` reads zero and ignores writes. In the
ECO revision it is a direct setting, read and written at once and not
through the shadow set. The following table gives its fields.

====== ==================== ======= ====================================================
Bits   Field                Reset   Function
====== ==================== ======= ====================================================
3:0    ``NULL_THRESHOLD``   15      Null threshold t: a data or TPS carrier with
                                    P < 2^(30 - t) stores the null point
15:4                        0       Read as zero, writes ignored
====== ==================== ======= ====================================================

A write applies to every carrier whose channel power reaches the slicer
after the write has completed, within a symbol and across a symbol start.
The following table gives the outcome of a write at each point of the
stream.

================================================= ==================================================
Case                                              Outcome
================================================= ==================================================
Written between bursts, pipeline drained          Applies from carrier 0 of the next burst
Written while ``dm_ready`` holds carrier n at     Applies from carrier n + 6 on, in the next symbol
the port and the output buffer is full            when n + 6 passes 6816
Written while carriers stream                     Applies from a carrier that depends on the phase
                                                  of the ring crossing
Written while a committed start is in flight      Not held, unlike a shadow write
Core reset                                        Returns to 15
Ring reset                                        Unchanged
================================================= ==================================================

