Third pass: 16 lanes, the top rebuilt on slice C, and the misses by class
========================================================================

These runs took the correlator to 16 lanes, rebuilt the top from synthesis
on the views of slice build C, and worked through the top's misses of the
second pass class by class. Slice builds keep their letters (C is the one
signed off in the second pass), top builds go on from T2.

RTL and synthesis
-----------------

``PD_LANES`` went from 32 to 16 (commit 8029834), after the review recorded
as findings 19 and 20 in doc/design_review.rst. The top RTL now joins the
slices' chains (``scan_in[k]`` to slice 0, each slice's ``scan_out`` to the
next). The flow's synthesis of the top gives 24,655 cells (31,455 at 32
lanes), against the corrected plan of about 26,000. The workload measures
3,900 cycles a row pair against the goal of 4,300, and every bench run
passes (coverage 99.5% of lines and 98.8% of branches, mutants 27 of 30 and
15 of 20, as before).

Slice build D: scan budgets from the falling edge (failed)
----------------------------------------------------------

Flat timing of the second pass read -29.8 ps on the slice-to-slice scan
paths, with about 200 ps of hold buffers at each slice's ``scan_in``, which
the slice's own hold repair had added against a minimum input delay of 0 at
the rising edge. Build D counted the scan inputs from the falling edge
instead, so the hold buffers went away, and was rebuilt from scan stitching
(setup +33.0 ps, hold +8.7 ps in the flow's final report). Its sign-off
failed::

    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  sdc          34 of 38 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0.15] ns
            against the mean clock arrival at SS (min at most 0, max at least 0.566)

The project's port budget in signoff/stats_slice.toml puts every input's
minimum at or before the mean clock arrival, and an entry can only tighten
it, so the scan inputs keep build C's budget and their hold buffers. Slice
build C is the slice again, with its views written afresh (below). A build
E that added a port buffer to build D's scan inputs was stopped once this
was clear.

The scan paths at speed
-----------------------

With the hold buffers kept, the -29.8 ps path stays as it was: a chain
crossing from slice 1's end latch to slice 2's first flop, timed at the core
period in the functional, capture, BIST and TAP modes. In all of them
``scan_en`` is held at 0, so the scan input of every scan flop is ignored
and the data only moves in shift, at 10 ns, where the same path has 4.6 ns
to spare. The top's at-speed modes now leave the paths through the slices'
scan pins untimed for setup (hold stays timed), with the reason in the
constraints. scripts/prove_scan_select.py proves from the kit's Liberty
functions that no scan flop's state depends on SI while SE is 0 (24 of 24
scan flops), and fails with SE free; the floorplan check confirms that
every SE pin is fed from ``scan_en``.

The slice's timing view against flat timing
--------------------------------------------

scripts/check_views.py timed the top twice on builds C and T2, flat and
with the slice's Liberty view, and compared the worst slack through every
slice pin. The view was optimistic on every group. At the pin of the
-29.8 ps path::

    corner group    setup flat  setup view  optimism  at pin
    slow   scan_in  -29.8       +13.8       +68.2     setup u_slice2/scan_in[5]   (views at 0 ps input slew)
    slow   scan_in  -29.8       -1.0        +53.4     setup u_slice2/scan_in[5]   (views at 40 ps, clk 20 ps)

Two causes account for it. OpenSTA's ``write_timing_model`` leaves the
constraints' OCV derates out of its setup and hold arcs (with derates off
the view matches the netlist exactly, with them on the netlist loses about
19 ps at SS, 14 at TT and 11 at FF). The arcs are also single values at one
input slew, while the slice's inputs see 116 to 239 ps at the first cell
inside. So the two analyses timed the same path, and the view was wrong.
The views are now characterized at 40 ps on data inputs and 20 ps on the
clock, the top's views leave out the driving cell, and the arcs are
corrected for the derates (flow/scripts/timing_margins.tcl).

Top power grid
--------------

The second pass's top dropped 2.18% of VDD at u_slice1 against a share of
2%. Experiments on the floorplan of build T2, with the slices and memories
at their recorded power and the sign-off's bump points, each changing one
thing (static drop, worst rail)::

    grid                                                   drop
    as built (M7 10.8 um, M8 and M9 1.6 um at 25 um)       2.14%
    M7 at 5.4 um                                           1.83%
    M8 and M9 at 2.0 um                                    1.92%
    M8 at 12.5 um, M8 and M9 at 2.0 um                     1.39%
    all three                                              1.15%

Setting a layer's resistance near zero on the routed T2 showed the same:
the upper mesh (M8 and M9) and the slices' M6 pins carried most of it, the
M6-to-M7 vias almost none (2.18% to 2.12%), and a bump modelled as its whole
16 um pad instead of three points changed nothing (2.17%). The drop into the
slices was limited by the M9 strap between a bump and the next M8 strap and
by M7 feeding the slices' M6 pins. M7 carries no signal at the top (0.01%
used at global route), so the grid now runs M7 at the M6 pitch, M8 at twice
M9's density and M8 and M9 at their widest straps. The drop maps before and
after are runs/stats_top_ir_before.png and runs/stats_top_ir_after.png.

Top clock tree
--------------

The top's own registers spread 143 ps in flat timing of the second pass.
Tracing the latest ones found the causes:

- the gate lift had moved the streamer's gate onto the root net, which the
  last root delay buffer (BUFx2) drove at 116 ps of slew, and the gate
  (ICGx1) then drove its first buffer over a long wire at 244 ps of slew,
  because that buffer had been moved to the centre of its sinks;
- the SRAMs' leaves arrived up to 45 ps ahead of the registers;
- the gated branches were balanced by level, not by delay.

The tree now has a strong root driver with the delay buffers ahead of it,
gates sized to ICGx4, only leaf buffers moved to their sinks, delay buffers
in front of early SRAM leaves, each gated branch balanced to the registers
on the free clock (within 5 ps in build T4), and leaves above 40 ps of slew
at SS split in two. A first trial that balanced every leaf one level up or
down made the spread worse (registers from 450 to 725 ps at CTS), because
raising a leaf loads its parent and moves its siblings, and was dropped.

Top build T4
------------

Build T4 was the top from synthesis at 16 lanes on slice C's views, with the
new grid and clock tree (commits 73aac01 and 742a268). It routed with no
violation (9,305 router markers after the first pass, 0 at the end), and its
sign-off of 21:30 passed equivalence and the RTL check, which the second
pass held as 'tool:' rows, the grid, IR drop and the clock checks::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    Net              : VDD
    Worstcase IR drop: 8.10e-03 V
    Percentage drop  : 1.16 %
    Net              : VSS
    Percentage drop  : 1.07 %
    FAIL  crossings    13 of 17 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: scan_lockup_3 (ring_clk)
            to scan_out[3] (clk), scan_lockup_4 (ring_clk) to scan_out[4] (clk)
    OPEN  slack        104 of 114 items passed
            fail hold/func/FF: -0.006025 ns (at least 0), u_mbist.bist_fail[27]$_DFFE_PN0P_/QN
            to u_stream.return_data[39]$_DFFE_PP_/SI; 26 of 9565 endpoints miss
            fail hold/func/TT: -0.003329 ns (at least 0), pix2_tdata[2] to
            u_pixel_pipe.edge_data[26]$_DFFE_PP_/D; 1 of 9565 endpoints miss

Setup was +19.5 ps and power 136.8 mW in the workload's peak window. Flat
timing passed setup everywhere (+19.5 ps, so the at-speed exception and the
views removed the -29.8 ps) but read hold -10.8 ps at FF, from the slices'
readout data into the streamer's return data registers, which sit far from
the streamer's gate and got their clock about 100 ps after the launching
flops. Flat skew was 120.0 ps at SS and 95.3 ps at FF (154.4 and 96.3 in
the second pass)::

    corner  group       sinks  earliest   latest   spread
    slow    top          4449     422.6    527.4    104.9
    slow    u_slice0     3005     413.2    458.5     45.3
    slow    all         16469     407.5    527.4    120.0

The top's own registers alone spread 105 ps, with a tail of some 600
registers on leaves far from their parents, so no alignment of the two
levels brings the whole under 100 ps.

The top's chains 3 and 4 ended on their ``ring_clk`` flops, since the stitch
put ``clk`` first behind the slices. Build T5 keeps ``clk`` last, raises the
top's hold margin from 15 to 25 ps, times the slices' arcs a further 5%
early in the flow's hold repair, and moves the top's tree one root delay
buffer earlier (allowance 40 ps).

Two further trials on T4's tree were dropped before T5. Raising the latest
register's leaf one level at a time, judged on every register, raised 8
leaves and moved the latest arrival by 0.6 ps, since the tail sits on many
leaves that end at nearly the same time. Delay buffers on the early leaves
moved the whole tree later (441 to 518 ps became 478 to 574 ps) and widened
it.

Top build T5
------------

Build T5 is T4's placement stitched again with ``clk`` last and built from
the clock tree on (commits 2b5e0e2 and 1fe6df6 for the constraints). The
tree step put the gated branches within 2 ps of the free clock, and the
router ended with no violation. The flow's final report read setup +25.1 ps
at SS and hold +8.4 ps at FF. Its sign-off of 22:47, with a run of 23:04 of
the constraint checks after the crossing fix::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    17 of 17 items passed
    PASS  electrical   31 of 31 items passed
    PASS  slack        114 of 114 items passed
    PASS  macros       15 of 15 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  clocks       43 of 55 items passed
            fail port_skew/func/SS/clk: 0.079864 ns (at most 0.04717), scan_lockup_0/CLK at 0.4808,
            mean 0.4009; 5 of 188 port registers over
    SIGNOFF FAIL stats_top (not signed off): 27 passed; failed: clocks, constrained
    (23:04, constraint checks only)
    PASS  crossings    17 of 17 items passed
    PASS  slack        114 of 114 items passed
    PASS  constrained  40 of 40 items passed
    OPEN  clocks       43 of 55 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          49 of 49 items passed

Setup is +21.7 ps at SS and hold +12.0 ps at FF over every mode, clock pin
slew at most 40.0 ps at TT (limit 60 ps), and power 137.1 mW in the
workload's peak window with the slices at their recorded power. The top has
24,646 cells at synthesis and 34,262 placed, 108,412 in the engine. The
first run wrote the top's figures into runs/signoff.csv although it failed,
and they were taken out again: the top's row waits for a passing run.

The project's own checks on builds C and T5, all on the routed netlists and
extracted parasitics::

    PASS skew: clock arrival spread 93.7 ps at slow, limit 100 ps
    PASS flat timing: worst setup slack 21.7 ps, worst hold slack 6.0 ps over 10 mode and corner runs
    PASS idle power: 5.764 mW in blanking against 66.019 mW at full load, 8.7%, limit 15%
    PASS stats_slice: SLVT 8.8% of 26,491 cells, limit 25%
    PASS stats_top: SLVT 3.3% of 34,262 cells, limit 25%
    PASS stats_slice: utilization 53.0%, target 52 to 54%
    PASS stats_slice: 8 chains of 372 to 373 cells, spread 0.27%, limit 2%
    PASS stats_top: 8 chains of 2065 to 2066 cells, spread 0.05%, limit 2%
    scan_flush stats_slice: 8 chains, 0 failed: PASS
    scan_flush stats_top: 8 chains, 0 failed: PASS
    reset_x stats_slice netlist: 6 control outputs, 0 unknown after reset: PASS
    reset_x stats_top netlist: 11 control outputs, 0 unknown after reset: PASS
    PASS svf replay: all 108 TDO bits match over 405 TCK cycles
        (no fault, and one stuck bit in each macro type: u_slice2's register file,
        u_slice1's zone store, u_pd_left1 and u_pd_result, each reported alone)
    BIST: 1 run, 2566 core cycles in all at 0.9434 ns (2.42 us)
    PASS scan select: 24 of 24 scan flops proved
    FAIL view check: 61 findings over 5 ps or in the constraints, first slice in context
         pixel stream slow (+44.5 ps at u_slice2/pix_copy); ... readout request slow
         (+47.4 ps at u_slice0/rd_addr[5])

The view check is the one own script that fails. Alone, both levels'
corrected views match their netlists on every input group to 0.0 ps, and
their outputs read hold 9 to 28 ps optimistic, since one clock-to-output
table serves both checks. In the top's context the slices' inputs see edges
of up to 289 ps at the first cell inside, where the view is characterized
at 40 ps, and setup there reads up to 47.4 ps optimistic. Every SDC of both
levels reads clean onto the routed netlists. Flat timing, which passes, is
the reference, and the row stands in signoff/pending.

Flat skew, before and after (ps)::

    corner  group  second pass (C, T2)  T4      T5
    slow    top    143.0                104.9   93.7
    slow    all    154.4                120.0   93.7
    fast    all     96.3                 95.3   84.4

The static drop of the top, with the slices at their recorded power and the
bumps as sources, went from 2.18% (T2) to 1.16% of VDD and 1.07% of VSS in
T5, 0.84 points under the top's share of 2%. The drop maps, drawn by
scripts/ir_map.py from the sign-off's voltage files of T2 and T5 at the
same full scale of 2.5%, are runs/stats_top_ir_before.png and
runs/stats_top_ir_after.png. The analysis gives each slice one node at its
centre, drawn as the square over each slice.

What is open
------------

The scan_out lockup latches' port skew (above) keeps the top from SIGNOFF
PASS. They were placed at the ports since the second pass, so that the half
cycle after them stays short, but at the south edge they end up on the far
ends of their leaves. Placing each on its chain's last flop and routing the
short wire to the port is the next build. Flat timing and flat skew now
pass, so a change there must keep them.

Releases
--------

The slice's sign-off with ``--record`` (21:09) wrote the 16-lane bench
figures to runs/signoff.csv, and its ``--release`` run (21:34) ended in
SIGNOFF PASS with every check passed or not applicable. The top's
``--release`` run of 23:30 fails clocks on its open item::

    FAIL  clocks       43 of 55 items passed
            fail port_skew/func/SS/clk: 0.079864 ns (at most 0.04717), scan_lockup_0/CLK ...
            [open: port skew up to 79.9 ps at SS ...]

Every other check that it had finished by 00:13 passed, as in the sign-off
of 22:47; DRC, mutants, levels, goals and the record were still running.
