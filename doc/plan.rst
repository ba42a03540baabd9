Statistics and autofocus engine
===============================

The engine computes per-zone image statistics and phase-detect autofocus
results for one camera of a phone ISP. The ISP has three of them, one for each
concurrent camera. Four identical slices (``stats_slice``) each take a vertical
quarter of the frame at one Bayer sample per clock. A shared top
(``stats_top``) correlates phase-detect rows, streams the finished results
out, and holds the register ring node, the memory BIST controller and the TAP.
The target is ASAP7 at 1.06 GHz at the slow corner (SS, 0.63 V, 100 C), with
hold closed at the fast corner.

The ports, registers and data formats are given in the Interface document.
This one describes how the engine is built and derives its main sizes and
margins.


Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - slice, hardened
     - ``stats_slice``
     - ``u_slice0`` to ``u_slice3``
     - 24,000
     - four ``fakeregfile_128x64``, two ``fakeram7_64x256``
   * - top
     - ``stats_top``
     - 1
     - about 26,000 of its own, corrected from 16,000 (see Sizes)
     - four ``fakeram_256x64``, one ``fakeram7_256x32``

The slice is hardened once and placed four times. All 29 macros sit behind
wrappers that add the BIST collar, and clock gates and synchronizers sit
behind wrappers too (``clock_gate``, ``sync_bit``, ``reset_sync``).


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - scan shift
     - users
   * - core
     - ``clk``
     - 943.4 ps (1.06 GHz)
     - 10 ns
     - slices, pixel pipelines, correlator, fit, streamer, register block,
       BIST controller
   * - ring
     - ``ring_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - register ring node
   * - test
     - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - TAP

The three clocks are asynchronous to each other. Every crossing goes through a
``sync_bit`` synchronizer or a handshake built on one, and the constraints
bound it with ``set_max_delay -ignore_clock_latency`` and ``set_false_path
-hold``. No clock groups are used. Uncertainty is 28 ps for setup and 8 ps for
hold on every clock in every mode, and the timing carries 5% on-chip
variation early and late, with 10% on the macros, whose views are typical
only.

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``,
``trst_n``), which asserts at once. The core and ring resets are released
through a two-stage ``reset_sync`` in their domain. The slice takes the top's
synchronized core reset on its ``rst_n`` and synchronizes it again. In
``test_mode`` each reset synchronizer's output is replaced by its raw reset
port, so that the chains never reset themselves, and ``shift`` and
``capture`` hold ``rst_n`` and ``ring_rst_n`` at 1. ``trst_n`` resets the
TAP's flops directly in every mode, as IEEE 1149.1 has it, so that the TAP
follows ``tms`` from the first ``tck`` edge after the release. ``tms`` is 1
while ``trst_n`` changes, so an edge near the release leaves the TAP in
Test-Logic-Reset. What a reset of one domain alone does is given in the
Interface document, section Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
     - what it times
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, collars functional, ``trst_n`` = 0
     - all at functional rate
     - mission mode
   * - ``shift``
     - ``test_mode`` = 1, ``rst_n`` = 1, ``ring_rst_n`` = 1
     - ``clk`` and ``ring_clk`` at 10 ns
     - scan shift, lockup latches and the scan enable
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0, ``rst_n`` = 1, ``ring_rst_n`` = 1
     - functional rate
     - at-speed launch-off-capture
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, collars in the BIST path
     - functional rate
     - March C- at core speed
   * - ``tap``
     - ``test_mode`` = 0, ``scan_en`` = 0, collars functional
     - functional rate
     - the TCK domain and its crossings

The slice has ``func``, ``shift``, ``capture`` and ``bist``. Its collar select
is the port ``bist_mode``. At the top the select is the output of the BIST
controller's mode register, which the ``bist`` constraints hold at 1.

Clock gating
~~~~~~~~~~~~

The idle limit (standard-cell power in vertical blanking with autofocus off
at most 15% of full load) needs gates near the root. There is one root gate
in each slice and three at the top: one for the phase-detect path (row
buffers, correlator, fit and results store), one for the streamer and one for
the BIST controller. The pixel pipelines, the register block and the ring node
stay on.

The slice's gate closes when no frame is active, no readout is pending and
BIST is off. Its input stage is two registers deep on the free-running clock,
and the gate enable comes from the first stage's valid, so the first sample
after blanking reaches gated logic. Frame active holds until the last zone
write, and readout pending is set in the same cycle that it falls. The BIST
controller waits two cycles after raising ``bist_mode`` before its first
command, which gives the gates time to open.

The gates add insertion delay, which at-speed capture and shift hold must
absorb. Inside a slice the tree is balanced across the root gate, and each
SRAM hangs on a leaf buffer of its own, fed from the tree level that brings
it nearest the registers' mean arrival. A slice's registers sit about
220 ps behind its ``clk`` pin at SS, nearly as deep as the top's whole
tree. So the top drives each slice's ``clk`` pin from a spine of its own,
with a strong buffer at the clock port and then every 40 um, and small
delay buffers near the pins even out the four spines. The top's own tree,
with its gates and macros, is then delayed at its root until its
registers' mean arrival matches the slices'. A top gate whose registers
still arrive late is moved up its tree while that brings them nearer the
mean. The slice's mean latency is written beside its timing view. Skew
across the hierarchy must stay within 100 ps in flat timing.

Hold budget
~~~~~~~~~~~

Hold is closed at FF. A path meets hold when its launch clock arrival plus
its own delay reaches the capture clock arrival plus the 8 ps uncertainty and
the library hold, less the common part of the two clock paths (CRPR). The
flow repairs hold twice on estimated wires, after the tree and after global
route, with a margin of 10 ps above that requirement, and a third time on
the routed extraction in the ECO stage, where each endpoint is brought to
10 ps. Flat timing reads a few ps less than each level alone, so sign-off of
each level must keep +4.6 ps or more. The classes below have their figures
from the routed release 1.1, at FF with the 0.95 early derate.

.. list-table::
   :header-rows: 1

   * - Class
     - Requirement
     - Own delay
     - Cells needed
   * - Scan hop inside one clock branch
     - SI hold 5.8 ps, uncertainty 8, skew after CRPR 1 to 5
     - clock to QN of SDFHx1, 31 to 33 ps
     - none: about 15 ps in hand
   * - Scan hop between branches
     - as above, skew 21 (slice) to 31 ps (top), up to 74 ps from the
       pixel pipelines into the streamer's late leaves
     - 31 to 33 ps
     - one or two HB4xp67
   * - SRAM input
     - fakeram hold 50 ps at every corner, uncertainty 8, skew about 0
     - clock to QN and the collar's gate, 63 to 81 ps
     - none, or one delay cell where the SRAM leaf is early
   * - Slice input port
     - minimum input delay 0 from the registers' mean arrival, capture
       10 to 17 ps after the mean, input hold 5.6 ps
     - the top's driver and the port wire, about 12 ps
     - one delay cell
   * - Slice output into a top register
     - the top register's hold, capture branch against the slice's ``clk``
       pin
     - the slice view's clock-to-output, about 180 ps at FF
     - none, except into the streamer's gated branch

A hold buffer (BUFx2) gives about 15 ps at FF and HB4xp67 about 34 ps, for
1.4 times its area, so hold repair uses the kit's delay cells. The platform
bars every ``*xp*`` cell, and the flow frees HB1xp67 to HB4xp67 (RVT) for
hold repair alone.

The margin comes from the gap between the estimate and the routed
extraction, measured endpoint by endpoint on release 1.1. Inside one clock
branch the estimate read at most 4.4 ps (slice) and 6.1 ps (top) too much
slack at the 99th percentile. Between branches, from ports, and on one zone
store's inputs, it read up to 16 ps too much. There the clock tree's leaves
move differently once routed: the slice's gated branch arrives 11 ps earlier
than its estimate and the free clock 2 ps, while the streamer's far leaves at
the top arrive 6 to 9 ps later and the pixel pipelines' 4 to 7 ps earlier.
No single clock wire setting removes that spread, so the margin covers the
in-branch gap and the ECO the tail. In release 1.1 a margin of 20 (slice)
and 25 ps (top) bought one buffer on nearly every scan hop for the sake of
a few dozen endpoints.


Slice
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input stage
     - ``slice_input``
     - registers the stream, keeps column and row counters and the Bayer phase
   * - zone locator
     - ``slice_zone``
     - zone index and crossing strobes from the programmed zone size
   * - contrast filters
     - ``slice_bpf`` (two)
     - 9-tap symmetric filter on same-colour samples, squared into an energy
   * - colour sums
     - ``slice_color``
     - colour and luma sums
   * - histogram
     - ``slice_hist``
     - bin index and read-modify-write of 16-bit saturating bins
   * - zone store
     - ``slice_zone_store``
     - adds each row's partial sums into the stored word at each crossing
   * - readout
     - ``slice_readout``
     - serves the top's reads and clears histogram words behind them
   * - clocking
     - ``slice_clock``
     - root clock gate and its enable

Histogram
~~~~~~~~~

A zone has 16 bins of 16 bits, 256 bits in all. Bins 0 to 7 sit in bank 0 and
8 to 15 in bank 1, each bank a ``fakeregfile_128x64`` (one read and one write
port). The address is ``{zone, bin[2]}`` and the 16-bit lane is ``bin[1:0]``.
Each bank has two copies, one for each frame copy, so a slice has four
register files.

The update is a one-cycle loop. The address is registered into the read port.
In the next cycle the read data passes one select level (copy and forwarding
together, with the hit compare registered a cycle ahead), four 16-bit
saturating incrementers in parallel, and one merge level that picks for each
lane the incremented value, the old value or the BIST collar's data, into the
write port, which captures on the next edge. The read of the next sample
happens on that same edge, so a hit on the word written in the previous cycle
takes the forwarding register instead of the memory output. A write and a
read of one address on one edge are never relied on. Hits two cycles apart
read the memory, which by then holds the first sum.

The loop's budget at SS is derived as follows.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 943
   * - macro clock to output, 218 ps with the 10% derate of a typical-only view
     - 240
   * - macro setup, 50 ps with the derate
     - 55
   * - setup uncertainty
     - 28
   * - select, incrementers and merge in RVT (less in LVT, which the loop may use)
     - about 400
   * - left for wire and skew
     - about 220

Hold repair goes on the forwarding register and BIST data branches, never on
the macro's ``wdata_in`` pins, since those are in the loop.

After ``rst_n`` releases, the slice writes zero to all 128 words of its four
register files at once (128 cycles) before it raises ``ready``. The top drives
each ``pixN_tready`` from that slice's registered ``ready``, so no sample is
accepted while the logic behind it is in reset or clearing. Readout writes
each histogram word to zero behind its read, so a copy is clear for its next
frame.

Zone store
~~~~~~~~~~

Each frame copy has one ``fakeram7_64x256``. The 256-bit word holds the four
colour sums (32 bits each), the luma sum (40 bits) and the two energies (44
bits each). Partial sums for the current zone and row are kept in registers.
Because the port is single, the stored word of the next zone is read ahead
while the current zone is running, and the finished zone is written in the
first cycle after the crossing. A zone is therefore at least four samples
wide. The first row of a zone band writes without adding the stored word, so
no clear is needed.

The filters' energy for a sample is ready some twelve cycles after it, since
the centre tap lags the newest sample by eight. The zone index and crossing
strobes that the zone store sees are delayed to the energy's latency, and the
colour sums to match. A filter output counts only where its whole window lies
in the strip row.

Widths
~~~~~~

A zone holds at most 256 x 1,024 = 2^18 samples. A colour sum takes a quarter
of them at most 4,095 each, under 2^30, so 32 bits hold it. The luma sum adds
at most 2^18 products of 12 and 8 bits, under 2^38, in 40 bits. An energy is
at most 4,095^2 < 2^24 per sample, so 2^42 for a zone, in 44 bits. A bin can
exceed 16 bits (2^18 samples), so bins saturate.

Frame copies and recording
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top decides once for each frame whether all four slices record it and
into which copy, at the first ``tuser`` of the frame on any stream, and sends
the decision with the ``tuser`` sample. A frame is recorded only into a copy
that holds nothing waiting to be streamed, and only once the previous
recorded frame has ended in every slice. A slice that sees ``tuser`` before a
recorded frame's last zone band has ended aborts the frame and says so. The
top then drops that frame in all slices and sweeps its copy (reads and clears
the histogram words) before the copy is used again. The Interface
document gives the full rule in section Frame recording. One decision
for all slices means that a statistics packet never mixes two frames, and a
copy that was not read, or a frame that was cut short, can never add its
counts to a later frame.

Each slice samples its configuration inputs with ``tuser`` and holds them for
the frame. The register block loads its shadow set at the frame start after a
commit, and the configuration path to the slices is shorter than the pixel
path, so every slice sees the new values with the first sample of the frame.


Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - pixel distribution
     - ``top_pixel_pipe``
     - registers each pixel stream at the west edge, pipelines it to its slice,
       and makes the record decision for each frame
   * - phase-detect input
     - ``pd_input``
     - writes each row pair into one of two row-buffer pairs
   * - row buffers
     - four ``fakeram_256x64``
     - left and right rows of 1,024 samples, double-buffered
   * - correlator
     - ``pd_corr``
     - 16 lanes of absolute difference and accumulate
   * - fit
     - ``pd_fit``
     - minimum over 64 shifts, parabola, sequential divider
   * - results
     - one ``fakeram7_256x32``
     - one result word per window, two halves by frame parity
   * - statistics streamer
     - ``stats_stream``
     - reads finished copies and result halves, sends packets
   * - register ring
     - ``ring_node``, ``reg_block``
     - ring node on ``ring_clk``, registers in the core domain
   * - memory BIST
     - ``mbist_ctrl``
     - March C- on all 29 macros at core speed
   * - TAP
     - ``jtag_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS and BIST registers

Correlator
~~~~~~~~~~

The SAD for shift index ``s`` (displacement ``s - 32``) is summed over left
samples 32 to 991, whose partners ``R[i + s - 32]`` lie inside the row for
every shift, so every shift has 960 terms. The correlator has 16 lanes, and a
pass gives one shift to each lane. Each left sample is broadcast to all lanes
through a registered fan-out tree, while the right samples move through a
delay line. A pass takes 975 cycles, the 960 terms and 15 cycles to preload
the right samples, and the preload overlaps the shifting out of the previous
pass's sums to the fit. Four passes cover the 64 shifts, so a row pair takes
3,900 cycles, and the fit of one row pair overlaps the next pair's first
pass.

The lane count is a parameter (``PD_LANES``, 16 or 32), and row time scales
as 64 divided by it. The specification's 2,100 cycles a row pair at 32 lanes
becomes about 4,200 at 16, and the goal on the steady interval between row
pairs is 4,300 cycles. Our passes are a little shorter than that scaling
assumes, so the interval is 3,900 cycles, which the testbench's workload run
measures (``pd_row_cycles``), and 16 lanes meet the goal with 400 cycles to
spare. We use 16 lanes because the correlator's size follows the lane count.
At 32 lanes it was the largest unit of the top, about 11,700 cells in a
stand-alone synthesis, against 6,600 at 16.

Fit
~~~

The fit takes the minimum ``b = SAD[m]`` and its neighbours ``a`` and ``c``.
The subpixel fraction is ``(a - c) / (2 (a + c - 2b))``, which lies between
-1/2 and 1/2 because ``b`` is the minimum. A sequential divider gives it in
1/256 sample. At ``m`` = 0 or 63, or with a zero denominator, the fit reports
the integer shift with a zero fraction and a flag.

The fit writes the first result of a frame only into a results half that has
been streamed, so a half is never overwritten while it waits. The stall
backs up through the correlator and the row buffers to ``pd_tready``.


Scan and test
-------------

Each slice has eight chains of equal length (within 2%), each ending in a
lockup latch at ``scan_out``. The top RTL joins the slices' chains in a fixed
order: ``scan_in[k]`` feeds chain k of slice 0, whose ``scan_out[k]`` feeds
slice 1, and so on to slice 3. Slice 3's chain k then enters top segment k,
the top's own flops, which ends in a lockup latch at ``scan_out[k]``. A
lockup latch also sits wherever a top segment changes between ``clk`` and
``ring_clk``. The top's segments are stitched by location after placement and
sized so that the eight full chains are equal within 2%. The TAP's own flops
are not on the chains, as usual for the controller that runs test.

A lockup latch passes its bit on the falling edge, so scan data crosses
between slices, and from slice 3 into the top, in the low half of the cycle.
The slice's scan budgets count from that edge. It keeps 200 ps after the edge
for its latch, port buffer and wire to ``scan_out``, and gives the neighbour's
latch and the wire 150 ps into its ``scan_in``. Slice 0 is fed from the
tester at ``scan_in``, so the slice keeps the minimum delay of its scan
inputs at the rising edge, as for every input, and those inputs carry hold
delay cells. The top times the tester's path against the slice's hold arc,
measured from the slice's real clock arrival. At the top's ``scan_out``
ports the tester gets the half cycle less 350 ps. The same budgets hold in
every mode. The top's ``func``, ``capture``, ``bist`` and ``tap``
constraints carry a setup false path through the slices' scan pins into
``clk``, which is sound because ``scan_en`` is 0 there and a scan flop then
takes D. Hold stays timed on those paths, and the session that writes the
top's timing view leaves ``scan_en`` free and times them at the core period.
Clock gates take ``test_mode`` on their test enable. Scan ports are
declared in the RTL, with the top's ``scan_out`` tied low until stitching.

The BIST controller runs March C- on all 29 macros together, one operation a
cycle over addresses 0 to 255 (each macro ignores addresses beyond its depth).
The run takes 10 x 256 operations plus the collars' drain, about 2,570 cycles
or 2.4 us. It is started and read through the TAP.


Sizes
-----

The specification estimates the top at 16,000 cells of its own. The first
synthesis gave 29,903 with 32 correlator lanes, and the flow's synthesis of
the present RTL at 16 lanes gives 24,655, counting the five memories and the
four slices (black boxes) as one cell each. The planned size of the top is
therefore corrected to about 26,000 cells, the synthesized count with some 5%
to spare, and no logic is added or cut to meet the old figure.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cells
     - flip-flops
     - cells with hierarchy kept
   * - statistics streamer
     - ``stats_stream``
     - 8,831
     - 1,654
     - 8,874
   * - correlator
     - ``pd_corr``
     - 6,750
     - 993
     - 7,541
   * - fit
     - ``pd_fit``
     - 2,321
     - 350
     - 2,588
   * - register block
     - ``reg_block``
     - 1,490
     - 383
     - 1,746
   * - pixel distribution
     - ``top_pixel_pipe``
     - 1,259
     - 332
     - 1,372
   * - phase-detect input
     - ``pd_input``
     - 1,180
     - 292
     - 1,391
   * - ring node
     - ``ring_node``
     - 686
     - 168
     - 783
   * - memory BIST
     - ``mbist_ctrl``
     - 293
     - 64
     - 341
   * - TAP
     - ``jtag_tap``
     - 250
     - 62
     - 258
   * - memory wrappers, with their five macros
     - ``mem_row_buffer`` (four), ``mem_result``
     - 753
     - 44
     - 1,071
   * - configuration and slice registers of ``stats_top``, reset
       synchronizers and clock gates
     - ``stats_top``, ``reset_sync``, ``clock_gate``
     - 838
     - 323
     - 668
   * - slices
     - ``stats_slice`` (four)
     - 4
     - 0
     - 4
   * - total
     -
     - 24,655
     - 4,665
     - 26,637

The counts come from the flow's flat netlist. Flip-flops, memories and clock
gates keep their instance names through flattening and so name their unit,
and every other cell is counted with the unit whose cells it drives. As a
check, a synthesis with the same settings that keeps every module
(``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE`` = 0) gives the last
column, 8% more in all, because logic is neither shared nor mapped across a
module's ports there. Its units are up to 18% larger, and the memory
wrappers 42%, since the four row buffers share their write data and BIST
logic in the flat netlist. Only the top's own registers come out smaller.

The estimate was low mainly in two units, which together hold 15,600 cells,
nearly the whole estimate. Each correlator lane carries a 22-bit accumulator
and a 12-bit difference with their registers, about 420 cells a lane with
its share of the control. The
streamer's output FIFO holds 16 beats of 67 bits in 1,072 flip-flops with
their write enables and read multiplexers, since it must absorb every read
already issued to the slices while ``st_tready`` is low.


Floorplan
---------

Slice
~~~~~

The slice is 2:1 tall and sized so that standard cells, taps and macros fill
53% of the core.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - four register files, 8.36 x 33.6 um each
     - 1,124
   * - two zone stores, 33.25 x 46.8 um each
     - 3,112
   * - standard cells and taps (estimate, 24,000 cells)
     - about 3,000
   * - total
     - about 7,240
   * - core at 53%
     - about 13,660

A 2:1 core of that area is about 83 x 165 um, and the plan rounds it to
84 x 168 um. The outline is fixed from the first synthesis's cell area by the
same sum.

The four register files sit at the north-west corner as two tiers of facing
pairs. In each tier one copy is mirrored (pins east) and the other is not
(pins west), with a channel of about 12 um between them that holds that
bank's update logic and runs down both tiers into the core. The two zone
stores are stacked at the north-east corner along the east edge with pins
facing west, and a corridor of about 20 um between them and the register files
holds the zone-store logic. Pixel logic sits in the south half near the
ports, filters and colour sums in the middle, and histogram logic under the
register files. All ports are on the south edge: pixels and configuration
west of centre, readout and BIST east, and the clock near the centre. Routing
uses M1 to M6. Supply straps run on M5 and M6, with the M6 straps as the
block's supply pins and M5 over the macros.

Top
~~~

The four slices sit in a row along the north side with plain 10 um channels
between them, which hold no cells. Below them a strip of about 65 um holds the
top's logic. Row buffers are at the west end near the phase-detect pins, as
two facing pairs, with the correlator and fit to their east, the results
store next to the fit and the streamer at the east end beside the statistics
pins. The pixel pipelines run along the north of the strip under the slices'
south edges. Ring, TAP, BIST controller and the clock and reset pins are on
the south edge. Four slices of 84 um and three channels make 366 um, so the
die is about 374 x 240 um. Signals route up to M7, which also carries supply
straps. M8 and M9 carry supply from bumps on a 50 um pitch over the whole
engine, which are given to sign-off as the power sources, several points to
each pad.


Spare and revision cells
------------------------

Each level carries spare cells for fixes after tapeout that change metal
only. A group holds the kit's cells that such fixes need most, weighted by
what each synthesized netlist uses.

.. list-table::
   :header-rows: 1

   * - cell
     - slice
     - top
     - reason
   * - ``NAND2x1``
     - 1
     - 2
     - the top's netlist has 2,223 NAND2 against 875 NOR2
   * - ``NOR2x1``
     - 2
     - 1
     - the slice's has 1,648 NOR2 against 936 NAND2
   * - ``INVx2``
     - 1
     - 2
     - inverters are the top's most common cell (2,635), and a spare one
       also turns a NAND into an AND
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 1 each
     - with one pair tied they also serve as AOI21 and OAI21, which both
       netlists use often
   * - ``XNOR2x1``
     - 1
     - 1
     - the netlists use XNOR2 two to four times as often as XOR2
   * - ``BUFx4``
     - 1
     - 1
     - drives a 50 um net (about 9 fF by the platform's wire model) with a
       short edge
   * - ``SDFHx1`` (LVT)
     - 1
     - 1
     - the flop that the chains use
   * - ``TIELOx1``
     - 1
     - 1
     - holds the group's inputs low

Logic cells are RVT, as most of each netlist is. Groups stand on a regular
grid over the core, at a pitch that gives about 1% of the level's placed
cells: a group of 10 or 11 cells for every thousand or so. The grid covers
the rows outside the macros, sampled every 2 um along every row segment
at every eighth row position (a segment cut short between two macros gets
one sample at its middle), and not only the cells placed so far, since
repair and the clock tree later put buffers where placement left the rows
empty. Grid points over macros are dropped, and each of the others moves
to the nearest sample. Each group is one row of cells centred on its
point. Wherever a sample is still more than 25 um from a group's far end,
a group goes at the farthest such sample, which leaves 5 um of the 30 um
reach for the sampling step (1 um along a row, about 1 um across eight
rows) and legalization. The top's standard cells lie in a strip about
65 um high, broken by the phase-detect SRAMs, where that reach takes
about 56 groups, some 1.8% of its cells. Groups are added after placement repair and before
legalization, then fixed and marked so that no later repair touches them.
Their area is about 0.3% of the slice's core and is reported beside the
utilization, which counts only the functional cells.

The revision field of ``ID`` and ``IDCODE`` is four bits, each a tie-high
and a tie-low cell side by side behind the ``revision_cells`` wrapper. The
RTL changed for this after the freeze, so that the revision can change by
metal only. Global placement puts the driving cell of each pair near its
logic, and the flow then sets the other beside it and fixes both.


Power
-----

Static IR drop may be at most 3% per rail at 1.25 times the peak workload
(all slices at full rate with the correlator running). Static drop scales
with current, so the limit on the workload's own drop is 3% / 1.25 = 2.4%,
shared as 0.4% in the slice and 2.0% at the top, since the drops of the two
levels add.

SRAM power for the analysis is the specification's estimate for each macro at
1.06 GHz: 3 mW for a 64x256, 2 mW for a 1R1W 128x64, 2.5 mW for a 256x64 and
1.5 mW for a 256x32. The fakeram Liberty views carry their own clock-pin energy
of 1.345 pJ an edge, about 2.9 mW a clock pin at 1.06 GHz, which would be
counted on top of the estimate. The flow therefore gives sign-off run-time
copies of those views without internal power, made by a committed script
from the installed files.

The peak workload is a window of the testbench's workload run, marked by
FIGURE lines, in which all four slices take one sample a clock and the
correlator runs back to back. Sign-off reads power and IR over that window
only. The idle figure is the standard-cell power in a later window of vertical
blanking with autofocus off, after readout has ended, and must be at most
15% of the same figure at full load.
