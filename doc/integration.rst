Integration notes
=================

The engine is delivered as one hard macro, ``stats_top``, which contains the
four hardened slices ``u_slice0`` to ``u_slice3`` (``stats_slice``) and the
top's own logic: pixel pipelines, phase-detect correlator and fit, statistics
streamer, register ring node, memory BIST controller and TAP. It holds 29
SRAM macros, six in each slice and five at the top. The application
processor carries three engines, one for each concurrent camera, and each is
placed whole, with nothing of the chip placed or routed inside it.

Figures here are the specification's or name the build that gave them, with
builds lettered as in the run records *Second pass* to *Fifth pass*. The
delivered ones are those of the release run of the seventh pass, one
``make signoff`` and ``make handoff`` in a fresh clone (run record
*Seventh pass*), whose slice equals build C within 2% in every recorded
figure and whose top was built from its floorplan on the views of that
pass. Measured results against the targets are in the README's table.


Outline and layers
------------------

The four slices sit in a row along the north side, west to east, with plain
10 um channels between them that hold no rows and carry a placement
blockage. The top's logic fills a strip below them, with the row buffers at
the south-west corner next to the phase-detect pins and the results store on
the south edge midway along. Each slice is 86.346 x 170.64 um, an outline
fixed at RTL freeze (1,559 sites by 624 rows of core). The strip is 65 um
tall, or more where the top's cells at 53% need it, and they needed only
about 38 um in the first synthesis. Every core sits 1.08 um inside its die
edge. So the outline does not move with the cell count, and the routed DEF of
the release build gives it as 377.622 x 237.870 um (0.090 mm2), as for every
build since the first.

Slices route signals on M2 to M6 and the top on M2 to M7. M7 also carries
supply straps, which cross the slices and meet their M6 supply pins. M8 and
M9 carry the supply from the bumps over the whole engine, and the M9 straps
are the engine's supply pins. The abstract blocks every layer that the
engine occupies. Inside the engine every SRAM has a keep-out of 1 um beside
it and two rows (0.54 um) above and below, and the slices have a 0.54 um
halo in the top's power grid.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span in builds T2 to T5
   * - west
     - M4
     - ``pix0_*`` to ``pix3_*`` and ``pd_*`` (116 pins), at the top of the
       strip
     - y = 42.0 to 64.1 um
   * - east
     - M4
     - ``st_*`` (68 pins), midway up the strip
     - y = 27.3 to 40.1 um
   * - south
     - M5
     - test and TAP west of centre, ``rst_n``, ``clk``, ``ring_clk`` and
       ``ring_rst_n`` at the centre, ring east of it, ``scan_out`` under
       slice 3 (95 pins)
     - x = 183.9 to 356.6 um, ``clk`` at 188.316 um

Signal pins are 0.192 um apart, and the four clock and reset pins 0.48 um.


Ports and budgets
-----------------

A budget is the part of the cycle that the chip may use outside the engine.
Every budget counts from the clock edge as the engine's registers see it
(their mean clock arrival at that corner), and the minimum delay on every
port is 0. The engine is timed with a ``BUFx4_ASAP7_75t_R`` driving each
input and 5 fF on each output. Its timing views give setup and hold as
tables over the data pin's transition (10 to 320 ps) at 20 ps on ``clk``,
and for each output a late and an early clock-to-output arc, each timed at
the port at seven external loads (0 to 80 fF). The two arcs stand under
opposite ``when`` conditions on ``pix0_tvalid`` (``pix_tvalid`` in the
slice's view). The delay does not depend on that pin: the condition only
lets a timer without state analysis keep both arcs, the later for setup and
the earlier for hold. OpenSTA does so (the view check below); no other
timer was tried. The chip must therefore not hold ``pix0_tvalid``
constant by case analysis while it times the engine by its view, or one of
the two arcs drops out.

The ``clk`` pin's capacitance in each view is an effective one: the lumped
load at which a ``BUFx12f_ASAP7_75t_L`` with a 20 ps input edge takes as
long as it does on the level's own clock net with its parasitics, for each
edge. It is lower than the net's total (the top at SS: 9.24 fF rising
against 10.10 fF in all), because part of the net lies behind the wire to
the first tree buffer. The views are accurate when the chip drives ``clk``
with that cell close to the pin, as the top drives each slice. A weaker
driver or a long wire at the pin shifts every register of the engine by a
few ps against the view, and the chip should then time the engine flat.

The views' output tables are timed over lumped loads, so a long resistive
net beyond an output pin is left to the timer's driver model. Inside the
engine, every net from a slice whose load's edge reads over 200 ps at SS
is buffered at the slice's pin, so the slices drive short nets, and each
scan link between two slices has a buffer by both of its slice pins. The
release build's view check holds each level's view alone to flat timing
within 1.8 ps at every port group, corner and mode, and the slice's view
in the top's context within 4.7 ps at every pin (setup at
``u_slice2/bist_fail[1]`` at FF), against a limit of 5 ps. Where the
chip's margins at the engine's ports are a few ps, or its nets from the
engine's outputs are long, it should time the engine flat, from the
netlists and SPEF of the hand-off.

.. list-table::
   :header-rows: 1

   * - interface (clock)
     - ports
     - budget outside the engine
   * - pixel streams (``clk``)
     - ``pixN_tdata``, ``tvalid``, ``tuser``, ``tlast`` in, ``pixN_tready`` out
     - 380 ps in, 380 ps out
   * - phase-detect rows (``clk``)
     - ``pd_tdata``, ``tvalid``, ``tuser``, ``tlast`` in, ``pd_tready`` out
     - 420 ps in, 420 ps out
   * - statistics (``clk``)
     - ``st_tdata``, ``tvalid``, ``tuser``, ``tlast`` out, ``st_tready`` in
     - 500 ps out, 500 ps in
   * - register ring (``ring_clk``)
     - ``ring_in_*`` in, ``ring_out_*`` out
     - 1.6 ns in, 1.6 ns out
   * - TAP (``tck``)
     - ``tms``, ``tdi`` in, ``tdo`` out (changes on the falling edge)
     - 8 ns in, 8 ns out (40% of TCK)
   * - scan control and input (``clk``)
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - 40% of the period (4 ns in shift, 377.4 ps at speed)
   * - scan output (``clk``)
     - ``scan_out[7:0]``
     - half the period less 350 ps (4,650 ps in shift, 121.7 ps at speed)
   * - resets (own domain)
     - ``rst_n``, ``ring_rst_n``
     - asserted asynchronously, port to synchronizer within 943.4 ps
   * - TAP reset (``tck``)
     - ``trst_n``
     - asserted asynchronously, port to every TAP flop within 10 ns

Each mode has its own constraint file and is timed at SS and FF at sign-off.
The table gives the ports that carry traffic in each mode. The others are
still timed but carry nothing of use.

.. list-table::
   :header-rows: 1

   * - mode
     - held by the chip or tester
     - ports in use
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``trst_n`` = 0
     - streams, statistics, ring
   * - ``tap``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as ``func``, and the TAP
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, a BIST run going
     - TAP
   * - ``shift``
     - ``test_mode`` = 1, ``rst_n`` = 1, ``ring_rst_n`` = 1
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0, ``rst_n`` = 1, ``ring_rst_n`` = 1
     - functional ports, driven and observed by the tester

In mission mode the chip keeps ``test_mode`` and ``scan_en`` at 0. The pixel
streams are never stalled outside reset, so the front end needs no buffer
for back-pressure. The rules that the front end, the DMA and the ring master
must keep are in the Interface document, sections Pixel streams, Statistics
stream and Register ring.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mission and capture
     - scan shift
   * - core
     - ``clk``
     - 943.4 ps (1.06 GHz)
     - 10 ns (100 MHz)
   * - ring, asynchronous to ``clk``
     - ``ring_clk``
     - 4 ns (250 MHz)
     - 10 ns, in phase with ``clk``
   * - test, asynchronous to both
     - ``tck``
     - 20 ns (50 MHz)
     - 20 ns

Each clock may run below the rate in the table, in any ratio to the others,
as long as a ``tck`` period stays longer than a ``clk`` period, because the
BIST start request lasts one TCK period and ``clk`` must sample it. The
12-cycle bound on a ring access holds with ``clk`` at its rated frequency.

Uncertainty is 28 ps for setup and 8 ps for hold on every clock in every
mode, and timing carries 5% on-chip variation (10% on the SRAMs). Every
crossing between the clocks goes through a two-flop synchronizer or a
handshake built on one, and is bounded to one core period with
``set_max_delay -ignore_clock_latency``. No clock groups are used. In shift
``clk`` and ``ring_clk`` must be pulsed together, because the chains pass
between them through lockup latches.

The clock enters at the centre of the south edge. Each slice's ``clk`` pin
is driven by a spine of its own, a ``BUFx12f`` at the port and then one every
40 um, and small delay stages near the pins bring the four pins within 8 ps
of each other. A slice's registers sit about 220 ps behind its pin at SS
(the slice's mean latency, written beside its timing view). The top's own
tree, with its three root clock gates and its SRAMs, is delayed at its root
until its registers' mean arrival equals the slices' pin arrival plus that
latency. In build T1 the registers of both levels sat about 450 ps behind
``clk`` at SS. Skew across the whole engine must stay within 100 ps in flat
timing; the release build reads 80.5 ps at SS and 73.0 ps at FF over
every register and memory clock pin of ``clk``, from its netlists and
SPEF.

The chip sees one insertion delay at ``clk``, the mean arrival that the port
budgets count from, which is written beside the engine's timing view for
each corner. The chip's tree should balance the engine's ``clk`` to it.


Resets
------

Each domain has its own active-low reset, which asserts at once. ``rst_n``
and ``ring_rst_n`` are released through a two-stage ``reset_sync`` in their
domain, so the logic behind a port leaves reset on the second rising edge of
its clock after the port rises. The slices take the top's synchronized core
reset and synchronize it again. ``trst_n`` resets the TAP's flops directly,
as IEEE 1149.1 has it. The resets may be released in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - reset
     - what a reset of this domain alone does
     - first transfer after release
   * - ``rst_n``
     - Top core logic and all four slices. Streams stop, packets end,
       counters, copies and configuration registers clear, and a BIST run
       ends. The ring answers with status reset.
     - ``pixN_tready`` rises once each slice has cleared its histogram
       memories (128 cycles), ``pd_tready`` on the fourth ``clk`` edge
   * - ``ring_rst_n``
     - The ring node alone. Messages in it are lost, and the core and its
       registers run on.
     - a message may start on the third ``ring_clk`` edge
   * - ``trst_n``
     - The TAP alone. A BIST run goes on and can be read afterwards.
     - the TAP follows ``tms`` from the first ``tck`` edge

At power-up all three resets are asserted, and ``rst_n`` and ``ring_rst_n``
are released once ``clk`` and ``ring_clk`` run. In mission mode ``trst_n``
may stay asserted, which is how ``func`` is timed. With ``test_mode`` at 1
each synchronizer hands its raw reset port to its domain, and the tester
holds ``rst_n`` and ``ring_rst_n`` high through shift and capture. A BIST
run leaves test patterns in the memories, so ``rst_n`` must be pulsed
before mission use. The full rules are in the Interface document, section
Resets.


Register ring
-------------

The ring carries two-word messages on ``ring_clk``, with ``ring_in_last`` on
the second word. A node takes a request whose hop count is 0 and passes any
other on with the count less one. So the three engines can share one ring,
``ring_out`` of one into ``ring_in`` of the next, and a request reaches the
k-th engine along the ring with hop count k. Every request taken is answered
with one response message. One access may be outstanding in each engine, and
it takes at most 12 ring cycles from the request's first word in to the
response's first word out when no forwarded traffic is in the way.
Forwarding takes two ring cycles, or three while the node sends a response.

The message format and status codes are in the Interface document, section
Register ring, and the register map in section Registers. ``ID`` at 0x00
reads 0x5AF0_0001, which is a quick check of each engine's place on the
ring.


Scan
----

There are eight chains. Chain k runs from ``scan_in[k]`` through chain k of
slices 0, 1, 2 and 3 in turn and then through the top's own flops to
``scan_out[k]``. The top's segment is ordered by placement and stitched
after it. Each slice chain ends in a lockup latch at its ``scan_out``, so
there is a latch at every slice boundary. The top adds one wherever its
segment changes between ``clk`` and ``ring_clk``, and one at the end of the
chain next to the ``scan_out`` port. The end latches take ``clk`` from a
spine of their own, balanced to the mean arrival of the top's registers, to
which the ``scan_out`` budgets count. The latches pass their bit on the
falling edge and take no shift cycle. The TAP's flops are not on the chains.

The chains are 2,065 or 2,066 cells long (1,488 or 1,492 of them in the
slices), within 2% of each other at each level, so a load takes about 21 us
at 100 MHz. The exact lengths and each cell's position, clock domain and
polarity (the chains may invert) are in the chain definitions, which come
with the views.

A pattern is applied as follows.

#. Hold ``rst_n`` and ``ring_rst_n`` at 1 and set ``test_mode`` to 1. This
   forces the clock gates open and hands each raw reset port to its domain.
#. Set ``scan_en`` to 1 and shift at 100 MHz, with ``clk`` and ``ring_clk``
   pulsed together, for the length of the chains.
#. Set ``scan_en`` to 0 and allow it one shift period to settle. The paths
   from ``scan_en`` to the scan flops and to the reset flops' scan muxes are
   timed at 10 ns in the ``shift`` constraints, setup and hold at SS and FF,
   since ``scan_en`` never changes within an at-speed cycle. ``test_mode`` is
   held by case analysis in every mode, so sign-off does not time its paths.
#. Launch and capture with two pulses of ``clk`` at 943.4 ps (launch off
   capture). ``ring_clk`` is timed at 4 ns in this mode.
#. Set ``scan_en`` to 1 and shift the response out while the next pattern
   goes in.


Memory BIST through the TAP
---------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. Its instructions are ``IDCODE`` (0001), ``BIST_CTRL`` (1000),
``BIST_STATUS`` (1001) and ``BYPASS`` (1111 and every other code), and their
data registers are given in the Interface document, section Test access
port. ``trst_n``, or five ``tck`` cycles with ``tms`` high, selects
``IDCODE``, and ``tdo`` is driven low outside Shift-IR and Shift-DR.

A run tests all 29 macros together with March C- at core speed: up (w0),
up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). The
sequence that starts and reads it is delivered as SVF with its expected TDO.

#. With ``clk`` running at 943.4 ps, ``rst_n`` and ``ring_rst_n`` released,
   every ``pixN_tready`` high and ``test_mode`` and ``scan_en`` at 0, reset
   the TAP and go to Run-Test/Idle.
#. Load ``IDCODE`` and read 0x15AF_0001.
#. Load ``BIST_CTRL`` and shift in a 1. Update-DR starts the run.
#. Load ``BIST_STATUS`` and read 0x4000_0000 (bit 30, running).
#. Wait in Run-Test/Idle for the run.
#. Read ``BIST_STATUS`` again. A pass reads 0x2000_0000 (bit 29, done, and
   no fail bit). On a miss, bits 28:0 name the failing macros in the order
   of the Interface document, section Test access port.

The run's length follows from the controller. Each of the six elements
visits all 256 addresses (a macro ignores those beyond its depth), with one
operation at each address in the first and last elements and two in the
four between, which makes 10 x 256 = 2,560 operations at one a cycle. The
start synchronizer, the two cycles in which the clock gates open, the
slices' command register and the compare of the last read add about a dozen
cycles, so a run takes about 2,570 core cycles (2.4 us). The SVF allows 64
cycles for that overhead and waits twice the 2,624 cycles, which is 248 TCK
cycles at 20 ns. The whole sequence is 405 TCK cycles (8.10 us) with 108
TDO bits compared. With a slower ``clk`` the wait must grow in proportion.

The SVF addresses one engine, with ``HIR``, ``TIR``, ``HDR`` and ``TDR`` at
0. Where the three engines share one TAP chain, ``HIR`` and ``TIR`` take 4
bits (``BYPASS``) and ``HDR`` and ``TDR`` 1 bit for each engine before and
after the one under test.


Power grid
----------

Both levels have M1 and M2 rails and straps on M5 (0.12 um, every 2.7 um in
the slice and 5.4 um in the strip, over the SRAMs' M4 supply bars) and M6
(0.288 um every 5.4 um, the slice's supply pins). The top adds M7 straps
(0.544 um, a pair every 5.4 um) over the whole engine, vertical M9 straps
of 2.0 um with a strap of each rail every 25 um, and horizontal M8 straps of
2.0 um at twice that density, a strap of each rail every 12.5 um.

The bumps are 50 um apart on each rail. In the engine's own coordinates the
sign-off analysis feeds VDD at (19.58 + 50i, 19.58 + 50j) um for whole i and
j, and VSS a quarter pitch off in both axes, at (32.08 + 50i, 32.08 + 50j)
um. That gives 40 VDD and 35 VSS bumps on the engine's outline, each
16 um bump feeding its M9 strap at three points. Where the chip's bumps land
elsewhere, for example on a mirrored instance, the static drop must be
analysed again.

Static drop may be at most 3% per rail at 1.25 times the peak workload (all
slices at full rate with the correlator running). Drop scales with current,
so the workload's own drop may be 2.4%, and since the drops of the two
levels add, that is shared out between them.

.. list-table::
   :header-rows: 1

   * - level
     - share at the peak workload
     - at 1.25 times peak
     - fed in the analysis at
   * - slice
     - 0.4%
     - 0.5%
     - its M6 supply pins
   * - top
     - 2.0%
     - 2.5%
     - the bumps, with each slice at its recorded power
   * - engine
     - 2.4%
     - 3.0%
     - the sum of both

The bumps are ideal sources in this analysis, so the drop in the package and
the bumps is outside the engine's 3%.


Metal-only changes
------------------

Both levels carry spare cells and the top carries revision cells, so that a
fix after tapeout can be made in the metal layers alone. Signals route on M2
and above, and V1 joins them to the cells' M1 pins, so such a change leaves
the base layers (the cells with their M1) as they are and redoes V1 and
the metal above it around the change.

Spare cells stand in groups on a regular grid over the standard-cell area
of each level: about 1% of the slice's cells (28 groups) and 1.8% of the
top's (56 groups, run record of the tenth pass), since every standard cell
must have a complete group within 30 um. The slice's groups are part of
its layout, so each of the four slice instances has its own.

.. list-table::
   :header-rows: 1

   * - level
     - cells in a group
   * - slice
     - ``NAND2x1``, two ``NOR2x1``, ``INVx2``, ``AOI22x1``, ``OAI22x1``,
       ``XNOR2x1``, ``BUFx4`` (RVT), ``SDFHx1`` (LVT), ``TIELOx1``
   * - top
     - two ``NAND2x1``, ``NOR2x1``, two ``INVx2``, ``AOI22x1``,
       ``OAI22x1``, ``XNOR2x1``, ``BUFx4`` (RVT), ``SDFHx1`` (LVT),
       ``TIELOx1``

A spare is named ``spare_<group>_<member>``. Every input of a group,
including the flop's clock, data, scan input and scan enable, is tied low
by the group's own ``TIELOx1`` on the net ``spare_<group>_low``, and every
output is open. Spares are fixed in place and marked so that no repair
uses them, and they are on no scan chain or clock tree. From every standard
cell, a complete group lies within 30 um, measured from the cell's centre
to the farthest cell of the group along the axes. ``make check-spares``
measures this on the routed database of each level, and ``make handoff``
lists every spare with its cell and location.

To use a spare gate, we take its inputs off the tie net and wire them and
its output to the logic. The tie cell goes on holding the inputs that stay
unused. A spare flop also needs a clock, which it takes from the nearest
leaf of the tree. It then adds a sink to that leaf, so the change must be
timed again for hold at the fast corner, as any metal change must be with
its new parasitics. A spare flop is not on the chains, so it cannot be
scanned.

The revision in ``ID`` and ``IDCODE`` comes from four pairs of revision
cells at the top, ``u_revision.gen_bit[n].u_high`` (``TIEHIx1``) and
``u_revision.gen_bit[n].u_low`` (``TIELOx1``) for bit n, which abut in one
row near the logic that reads the bit. One cell of each pair drives the bit
and the other's output is open: in this release bit 0 comes from its
tie-high cell and bits 1 to 3 from their tie-low cells, for revision 0x1.
A new revision moves the bit's net from one cell's output pin to the
other's, which changes V1 and the M2 stub over the pair. The value is a
constant, so timing does not change, and LVS against the new netlist
confirms it. Both cells of every pair are in the top's spare list.

Hand-off views
--------------

``make handoff`` builds the views into build/handoff/.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - top
     - slices' GDS merged in, SRAM cells empty
   * - LEF abstract
     - slice, top
     - every occupied layer blocked
   * - Liberty
     - slice and top, at SS, TT and FF
     - one corner a session, without driving cells, at 20 ps on ``clk``;
       setup and hold over the data pin's transition, late and early
       clock-to-output arcs over the load (conditions above), all with the
       5% OCV derate; the mean clock latency beside it
   * - netlist
     - slice, top
     - with and without supply pins, tap and filler cells left out
   * - SPEF
     - slice and top, at SS, TT and FF
     - one extraction, since ASAP7 has one set of extraction rules
   * - SDC
     - top in ``func``, ``capture``, ``shift``, ``bist`` and ``tap``, slice
       in all but ``tap``
     - clocks, derates and port budgets as above
   * - scan chain definitions
     - top, flat
     - every cell of every chain, slices included, by position from
       ``scan_in``
   * - BIST sequence
     - top
     - SVF with expected TDO, replayed into the RTL and the routed netlists
   * - spare cell list
     - slice, top
     - instance, cell, group and location of every spare, and the top's
       revision cells


Estimates and what was not run
------------------------------

The SRAMs are the platform's fakeram and fakeregfile abstract models, with a
LEF, a typical-only Liberty view and no layout. The typical view serves every
corner with twice the on-chip variation (10% instead of 5%, in the derate
files of each level). Their power is the specification's estimate for each
macro at 1.06 GHz (3 mW for a 64x256, 2 mW for a 1R1W 128x64, 2.5 mW for a
256x64 and 1.5 mW for a 256x32), with the Liberty views' internal power
taken out. So every figure that involves them is an estimate: the timing of
paths into and out of the SRAMs (the histogram update loop among them),
power, static drop, and DRC and LVS, which see empty SRAM cells. With the
real memories in place the chip must time, analyse and check those again.

The following was not run.

* Power on silicon-accurate models. The only post-layout power is the
  sign-off's, on the kit's predictive cells and the SRAM estimates.
* An antenna check beyond the flow's. ASAP7 has no antenna rules, so
  ``check_antennas`` can only confirm that.
* Dynamic drop and current density. Sign-off checks static drop only.
* Timing with the chip's own clock tree, drivers and loads, for which the
  port budgets above stand in.
