Interface
=========

The engine is seen through its top, ``stats_top``. Four pixel streams come in
on the west edge, one phase-detect stream beside them, and finished results
leave on one statistics stream on the east edge. Registers are reached over a
daisy-chained register ring, and memory test over an IEEE 1149.1 TAP. This
page gives every port and register of the top and of the slice
(``stats_slice``), the data formats, and what happens wherever two requests
meet on one address or resource.

Bit numbers count from 0 at the least significant bit. A cycle is one period
of ``clk`` unless the ring or TCK is named. Sizes such as "16-bit" are
unsigned unless called signed, and signed values are two's complement.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - edge
     - function
   * - ``pixN_tdata[15:0]`` (N = 0 to 3)
     - in
     - west
     - Bayer sample of strip N in bits 11:0. Bits 15:12 are ignored.
   * - ``pixN_tvalid``
     - in
     - west
     - Sample valid.
   * - ``pixN_tready``
     - out
     - west
     - Slice N can take a sample. Low in core reset and during the slice's
       memory clear after it, high at all other times.
   * - ``pixN_tuser``
     - in
     - west
     - First sample of a frame (row 0, column 0).
   * - ``pixN_tlast``
     - in
     - west
     - Last sample of a strip row.
   * - ``pd_tdata[31:0]``
     - in
     - west
     - Left sample in bits 11:0, right sample in bits 27:16. Bits 15:12 and
       31:28 are ignored.
   * - ``pd_tvalid``, ``pd_tready``
     - in, out
     - west
     - Handshake. ``pd_tready`` is low in core reset and while both row-buffer
       pairs are full. A pair that a cut frame left one beat short of full
       counts as full in the cycle after each beat taken, up to and including
       the first beat of the next frame that starts with autofocus on.
   * - ``pd_tuser``
     - in
     - west
     - First sample pair of a phase-detect frame.
   * - ``pd_tlast``
     - in
     - west
     - Last sample pair of a row pair. Not used by the engine: a row pair is
       1,024 beats by count.
   * - ``st_tdata[63:0]``
     - out
     - east
     - Packet data, see `Statistics stream`_.
   * - ``st_tvalid``, ``st_tready``
     - out, in
     - east
     - Handshake. The engine holds data stable while ``st_tready`` is low.
   * - ``st_tuser``
     - out
     - east
     - Header beat of a packet.
   * - ``st_tlast``
     - out
     - east
     - Last beat of a packet.
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data[31:0]``
     - in
     - south
     - Register ring input, on ``ring_clk``. See `Register ring`_.
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data[31:0]``
     - out
     - south
     - Register ring output, on ``ring_clk``.
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - south
     - IEEE 1149.1 test access port. ``tdo`` changes on the falling edge of
       ``tck`` and is driven low outside Shift-IR and Shift-DR.
   * - ``clk``
     - in
     - south
     - Core clock, 1.06 GHz.
   * - ``rst_n``
     - in
     - south
     - Core reset, active low, asynchronous assertion.
   * - ``ring_clk``
     - in
     - south
     - Ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - south
     - Ring reset, active low, asynchronous assertion.
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - Scan test controls. Both must be 0 in mission mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - Scan chains. ``scan_out`` is tied low in the RTL and driven by the
       chains after stitching.


Pixel streams
-------------

Each slice owns a vertical strip of the frame, from 32 to 2,048 columns wide
(an even number) and up to 8,192 rows high. A strip row ends with
``tlast`` and a frame begins with ``tuser``. The slice keeps a column counter,
cleared after ``tlast`` and by ``tuser``, and a row counter, cleared by
``tuser`` and advanced after ``tlast``. A sample with ``tuser`` is column 0 of
row 0 whatever came before it.

The engine never stalls a stream outside reset: every slice takes one sample a
cycle on each stream. The front end may hold ``tvalid`` low at any time, and
the four streams need not be aligned to the cycle. They must carry the same
frames (the strips may differ in width, and in rows after the last zone
band), with every stream's ``tuser`` for frame F arriving before any
stream's ``tuser`` for frame F+1, because configuration loaded at a frame
start is shared by all slices.

Zones
~~~~~

Each strip is divided into 8 x 8 zones of ``ZONE_WIDTH`` columns and
``ZONE_HEIGHT`` rows (register ``ZONE``). Zone column ``c / ZONE_WIDTH``
and zone row ``r / ZONE_HEIGHT`` give the zone index ``8 * zone_row +
zone_column`` (0 to 63). Samples at columns from ``8 * ZONE_WIDTH`` or rows
from ``8 * ZONE_HEIGHT`` onwards belong to no zone and are not counted. Where
the strip is narrower than eight zones, the zones beyond its last column read
as zero. Samples before the first ``tuser`` after reset are not counted.
``ZONE_WIDTH`` is 4 to 256 and ``ZONE_HEIGHT`` 1 to 1,024.

A frame ends with the last sample of row ``8 * ZONE_HEIGHT - 1`` (the end of
the eighth zone band). Once the last zone's store write has drained, the
slice raises ``frame_done``. The front end must leave at least 64 cycles
between that sample and the next ``tuser`` on any stream (a ``tuser`` in the
64th cycle after it is in time), or the next frame may be skipped (see
`Frame recording`_).

Colour and luma
~~~~~~~~~~~~~~~

The colour of a sample follows from its row and column parity and the
register ``BAYER``, whose value gives the position of red: 0 is RGGB, 1 GRBG,
2 GBRG and 3 BGGR. With ``y = row[0] ^ BAYER[1]`` and ``x = column[0] ^
BAYER[0]``, the code ``{y, x}`` is 0 for R, 1 for Gr, 2 for Gb and 3 for B.
Strips begin at even columns of the frame.

For each zone the slice sums the samples of each colour (32-bit sums) and a
luma sum (40 bits) of ``weight[colour] * sample``, with the four unsigned
8-bit weights of register ``LUMA``.

Contrast filters
~~~~~~~~~~~~~~~~

Two filters (0 and 1) with their own coefficients run on every row. For the
centre column ``c`` and samples ``x`` of the row::

    y = k0 * x[c]
      + k1 * (x[c-2] + x[c+2]) + k2 * (x[c-4] + x[c+4])
      + k3 * (x[c-6] + x[c+6]) + k4 * (x[c-8] + x[c+8])

``k0`` to ``k4`` are signed 8-bit (registers ``BPFn_COEF``), so ``y`` is a
signed 24-bit value. The output ``v = y >>> SHIFT`` (arithmetic shift by the
filter's 4-bit shift) is taken as a magnitude, clamped to 4,095 and squared,
giving a 24-bit energy. A filter output exists only where the whole window
lies in the strip row, that is for ``8 <= c <= width - 9``, and it counts in
the zone of its centre column. Each zone keeps a 44-bit energy sum per
filter. Note that the energy of a zone's last eight columns is only known
after the next zone's first eight samples, and the zone store allows for it.

Histogram
~~~~~~~~~

Every sample in a zone adds one to one of the zone's 16 bins. With ``d =
sample - HIST_OFFSET``, the bin is 0 where ``d < 0`` and otherwise ``min(d >>
HIST_SHIFT, 15)``. Bins are 16-bit and saturate at 65,535.


Frame recording
---------------

Each slice keeps two copies of its statistics (copy 0 and copy 1), one being
written while the other waits to be streamed. The top decides once for each
frame whether it is recorded, at the first ``tuser`` of that frame on any
stream, and sends the decision and the copy to all four slices with the
``tuser`` sample. All four slices therefore record or skip the same frames
into the same copy.

A frame is recorded when statistics are enabled (``CONTROL[0]``), the
previous recorded frame has ended in all four slices (``frame_done`` or
``frame_abort``), and a copy is free in all four. A copy is free when it
holds no finished frame that is waiting or being streamed and is not being
swept. Copy 0 is taken if both are free. A frame that is not recorded is
counted in ``SKIP_COUNT``. Its samples are still accepted.

If a slice sees ``tuser`` before the last sample of a recorded frame's eighth
zone band (the sensor restarted, or the frame was shorter), it raises
``frame_abort`` for that frame and stops writing. The top then drops the
frame in all four slices, so it is not streamed. It is counted in
``ABORT_COUNT`` once every slice has ended the frame, which with a lagging
stream can be long after the first ``frame_abort``, and its copy is then
swept (its 256 histogram words are read and cleared, with the read data
discarded) before the copy is free again. The sweep takes 256 cycles, not
counting those in which the streamer issues a read for a statistics packet,
and the copy is free about ten cycles after it. The next frame is always
skipped in this case, since the aborted frame had not ended when it was
decided.

A finished copy (``frame_done`` from all four slices) is streamed whole, and
is free again after its last read. While it waits, later frames are recorded
into the other copy as long as that one is free, and skipped otherwise.

Configuration registers marked *shadowed* take effect at the first ``tuser``
after a write to ``COMMIT``, for all slices together. A slice samples its
configuration inputs with each ``tuser`` and holds them for that frame.


Phase detect
------------

``pd_tuser`` starts a phase-detect frame at window 0. Each 1,024 beats of
``pd_tdata`` form one row pair (window) of 1,024 left and 1,024 right
samples. A frame has ``PD_WINDOWS`` windows (1 to 128), sampled at its
``pd_tuser``. Beats before the first ``pd_tuser`` after reset, beats after
the last window of a frame, and a frame that starts while ``CONTROL[1]``
(autofocus enable) is 0 are accepted and discarded. With autofocus off
``pd_tready`` is high outside reset, except while both row-buffer pairs still
hold rows of an earlier frame. A frame with a ``PD_WINDOWS`` of 0 keeps no
window and sends no packet, and values above 128 count as 128.

For each window, with left samples ``L`` and right samples ``R``, shift index
``s`` (0 to 63) stands for a displacement of ``s - 32`` samples::

    SAD[s] = sum over i = 32 .. 991 of | L[i] - R[i + s - 32] |

so every shift sums the same 960 terms (22 bits). The minimum ``m`` is the
lowest ``s`` with the smallest SAD. A positive displacement means that the
right image lies to the right of the left one (back focus), zero means in
focus.

The fit takes ``a = SAD[m-1]``, ``b = SAD[m]`` and ``c = SAD[m+1]``. With ``n
= a - c`` and ``d = 2 * (a + c - 2b)``, the fraction in 1/256 sample is
``sign(n) * floor(|n| * 256 / d)``, which lies in -128 to 128. Where ``m`` is
0 or 63, or ``d`` is 0, the fraction is 0 and the flag is set.

Result word (32 bits), one per window:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - displacement ``(m - 32) * 256 + fraction``, signed, in 1/256 sample
   * - 16
     - flag: minimum at the end of the range or a flat curve
   * - 17
     - 0
   * - 31:18
     - ``SAD[m] >> 8``

Results are kept in one 256 x 32 store, whose address bit 7 selects the
frame's half and bits 6:0 the window. Frames that start with autofocus on
take the two halves in turn, those with a ``PD_WINDOWS`` of 0 included, and
the first after reset takes half 0. A frame that starts with autofocus off
takes no turn. A half is finished when ``PD_WINDOWS``
results of its frame have been written, and is then streamed. The fit does
not write the first result of a frame into a half that has not been streamed
yet; it waits, the correlator and row buffers fill, and ``pd_tready`` falls.
A frame that ends early (a new ``pd_tuser`` before its last window) is never
finished, and its half is reused by the frame after next. It is counted in
``PD_DROP_COUNT`` one cycle after the beat with the new ``pd_tuser`` is taken,
whether autofocus is on for the new frame or not. An autofocus header
therefore carries every drop made by its own frame's ``pd_tuser`` or an
earlier one.

The steady interval between results of back-to-back row pairs is at most
4,300 cycles. The engine's 16 correlator lanes take 3,900 cycles a row pair,
so a source that sends row pairs back to back sees each one taken at one beat
a cycle and then ``pd_tready`` low for about 2,900 cycles.


Statistics stream
-----------------

The engine sends two kinds of packet, whole and one at a time, in the order in
which they became ready (statistics first if both became ready in one cycle).
``st_tuser`` marks the header beat and ``st_tlast`` the last beat. The
streamer starts a packet when it puts the header into its 16-beat output
queue, which may still hold the last beats of the packet before.

Statistics packet, 2,049 beats:

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0
     - header: bits 63:56 = 0x53, 55:40 frame number, 39:32 = 0, 31:16
       ``SKIP_COUNT`` when the streamer starts the packet, 15:0 = 0
   * - 1 + 512 k + a
     - slice k (0 to 3), readout address a (0 to 511), see `Slice readout`_

The frame number counts frame starts since core reset, recorded or not,
beginning at 0.

Autofocus packet, ``1 + ceil(W / 2)`` beats for ``W`` windows:

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0
     - header: bits 63:56 = 0x41, 55:40 phase-detect frame number, 39:32 = 0,
       31:16 ``PD_DROP_COUNT`` when the streamer starts the packet, 15:8 = 0,
       7:0 ``W``
   * - 1 + j
     - result of window 2j in bits 31:0 and of window 2j+1 in bits 63:32
       (zero where ``W`` is odd and 2j+1 = ``W``)

The phase-detect frame number counts ``pd_tuser`` beats since core reset,
beginning at 0.

A core reset ends any packet at once, without ``st_tlast``.


Slice readout
-------------

A slice's finished copy is read as 512 words of 64 bits. Addresses 0 to 255
are histogram words and 256 to 511 zone-sum words.

.. list-table::
   :header-rows: 1

   * - address
     - content
   * - ``a`` < 256
     - zone ``a[7:2]``, bins ``4q`` to ``4q+3`` with ``q = a[1:0]``: bin
       ``4q+i`` in bits ``16i+15:16i``
   * - 256 + ``4z + b``
     - zone ``z``, bits ``64b+63:64b`` of the zone word below

Zone word (256 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - R sum
   * - 63:32
     - Gr sum
   * - 95:64
     - Gb sum
   * - 127:96
     - B sum
   * - 167:128
     - luma sum
   * - 211:168
     - filter 0 energy
   * - 255:212
     - filter 1 energy

Each histogram word is written to zero after it is read, so a copy is clear
for its next frame. Zone words are not cleared: the first row of each zone
band writes its sums without adding the stored word.


Register ring
-------------

The ring carries messages of two words, which are on consecutive
``ring_clk`` cycles, and the node keeps them so. ``ring_in_last`` marks the
second word. The ring master must leave at least two idle cycles between
the messages that it sends. A node takes messages back to back, so the gaps
may close where a node inserts a response.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24
     - hop count
   * - 0
     - 23:22
     - kind: 0 write request, 1 read request, 2 response, 3 reserved
   * - 0
     - 21:20
     - status in a response: 0 done, 1 busy, 2 core in reset, 3 bad address
   * - 0
     - 19:16
     - tag, returned in the response
   * - 0
     - 15:0
     - register byte address
   * - 1
     - 31:0
     - write data, read data, or 0 in a read request

A request with a nonzero hop count is forwarded with the count less one.
Responses and kind 3 are forwarded unchanged. A request with hop count 0 is
taken by this engine and not forwarded. Every request taken is answered with
one response message whose header repeats the request's with kind 2 and the
status. Its data word is the read data (0 for a bad address), or the write
data for a write. A request answered busy or reset is answered in place: its
header is rewritten and its own data word passes on. A response to a
performed access is sent from ``ring_out`` in the first gap between forwarded
messages.

One access may be outstanding. An access is outstanding until the
``ring_clk`` edge that sends its response's first word, and a request whose
first word is sampled at ``ring_in`` on that edge or before is answered with
status busy and not performed. While ``rst_n`` is asserted, a request is answered with
status reset and not performed. If ``rst_n`` is asserted while an access is
outstanding, that access is answered with status reset and its request's
data word, unless the core's answer had already reached the node, which then
sends that answer as usual. Either way the access is not performed after the
reset ends, so a register that it would have written holds its reset value.
In all of these the node goes on forwarding other messages.

Forwarding latency is two ring cycles while the node is idle, and at most
three while it sends a response. An access takes at most 12 ring cycles from
the request's first word in to the response's first word out, when no
forwarded traffic is in the way. A second word that arrives without a first
is dropped. ``ring_rst_n`` clears the node. Messages in it are lost, an
outstanding access is never answered and may or may not have been
performed, and no input is taken until the reset has been released.
Registers are in the core domain and keep their values through a ring reset.


Registers
---------

All registers are 32 bits at word-aligned byte addresses. A read of an address
that is not listed, or a write to one, is answered with status bad address.
Writes to read-only registers are ignored and answered as done. Reads of
``CONTROL``, ``PD_WINDOWS`` and the shadowed registers return the fields of
the last value written, with 0 in the other bits, not the value in use.
Reset values are 0 unless given.

The revision in ``ID`` and the version in ``IDCODE`` are the same four bits.
They come from tie cells that a metal-only change can reconnect, so both
read 0x1 in this release and always change together (Integration notes,
section Metal-only changes).

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - bits 31:16 engine code 0x5AF0, bits 15:4 zero, bits 3:0 revision
       (0x1); 0x5AF0_0001 in all
   * - 0x04
     - ``CONTROL``
     - RW
     - bit 0 statistics enable, bit 1 autofocus enable; immediate
   * - 0x08
     - ``COMMIT``
     - RW
     - write any value to load shadowed registers at the next frame start.
       Reads give load pending in bit 0 and 0 in bits 31:1.
   * - 0x0C
     - ``STATUS``
     - RO
     - bit 0 load pending, bit 1 copy 0 finished, bit 2 copy 1 finished,
       bit 3 statistics packet being sent, bit 4 results half 0 finished,
       bit 5 results half 1 finished, bit 6 slices ready. Bit 3 is set from
       the cycle in which the streamer starts a statistics packet until its
       last beat is taken. Bits 1, 2, 4 and 5 fall once the streamer has read
       their copy or half into its 16-beat output queue, which can be before
       the packet's header has left.
   * - 0x10
     - ``ZONE``
     - RW, shadowed
     - bits 8:0 ``ZONE_WIDTH`` (reset 8), bits 26:16 ``ZONE_HEIGHT`` (reset 8)
   * - 0x14
     - ``BAYER``
     - RW, shadowed
     - bits 1:0 pattern
   * - 0x18
     - ``HIST``
     - RW, shadowed
     - bits 11:0 ``HIST_OFFSET``, bits 19:16 ``HIST_SHIFT`` (reset 8)
   * - 0x1C
     - ``LUMA``
     - RW, shadowed
     - weights of R (7:0), Gr (15:8), Gb (23:16) and B (31:24); reset
       0x1D4B_4B4D
   * - 0x20
     - ``BPF0_COEF``
     - RW, shadowed
     - ``k0`` (7:0), ``k1`` (15:8), ``k2`` (23:16), ``k3`` (31:24)
   * - 0x24
     - ``BPF0_CTRL``
     - RW, shadowed
     - ``k4`` (7:0), shift (19:16)
   * - 0x28
     - ``BPF1_COEF``
     - RW, shadowed
     - as ``BPF0_COEF``
   * - 0x2C
     - ``BPF1_CTRL``
     - RW, shadowed
     - as ``BPF0_CTRL``
   * - 0x30
     - ``PD_WINDOWS``
     - RW
     - bits 7:0, 1 to 128 (reset 1); sampled at each ``pd_tuser``
   * - 0x40
     - ``FRAME_COUNT``
     - RO
     - frame starts since core reset
   * - 0x44
     - ``SKIP_COUNT``
     - RO
     - frames not recorded (saturating 16-bit)
   * - 0x48
     - ``ABORT_COUNT``
     - RO
     - recorded frames aborted (saturating 16-bit)
   * - 0x4C
     - ``PD_DROP_COUNT``
     - RO
     - phase-detect frames dropped (saturating 16-bit)
   * - 0x50
     - ``PD_COUNT``
     - RO
     - phase-detect frame starts since core reset


Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. ``trst_n`` and five cycles of ``tms`` high both reach
Test-Logic-Reset, which selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x15AF_0001: bits 31:28 version (the revision, 0x1), bits
       27:12 part number 0x5AF0, bits 11:1 manufacturer 0x000, bit 0 1
   * - 1000
     - ``BIST_CTRL``
     - 1 bit; Update-DR with 1 starts a BIST run, with 0 does nothing
   * - 1001
     - ``BIST_STATUS``
     - 32 bits captured in Capture-DR: bits 28:0 fail per macro, bit 29 done,
       bit 30 running, bit 31 0
   * - 1111 and all others
     - ``BYPASS``
     - 1 bit, captures 0

A BIST run tests every macro with March C- at core speed: up (w0); up (r0,
w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0), with every data bit
equal. The run clears the fail bits when it starts, sets done at its end, and
leaves the macros' contents undefined, so the engine must be reset before
mission use. Traffic on the streams and the ring during a run does not
change its result, because every collar takes all the ports of its macro. A
start while a run is going is ignored. A core reset ends a run and clears
done and fail.

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
   * - ``6k`` + 0, 1
     - slice k histogram bank 0, copy 0 and copy 1
   * - ``6k`` + 2, 3
     - slice k histogram bank 1, copy 0 and copy 1
   * - ``6k`` + 4, 5
     - slice k zone store, copy 0 and copy 1
   * - 24, 25
     - row buffer pair 0, left and right
   * - 26, 27
     - row buffer pair 1, left and right
   * - 28
     - results store


Resets
------

Each clock domain has its own reset and can be reset alone. Every reset
asserts at once. ``rst_n`` and ``ring_rst_n`` are released through a
two-stage synchronizer in their domain, so the logic behind a port leaves
reset on the second rising edge of its clock after the reset port rises. No
port of these domains takes a transfer before the third edge. The pixel and
phase-detect ports show when they take the first one on their ready signals
(the phase-detect port on the fourth edge). The ring has no ready, so a ring
message must not start before the third ``ring_clk`` edge after
``ring_rst_n`` rises.

``trst_n`` resets the TAP directly, as IEEE 1149.1 has it. ``tms`` must be 1
while ``trst_n`` changes, and ``tck`` may run or be stopped. From the first
rising edge of ``tck`` after ``trst_n`` rises, the TAP follows ``tms``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - Top core logic and all four slices. ``pixN_tready`` and ``pd_tready``
       fall, packets stop, counters and copies clear. After release each
       slice clears its histogram memories (128 cycles) and then raises
       ready, and the first sample with ``tuser`` after that starts a frame.
       Configuration registers (in the core domain) return to their reset
       values. The ring answers with status reset meanwhile. A BIST run ends.
   * - ``ring_rst_n``
     - The ring node alone. Core logic and registers run on.
   * - ``trst_n``
     - The TAP alone. A BIST run that has started goes on, and its status can
       be read after the TAP reset ends.


Meeting points
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - histogram hits on one word in back-to-back cycles
     - the second update reads the forwarded sum of the first; both count
   * - hits on one word two cycles apart
     - the second reads the memory, which holds the first's sum
   * - readout against a new frame
     - a frame is recorded only into a free copy, so readout and writing
       never share a copy; frames that find no free copy are skipped in all
       slices and counted
   * - result write against streamer read
     - the write goes first and the read waits a cycle; the fit never writes
       the half that is being sent
   * - configuration write during a frame
     - shadowed registers change only at a frame start after ``COMMIT``;
       ``CONTROL`` and ``PD_WINDOWS`` are sampled at frame starts
   * - ring access during a core reset
     - answered with status reset, not performed
   * - two ring requests outstanding
     - the second is answered busy and not performed
   * - ``tuser`` while a recorded frame is being written
     - the frame is aborted in all slices and its copy swept; the new frame
       is skipped
   * - new ``pd_tuser`` before the last window
     - the unfinished phase-detect frame is dropped and counted
   * - BIST start during a run, or through the TAP while the core is in reset
     - ignored
   * - BIST start while a statistics packet is being sent, or a frame during
       a run
     - the rest of that packet, and the packets of frames and phase-detect
       frames taken during the run, carry undefined data but keep their
       length, ``st_tuser`` and ``st_tlast``. An autofocus packet's data
       waits for the end of the run. The core must be reset after the run.
   * - ``st_tready`` low across frame starts
     - the waiting packet is sent whole; frames that find no free copy are
       skipped


Slice ports
-----------

All slice ports are on the south edge. Every functional input is registered
inside the slice, and every output comes from a slice register. ``rst_n``,
``test_mode``, ``scan_en`` and ``scan_in`` are not registered.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - core clock and the top's synchronized core reset
   * - ``ready``
     - out
     - high once the memory clear after reset has finished
   * - ``pix_tdata[15:0]``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``
     - in
     - pixel stream from the top's pipeline
   * - ``pix_record``, ``pix_copy``
     - in
     - with ``tuser``: record this frame, and into which copy
   * - ``cfg_zone_width[8:0]``, ``cfg_zone_height[10:0]``
     - in
     - zone size
   * - ``cfg_bayer[1:0]``
     - in
     - colour pattern
   * - ``cfg_hist_offset[11:0]``, ``cfg_hist_shift[3:0]``
     - in
     - histogram binning
   * - ``cfg_luma_weight[31:0]``
     - in
     - luma weights as register ``LUMA``
   * - ``cfg_bpf0_coef[39:0]``, ``cfg_bpf0_shift[3:0]``
     - in
     - filter 0: ``k0`` to ``k4`` in bits 7:0 to 39:32, and shift
   * - ``cfg_bpf1_coef[39:0]``, ``cfg_bpf1_shift[3:0]``
     - in
     - filter 1
   * - ``frame_done``
     - out
     - one-cycle pulse: the recorded frame is complete in its copy
   * - ``frame_abort``
     - out
     - one-cycle pulse: the recorded frame was cut short by ``tuser``
   * - ``rd_req``, ``rd_copy``, ``rd_addr[8:0]``
     - in
     - readout request; one a cycle at most
   * - ``rd_valid``, ``rd_data[63:0]``
     - out
     - readout data, exactly four cycles after the request
   * - ``bist_mode``
     - in
     - BIST collars take the memory ports
   * - ``bist_valid``, ``bist_write``, ``bist_addr[7:0]``, ``bist_data``,
       ``bist_last``
     - in
     - one March operation a cycle: write or read-and-compare at an address,
       with every data bit equal to ``bist_data``; ``bist_last`` marks the
       run's last operation. A macro ignores addresses beyond its depth.
   * - ``bist_fail[5:0]``
     - out
     - sticky fail per macro, cleared when ``bist_mode`` rises
   * - ``bist_done``
     - out
     - the compare of the operation with ``bist_last`` has finished; cleared
       when ``bist_mode`` rises
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan; ``scan_out`` tied low in the RTL

Readout timing: if ``rd_req`` is high at the slice pin in cycle n,
``rd_valid`` is high with the data in cycle n + 4. ``rd_data`` holds while
``rd_valid`` is low. Each histogram word of a copy is read once (a second read
in the next cycle would meet the clearing write). A request for copy c must
not be made while the slice may still be writing c, which the top's
recording rule ensures.
