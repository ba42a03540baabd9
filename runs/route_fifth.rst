Fifth pass: the stream branch's west end, and the second release run
====================================================================

These runs took on the one sign-off-level miss left by the release run of
commit b101374, flat clock skew across the hierarchy (107.4 ps at SS
against 100 ps), at its cause in the top's tree. The RTL is that of the
third pass (commit 8029834). Builds T10 and T11 are the release run's
stitched placement (its ``3_3_scan.v`` and that of the second release run
below are the same, line for line), built again from the tree step in a
folder of their own with the release run's slice.

The release build's stream branch
---------------------------------

openroad on the release build's routed database with its SS parasitics
(07:14), walking ``stream_clk_gated`` from its gate, buffer by buffer
(arrival at each buffer's input)::

    clkbuf_3_0_0_stream_clk_gated  (238, 65)  in 364.3  fanout 2
      wire5978 BUFx16f             (215, 63)  in 397.5  fanout 7 -> net5977
        clkbuf_leaf_5   (166, 62)  444.0       clkbuf_leaf_0   (102, 63)  465.4
        clkbuf_leaf_4   (155, 63)  450.9       clkbuf_leaf_64  ( 89, 62)  466.4
        clkbuf_leaf_3   (155, 61)  450.4       clkbuf_leaf_1   (120, 63)  462.2
        clkbuf_leaf_2   (142, 62)  455.7
      clkbuf_leaf_10  (237, 63)  in 394.8

``wire5978`` is already in the tree step's database: the tree builder's own
net repair (``clock_tree_synthesis -repair_clock_nets``, "Found 1 long
wires. Inserted 1 buffers in 1 nets." in its log) put it at the near end of
a 127 um net, not global routing's repair as the release notes had it.
Every other leaf of the branch takes its clock at 402 to 446 ps.

Build T10: the branch raised a level
------------------------------------

Commit 932a553 adds a step to the tree script, ahead of gate balancing:
a branch whose registers all arrive after the late mean, the latest more
than 35 ps after it, has its buffer's input moved to the net above its
driver, and the move stays only where the latest comes earlier and none
falls more than 20 ps ahead of the mean. At the tree step it raised
``wire5978`` alone, from ``clknet_3_0_0`` to ``clknet_1_0_0`` of the branch:
its 172 registers from 298.1 to 322.8 ps to 280.1 to 304.8 ps, against a
mean of 270.7 ps at that point of the step.

Routed, the router ended with no violation, and the flow's final report
read setup +25.2 ps at SS and hold +1.9 ps at FF (the latter on a scan path
into ``u_stream.return_data[99]``, whose clock comes from the west leaves).
The flat skew check on the release run's slice and T10 (08:21) failed::

    slow    top          4449     409.5    509.3     99.9
    slow    all         16469     407.4    509.3    102.0
            earliest u_slice3/u_zone_store.u_copy0.u_macro/clk, latest u_stream.return_data[2]$_DFFE_PP_/CLK
    fast    all         16469     239.9    328.4     88.5
    FAIL skew: clock arrival spread 102.0 ps at slow, limit 100 ps

``wire5978`` took its clock 26 ps earlier (371.5 ps), but its leaves only 7
ps earlier (440.5 to 458.8 ps): the step's placement estimate had the net
far faster than the routed wire. Every clock net of T10 whose loads are all
buffers, read from the routed database with its SS parasitics (08:25),
ranked by the distance from its driver to its farthest load::

    net                          loads  reach     slew at the far load  wire delay
    net5977                        7    127.2 um  178.3 ps              58.8 ps
    clknet_1_0_0_pd_clk_gated     10     89.5 um  105.3 ps              31.9 ps
    clknet_1_0_0_clk_regs          3     87.3 um   64.9 ps              19.8 ps
    clknet_2_1_0_clk_regs         10     86.0 um  139.2 ps              44.6 ps

So the west end is late for the wire of one net, which reaches 40 um further
than any other, and whose 178 ps edge also slows the leaf buffers behind it
(46 ps from ``clkbuf_leaf_64``'s input to its output, at 26 sinks).

Build T11: a repeater for the long branch net
---------------------------------------------

Commit e87a992 adds a step ahead of the raise: a branch net of ``clk``
whose loads are all buffers and whose farthest load lies more than 100 um
from its driver hands the loads beyond half that distance to a
``BUFx12f`` at their centre. In the table above only ``net5977`` reaches
that far. The tree step printed::

    cts: clock_repeater_0 on net5977, which reaches 127.2 um: 4 of its 7 loads beyond 63.6 um moved to it
    cts: 1 branch nets beyond 100 um given a repeater
    cts: wire5978 raised from clknet_3_0_0_stream_clk_gated to clknet_1_0_0_stream_clk_gated:
         its 172 registers 285.1 to 331.8 ps, now 267.3 to 313.9 (mean 270.7)
    cts: clock_repeater_0 raised from net5977 to clknet_1_0_0_stream_clk_gated:
         its 99 registers 308.8 to 313.9 ps, now 299.9 to 305.0 (mean 270.7)

so the repeater and the near part each hang from ``clknet_1_0_0`` of the
branch. In the step's estimate the west registers read no earlier than in
T10; routed, they do. The router ended with no violation, and the flow's
final report read setup +16.7 ps at SS and hold +16.1 ps at FF. The branch,
routed, with the SS parasitics (09:26)::

    clock_repeater_0  (113, 63)  in 401.1  fanout 4
      clkbuf_leaf_2   (142, 62)  449.4     clkbuf_leaf_0   (102, 63)  447.6
      clkbuf_leaf_1   (120, 63)  446.7     clkbuf_leaf_64  ( 89, 62)  448.9
    wire5978          (215, 63)  in 384.2  fanout 3
      clkbuf_leaf_5   (166, 62)  429.1     clkbuf_leaf_4   (155, 63)  430.4
      clkbuf_leaf_3   (155, 61)  430.5

The two long wires that now hang from ``clknet_1_0_0`` of the branch load
its buffer, so that half of the branch takes its clock later than in the
release build (``clkbuf_3_3_0``'s input at 383.6 ps against 369.2 ps), and
the west leaves now take theirs within 4.3 ps of the branch's next latest
leaf (``clkbuf_leaf_40``, 445.1 ps). The flat skew check on the
release run's slice and T11 (09:23) passed::

    slow    top          4449     410.3    491.8     81.5
    slow    all         16469     408.4    491.8     83.4
            earliest u_slice3/u_zone_store.u_copy0.u_macro/clk, latest u_stream.fifo_entry[4][26]$_DFFE_PP_/CLK
    fast    top          4449     240.2    309.5     69.3
    fast    all         16469     240.2    309.5     69.3
    PASS skew: clock arrival spread 83.4 ps at slow, limit 100 ps

16.6 ps under the limit at SS, where the release build read 107.4 ps and
build T5, the best before, 93.7 ps.

T11's first sign-off, and the drive repair
------------------------------------------

``signoff run signoff/stats_top.toml --record`` on T11 (in its own folder,
09:25) failed one check before it was stopped::

    FAIL  electrical   26 of 31 items passed, 463 s
            fail slew/func/SS: 1 pins over; worst _25029_/Y 0.3299 ns (at most 0.32)
            (the same pin in shift, capture, bist and tap)

``_25029_`` is an ``INVx1`` that drives ``slice_rd_addr[6]`` from the
streamer to all four slices; global routing's repair, with its 30% slew
margin on the estimate, had left it. Commit 0ddb595 makes the final stage
time the routed database at SS on parasitics extracted in a session of its
own and swap every standard-cell driver within 10% of the 320 ps limit to
the SLVT cell of the same footprint, so that no wire moves. On T11 it
printed::

    final: _23409_/Y INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, 294.6 ps to 207.9 ps at SS
    final: _25029_/Y INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, 329.9 ps to 232.1 ps at SS
    final: _25033_/Y INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_SL, 313.1 ps to 220.3 ps at SS
    final: 3 drivers within 10% of the slew limit at SS swapped to SLVT

The first version extracted inside the final session itself; on the
release slice its DEF then lost the router's patch rectangles from the wire
encoding (netlist and SPEF unchanged), which is why the extraction now
runs apart. With the committed version the release slice gets no swap, and
its netlist, DEF and SPEF are the same, byte for byte apart from dates, as
those of the previous final stage.

The release run
---------------

A fresh clone of commit 932a553, in a folder of its own with an empty HOME
and eight layout threads, ran ``make -k -j2 signoff`` from 07:26. Its slice
came out with the netlist of the first release run, and its sign-off gave
SIGNOFF PASS (ended 08:30). Its top's placement is the same as the first
release run's, line for line in ``3_3_scan.v``. Its tree step, on commit
932a553, was stopped at 08:29, once T10 had shown that commit short of the
limit; make then stopped with that one error.

Commits e87a992 and 0ddb595 were pulled into the clone, and
``make -k -j2 signoff`` ran again from 09:25:

- The slice was built again from its tree step, whose script had changed:
  the new steps run at the top only, and the slice's views came out the
  same by content (its digest kept its date, so the top was not built
  again from its floorplan). Its sign-off gave SIGNOFF PASS again (ended
  10:11). Its final stage ran at 09:55, before 0ddb595 was pulled (09:56);
  that commit's final stage, run on the same routed slice in a folder of
  its own, gives it the same netlist, DEF and SPEF and swaps no cell. The
  two pulled scripts were dated back to 09:55:30 in the clone, so that
  ``make handoff`` would not build the slice's final stage, GDS and views
  again; their content is the commit's.
- The top was built from its tree step on commit 0ddb595. The tree step
  printed the same lines as T11's, and the final stage swapped the same
  three drivers.
- The top's own sign-off in that run was stopped at 10:56, three minutes
  in: its record check would fail on the figures that the tree step and the
  final stage changed (hold slack among them). ``signoff run
  signoff/stats_top.toml --record`` on the same build, started at 10:56,
  ran every check in its place and wrote the top's row.

The project's own checks and the netlist tests, in the second
``make signoff``::

    PASS stats_slice: SLVT 8.8% of 26,491 cells, limit 25%
    PASS stats_top: SLVT 3.2% of 34,230 cells, limit 25%
    PASS stats_slice: utilization 53.0%, target 52 to 54%
    PASS stats_slice: 8 chains of 372 to 373 cells, spread 0.27%, limit 2%
    PASS stats_top: 8 chains of 2065 to 2066 cells, spread 0.05%, limit 2%
    PASS skew: clock arrival spread 83.4 ps at slow, limit 100 ps
    PASS flat timing: worst setup slack 16.7 ps, worst hold slack 6.1 ps over 10 mode and corner runs
    PASS scan select: 24 of 24 scan flops proved
    scan_flush stats_slice: 8 chains, 0 failed: PASS
    scan_flush stats_top: 8 chains, 0 failed: PASS
    PASS svf replay: all 108 TDO bits match over 405 TCK cycles
        (no fault, and one stuck bit in each macro type, each reported on its macro alone)
    PASS idle power: 5.866 mW in blanking against 65.921 mW at full load, 8.9%, limit 15%
    reset_x stats_slice netlist: 6 control outputs, 0 unknown after reset: PASS
    reset_x stats_top netlist: 11 control outputs, 0 unknown after reset: PASS
    FAIL view check: 61 findings over 5 ps or in the constraints, first slice in context
         pixel stream slow (+44.6 ps at u_slice2/pix_tdata[7]); slice in context configuration
         slow (+31.3 ps at u_slice3/cfg_hist_shift[3]); slice in context readout request slow
         (+46.2 ps at u_slice0/rd_addr[4])

Each deliberately bad input failed its check, as in the first release run
(scan flush with a cut chain, reset-X with an unreset flop, the scan proof
with the enable free, the SVF replay with a flipped bit and with stuck
bits, the chain definitions with a short chain). The view check ran inside
``make signoff`` this time (11:46). Its worst figures moved little from the
first release build: in the top's context up to 46.2 ps optimistic on
setup at slow input edges (``u_slice0/rd_addr[4]``, 277 ps at the first
cell inside) and 43.0 ps on hold at ``u_slice0/frame_done``; alone, the
outputs' hold up to 27.8 ps in the slice's view and 33.2 ps in the top's
(``st_tdata[21]``), and the top's ``scan_en`` setup arc 20.9 ps, figures
that the first release build's table held too (its notes had left the top's
out). ``make -k -j2 signoff`` exited with 2, for the stopped top sign-off
and the view check.

Figures of the top's ``--record`` run (10:56), which ended::

    PASS  mutants      2 of 2 items passed, 1838 s
    PASS  drc          3 of 3 items passed, 2478 s
    SIGNOFF PASS stats_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

setup +16.7 ps at SS and hold +16.1 ps at FF (the flow's final report of
T11 gave the same), port skew 32.7 ps against 47.2 ps, clock pin slew
45.8 ps at TT, static drop 1.157% on the worse rail, 136.97 mW in the
workload's peak window with the four slices, 24,646 cells at synthesis and
34,230 placed, mutants 27 of 30 (15 of 20 in control logic). Against the
first release build's row, the record moved setup from +17.9 to +16.7 ps,
hold from +14.0 to +16.1 ps, cell area from 4,527.66 to 4,513.88 um2 and
power from 136.98 to 136.97 mW (runs/signoff.csv).

``signoff run signoff/stats_slice.toml --release`` (11:13)::

    SIGNOFF PASS stats_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/stats_top.toml --release`` on the release build
(11:47), with the row that the ``--record`` run wrote, ended::

    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 2134 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stats_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make -k -j2 handoff`` in the same clone (11:46 to 11:50) built every view
of both levels, and its SVF replay matched all 108 TDO bits over 2,566 core
cycles of BIST. A clean-clone trial of ``.ci/run`` with an empty HOME passed
on commit 0ddb595 in under 10 minutes (11:48 to 11:57).
