Fourth pass: the scan_out lockups' clock, and the clean release run
==================================================================

These runs closed the top's last open sign-off item, the port skew of the
lockup latches at the ``scan_out`` ports, and then built and signed off both
levels with one ``make signoff`` and one ``make handoff`` from a fresh
checkout. The RTL is that of the third pass (commit 8029834).

The scan_out lockups in build T5
--------------------------------

Build T5's sign-off failed port skew on the five lockup latches that end
chains 0 to 4 at their ``scan_out`` ports. A query of T5's routed database
with its SS parasitics (openroad, 00:40) gave, against a register mean of
400.9 ps::

    lockup  leaf                               clock at   last flop's clock
    0 to 4  clknet_leaf_64_pd_clk_gated        491 ps     420 to 472 ps
    5 to 7  clknet_leaf_71_stream_clk_gated    434 ps     406 to 423 ps

All eight latches stand within 3 um of each other at the south edge
(x = 355 um), where the ports are. The pd branch's nearest net of its own
lies 168 um away, so the tree builder stretched one leaf out to the five
pd latches. Placing each latch on its chain's last flop, the plan of the
third pass, would not have served: chain 2's last flop is clocked at
472.2 ps, 71 ps after the mean.

The tree step now takes the chain-end latches off the tree before it is
built, as it does the SRAMs and the slices, and afterwards gives each
branch's group a spine of strong buffers every 40 um from the clock net
that brings the group nearest the registers' mean, then delay buffers while
it is early (flow/scripts/cts.tcl, commit 53f13b8). A first version tried
only the nets of the latches' own gated branch; the best, the gate's own
output, put the pd latches at 328.9 ps against a mean of 247.7 ps at that
step (+81 ps), since the pd branch ends 200 um from the ports. The version
committed also tries the free clock's nets, the root's delay chain included
(the 40 nearest within 300 um that are ahead of the mean). The clock gates
pass the clock in test mode, so in shift and capture a latch on the free
clock sees the same edges as its last flop. Both groups then hang from
``clknet_0_clk`` through six spine buffers, at +15.3 and +15.5 ps from the
mean in the tree step's placement estimate.

Top build T6: the spines, aimed at the late arrival
---------------------------------------------------

Build T6 is T5's stitched placement built again from the clock tree with
commit 53f13b8. The router ended with no violation, and the flow's final
report read setup +20.3 ps at SS and hold +11.0 ps at FF. The chain-end
latches came out where they were aimed (openroad on the routed database
with its SS parasitics, 01:45)::

    lockup  leaf                                  clock at   mean of the registers
    0 to 4  clock_leaf_lockup_pd_clk_gated        408.6 ps   409.7 ps
    5 to 7  clock_leaf_lockup_stream_clk_gated    405.5 ps

The flat skew check on slice C and T6 (make check-skew into a folder of its
own, 01:50) then read::

    slow    top          4449     405.5    505.2     99.7
    slow    all         16469     405.5    505.2     99.7
            earliest scan_lockup_6/CLK, latest u_stream.slice_rd_addr[5]$_DFF_P_/CLK
    fast    all         16469     239.5    317.6     78.1
    PASS skew: clock arrival spread 99.7 ps at slow, limit 100 ps

The latches were now the earliest sinks of the clock, 10 ps ahead of the
next register (415.4 ps), and left 0.3 ps of the limit. The cause was a
mismatch of terms: the spine step compared the latches' late arrival with
the registers' mean, which sign-off's ``mean_clock_arrival`` takes midway
between early and late latency. In those terms the latches stood about
33 ps ahead of the mean (late 405.5 ps, early 347.4 ps). Commit 64150fd
measures the group midway too. T6's sign-off was stopped once this was
found; the other registers' spread (415.4 to 505.2 ps, 89.8 ps) is what the
next build should show.

Builds T7 and T8: the midway taken across two corners (failed)
----------------------------------------------------------------

Build T7 took the midway measure (commit 64150fd) and chose the spine's
source by building a trial spine from each of the 40 nearest clock nets.
The tree step printed::

    cts: 5 chain-end lockups of pd_clk_gated from clknet_2_3_0_clk_regs (38 nets tried),
         5 spine buffers, 0 delay buffers, at 422.1 ps against a mean of 423.0
    cts: 3 chain-end lockups of stream_clk_gated from clknet_2_3_0_clk_regs (40 nets tried),
         5 spine buffers, 0 delay buffers, at 423.0 ps against a mean of 423.3

The routed build read otherwise. The flat skew check (02:52) failed::

    slow    all         16469     407.6    534.4    126.8
            earliest u_slice3/u_zone_store.u_copy0.u_macro/clk, latest scan_lockup_0/CLK
    FAIL skew: clock arrival spread 126.8 ps at slow, limit 100 ps

and openroad on the routed database read ``scan_lockup_0/CLK`` at 534.4 ps
late and 458.2 ps early at SS against a mean of 406.7 ps, so port skew
would have failed by more than in T5. The tree step's database read again
at the slow corner alone gave 518.5 ps against 422.1 ps. Commit 3683dd3
took this for a fault of the trial loop, dropped the trials and hung the
spine from the root of the top's tree (``clock_root_driver_clock``), with
``BUFx2`` stages added and measured one at a time. Build T8, with that
commit, printed 417.7 ps against 423.0 ps after five spine buffers and nine
delay stages, and its tree-step database read again at the slow corner
gave 560.1 ps late and 483.8 ps early against 426.1 ps: the same error.

The cause was the corners. The tree step has the slow and fast corners
loaded, and a pin's early arrival there is the fast corner's (277.3 ps for
the latches of T8), so the midway taken there lay about 100 ps under the
slow corner's. Commit b101374 balances the group's late arrival, which is
the slow corner's, against the late mean of every register of ``clk``,
the terms of the flat skew check (460.9 ps on T8's database, where
sign-off's midway mean is 426.1 ps). T7 and T8 were stopped, and the clean
release run was started again on that commit.

Top build T9: late arrival against the late mean
------------------------------------------------

Build T9 is T5's stitched placement built again from the clock tree with
commit b101374. The tree step printed::

    cts: 5 chain-end lockups of pd_clk_gated from clock_root_driver_clock, 5 spine buffers,
         4 delay buffers, at 458.1 ps late against the registers' 457.3
    cts: 3 chain-end lockups of stream_clk_gated from clock_root_driver_clock, 5 spine buffers,
         4 delay buffers, at 459.7 ps late against the registers' 459.4

and its database read again at the slow corner alone gave the latches
459.6 ps late and 395.7 ps early, 427.7 ps midway against sign-off's mean of
425.9 ps: the step and the database now agree. The router ended with no
violation. Routed, with the SS parasitics (04:27), the latches stand at
401.9 ps midway against a mean of 410.3 ps (432.8 ps late), 8.4 ps from the
mean where the limit is 47.2 ps. The flow's final report read setup
+16.2 ps at SS and hold +5.1 ps at FF.

The flat skew check on slice C and T9 (04:34) failed::

    slow    top          4449     416.6    513.9     97.3
    slow    all         16469     408.0    513.9    105.8
            earliest u_slice3/u_zone_store.u_copy0.u_macro/clk, latest u_stream.return_data[14]$_DFFE_PP_/CLK
    fast    all         16469     241.4    325.5     84.1
    FAIL skew: clock arrival spread 105.8 ps at slow, limit 100 ps

The latches are no longer at either end. The top's own registers spread
97.3 ps, against 89.8 ps for T6's registers other than the latches, and its
latest leaves are three of the stream branch that hang from one repair
buffer's net (``net5989``), whose leaf inputs arrive at 462 to 467 ps against
437 to 442 ps for the branch's other late leaves (openroad on the routed
database, leaf by leaf)::

    leaf                              sinks  at (um)    input   mean at sinks
    clknet_leaf_0_stream_clk_gated      28   (97, 63)   465.9   512.4
    clknet_leaf_65_stream_clk_gated     20   (87, 63)   466.5   511.4
    clknet_leaf_1_stream_clk_gated      28   (118, 64)  461.6   507.5
    clknet_leaf_51_stream_clk_gated     29   (326, 33)  441.3   486.0

So the tail is the stream branch's west end, driven through a buffer that
the tree builder's net repair added, not the latches. The clean release run
had passed its tree step on commit b101374 when this was read, and was left
to run.

The release run
---------------

A fresh clone of commit b101374 in a folder of its own ran
``make -k -j2 signoff`` and then ``make -k -j2 handoff`` from 03:24, with an
empty HOME and eight layout threads. Its slice came out with the netlist of
build C, gate for gate, and views within 0.02 ps of C's. Its top is new:
synthesis, placement and stitching ran on the constraints of commit 1fe6df6
(T5's placement predates them), then the tree of commit b101374.

The tree step balanced the chain-end latches at 458.1 and 459.8 ps late
against the registers' 462.0 and 464.1 ps, and the router ended with no
violation. Routed, at SS, the latches stand at 403.2 and 404.2 ps midway
against a mean of 417.2 ps.

Sign-off, each level in ``make signoff`` (slice at 04:13, top at 05:11)::

    SIGNOFF PASS stats_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN stats_top (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

The top's one open item was its record, which runs/signoff.csv did not hold
yet. Every other check passed, clocks among them (55 of 55 items; port skew
34.0 ps against 47.2 ps, clock pin slew 46.5 ps against 60 ps). Setup is
+17.9 ps at SS and hold +14.0 ps at FF, static drop 1.157% on the worse
rail, power 136.98 mW in the workload's peak window, 24,646 cells at
synthesis and 34,415 placed.

``signoff run signoff/stats_top.toml --record`` on the same build (05:13)
wrote the top's 20 figures to runs/signoff.csv and failed only on the
pending row for the record, with nothing left under it; the row was then
removed (commit 50520a5). ``signoff run signoff/stats_slice.toml --release``
(04:37) gave SIGNOFF PASS, with the record check within 2% of build C's
figures.

The project's own checks and the netlist tests, in the same
``make signoff``::

    PASS flat timing: worst setup slack 17.9 ps, worst hold slack 6.1 ps over 10 mode and corner runs
    FAIL skew: clock arrival spread 107.4 ps at slow, limit 100 ps
    PASS idle power: 5.874 mW in blanking against 65.933 mW at full load, 8.9%, limit 15%
    PASS stats_slice: SLVT 8.8% of 26,491 cells, limit 25%
    PASS stats_top: SLVT 3.2% of 34,415 cells, limit 25%
    PASS stats_slice: utilization 53.0%, target 52 to 54%
    PASS stats_slice: 8 chains of 372 to 373 cells, spread 0.27%, limit 2%
    PASS stats_top: 8 chains of 2065 to 2066 cells, spread 0.05%, limit 2%
    PASS scan select: 24 of 24 scan flops proved
    scan_flush stats_slice: 8 chains, 0 failed: PASS
    scan_flush stats_top: 8 chains, 0 failed: PASS
    reset_x stats_slice netlist: 6 control outputs, 0 unknown after reset: PASS
    reset_x stats_top netlist: 11 control outputs, 0 unknown after reset: PASS
    PASS svf replay: all 108 TDO bits match over 405 TCK cycles
        (no fault, and one stuck bit in each macro type, each reported on its macro alone)
    BIST: 1 run, 2566 core cycles in all at 0.9434 ns (2.42 us)

and each deliberately bad input failed its check (scan flush with a cut
chain, reset-X with an unreset flop, the scan proof with the enable free,
the SVF replay with a flipped bit and with stuck bits, the chain
definitions with a short chain).

Flat skew::

    slow    top          4449     411.4    515.4    104.0
    slow    all         16469     408.0    515.4    107.4
            earliest u_slice3/u_zone_store.u_copy0.u_macro/clk, latest u_stream.slice_rd_req[0]$_DFF_PN0_/CLK
    fast    all         16469     241.5    325.8     84.3

As in T9, the latest registers are the stream branch's west leaves
(``clknet_leaf_64``, ``_0`` and ``_1`` of ``stream_clk_gated``, 506 to 515 ps
at their sinks), which hang from ``net5977``, driven by ``wire5978``, a
``BUFx16f`` that global routing's repair put on the clock net for a long
wire: their inputs arrive at 462 to 466 ps against about 446 ps for the
branch's other late leaves. Build T5 read 93.7 ps with the latches on the
gated branches' leaves; taking them off those branches changed the stream
branch's clustering. The next step is to keep global routing's repair off
the clock nets and let the tree step buffer that branch, or to drive those
leaves from an earlier net of the branch; flat skew, like port skew, is to
be judged after routing.

The ordering of ``make -j2`` had two faults, both fixed since: the SLVT,
utilization and chain checks ran before any database existed (commit
ba83a0e, before this run), and the hand-off views that the view check reads
were listed before the databases existed, so the view check did not run in
this ``make signoff`` (commit 81757da). It ran afterwards on the same build
with ``make check-views`` (below).

The README's earlier engine count of 108,412 placed cells could not be
traced to any count of the builds; the release build counts 4 x 26,491 +
34,415 = 140,379 placed cells (116,934 at synthesis) in the netlists'
instances, macros and slices aside.

The view check on the release build
-----------------------------------

``make check-views`` on the release build (06:31, once its hand-off views
were built) failed as on builds C and T5::

    FAIL view check: 61 findings over 5 ps or in the constraints, first slice in context
         pixel stream slow (+47.1 ps at u_slice2/pix_tdata[7]); slice in context configuration
         slow (+32.0 ps at u_slice3/cfg_zone_width[5]); ...

In the top's context the slices' inputs see edges of up to 284 ps at the
first cell inside, where the view is characterized at 40 ps, and setup there
reads up to 47.1 ps optimistic; hold at the slices' outputs reads up to
43.7 ps optimistic (``u_slice1/frame_done``). Alone, the input arcs of both
levels match their netlists to 0.0 ps and the outputs' hold reads up to
27.8 ps optimistic. Flat timing, which passes, is the reference.

A third attempt was made on a copy of build C's SS view, read by OpenSTA
(``sta``) into a wrapper with a propagated clock, outside the repository:

- a setup table over the input edge (10 to 320 ps) at ``pix_copy`` moved the
  required time with the edge, from 1,034.7 ps to 1,000.0 ps and 900.0 ps at
  120 ps and 320 ps edges, so slew-indexed tables would follow the slow edges
  that the top gives;
- a second ``rising_edge`` timing group at ``frame_done``, 50 ps earlier,
  left the earliest arrival at 376.4 ps, unchanged: OpenSTA keeps one
  clock-to-output arc for a pin pair, so one Liberty view can't carry the
  early arrival that hold needs.

The tables were not written into the views, since the top would then have
to be built again on them and there was no time left in the session for
that and a further release run. The hold side needs either separate early
views for tools that read a minimum library, or the top's drivers and
loads kept where the view is characterized; both are open.

Releases
--------

``signoff run signoff/stats_top.toml --release`` on the release build
(06:12) ended::

    PASS  mutants      2 of 2 items passed, 2257 s
    PASS  drc          3 of 3 items passed, 2747 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stats_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and ``signoff run signoff/stats_slice.toml --release`` (04:37)::

    SIGNOFF PASS stats_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` in the same clone built every view of both levels (GDS,
LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF,
SDC for every mode, chain definitions, and the BIST SVF, whose replay
matches all 108 TDO bits). A clean-clone trial of ``.ci/run`` with an empty
HOME passed on commit 68f3f74 in 11 minutes.
