Ninth pass: the release build of release 1.1
============================================

The release build of release 1.1 ran ``make -k -j2 signoff`` and then
``make -k -j2 handoff`` once in a fresh clone of commit 4e2b97f under
/var/cache, with an empty home folder and an empty build/, from 20:31 on
2026-12-22. No commit was pulled into it. The top's sign-off failed one
check, so release 1.1 is not released by it.

The first try, and the fix
--------------------------

A first release build of commit e7f3ed1 started at 19:20. At 20:15 the
spare check, run by hand on the top's global route database
(``5_1_grt.odb``) of that build, failed: 3,767 cells lay more than 30 um
from a complete group, the farthest ``wire12880`` at 56.3 um. Groups 1 to
4 of the top stood at y 44 um, north of the phase-detect SRAMs, and none
in the rows at x 96 to 188 um beside them, where placement had put logic.
The cause was the sampling of the rows in ``spares.tcl``: it took every
eighth row object, but rows cut around macros are separate row objects at
one y, so whole segments were never sampled. A segment under 2 um long,
such as the channel between two SRAMs, got no sample either, and the reach
was measured to a group's first cell while the check measures to its
farthest.

That build was stopped at 20:20; the slice's sign-off in it had ended, and
its report was not read. Commit 4e2b97f samples every segment of every eighth row position (a
segment cut short gets a sample at its middle), centres each group on its
point and measures the 25 um reach to the group's far end. On copies of
both levels' placement from the stopped build it gave 56 groups (616
cells) at the top, every cell within 26.5 um, and 28 groups in the slice,
24.2 um. CI with an empty home folder passed on that commit (9 min 24 s),
and the release build above started from it.

The release build of 4e2b97f
----------------------------

- The slice was built from synthesis to GDS and views by 21:27: 2,584
  hold buffers at the tree for 2,052 endpoints, no violation after
  detailed routing. Its sign-off in ``make signoff`` (21:27 to 21:37):
  SIGNOFF PASS, 28 checks passed (lock, frozen, antenna, rebuilt, levels
  and faults not applicable), the record among them. ``signoff run
  signoff/stats_slice.toml --release`` on the same build (21:37 to 21:55,
  ``build/signoff/stats_slice_release``): SIGNOFF PASS, 28 checks.
- The top was built from synthesis on those views by 22:37: 56 spare
  groups (616 cells), 6,500 hold buffers at the tree for 4,474 endpoints,
  no overflow, and no violation after the ECO stage's detailed routing.
- The top's sign-off in ``make signoff`` (``build/signoff/stats_top_full``,
  22:39 to 23:09): SIGNOFF FAIL, 28 checks passed (the record among them,
  within 2% of the row of the eighth pass) and one failed, clocks: the
  clock pin of ``u_stream.slice_rd_req[0]`` saw 176.3 ps of slew at TT
  against 60, in every mode. A ``--release`` run of the top started beside
  it at 22:39 failed the same check and was stopped at 23:09.

The failing register hung on ``net5734``, a branch net of the streamer's
gated tree that the tree builder's own repair had split
(``clknet_3_0_0_stream_clk_gated_split`` through ``wire5735``), 117.8 um
from its driver, beside five leaf buffers. The tree step's pass that moves
stray sinks looked only at the nets named ``clknet_leaf_*``, so it never
saw it. Commit eded3d0 also measures each register on a net that feeds a
tree's leaf buffers from that net's driver, and moves it to the nearest
leaf of its tree in the same way. Rerun on a copy of this build from the top's stitched
placement (``3_3_scan.odb``), the tree step moved 20 registers (19
before), none is now more than 27.9 um from its driver, and the tree got
6,240 hold buffers. The slice's tree step, run again on that copy with
the new pass, wrote a database equal byte for byte to the release
build's (no stray sink, 2,584 hold buffers).

That copy's top was then routed on through the ECO and final stages
(to 00:09) and judged in part:

- ``signoff run signoff/stats_top.toml --only clocks``
  (``build/signoff/scratch_clocks`` of the copy, 00:22 to 00:30): PASS,
  55 of 55 items; worst clock pin slew 33.6 ps at TT
  (``u_reg_block.cfg_bpf1_coef[23]``), port skew 38.3 ps at SS.
- ``make check-skew check-flat-timing`` on the copy: flat skew 88.7 ps at
  SS (the streamer's ``fifo_entry`` latest at 498.1 ps); flat timing
  setup +16.7 ps, hold +4.0 ps (func, FF, ``pix2_tdata[8]`` to
  ``u_pixel_pipe.edge_data[32]``).

The other checks were not run on that copy, and the copy's GDS, views and
hand-off were not made.

Release 1.1 is therefore not released by this build. Its next release
build is of the commit that carries eded3d0.

``make signoff`` ended at 23:45 with every target made but the top's
sign-off (3 h 14 min), and ``make handoff`` then ran from 23:45.

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - slice sign-off in make signoff (``build/signoff/stats_slice_full``,
       21:27 to 21:37)
     - SIGNOFF PASS, 28 checks: setup +24.8 ps (func, SS), hold +6.3 ps
       (FF), clock slew 25.4 ps at TT, skew 32.4 ps, port skew 21.3 ps,
       IR 0.396%, 28.03 mW, 0 DRC, LVS passes, mutants 29 of 30 (17 of 20
       in control logic)
   * - slice ``--release`` (``build/signoff/stats_slice_release``, 21:37
       to 21:55)
     - SIGNOFF PASS, 28 checks
   * - top sign-off in make signoff (``build/signoff/stats_top_full``,
       22:39 to 23:09)
     - SIGNOFF FAIL: 28 checks passed, clocks failed (176.3 ps of clock
       slew at ``u_stream.slice_rd_req[0]``, TT, limit 60). Setup +10.2 ps
       (func, SS), hold +8.7 ps (removal at FF; register hold +12.2 ps),
       port skew 44.2 ps (limit 47.2), IR 1.157%, 137.02 mW, 0 DRC, LVS
       passes, mutants 27 of 30 (17 of 20), record within 2%
   * - flat timing, both netlists and SPEF, five modes, SS and FF
     - PASS: setup +10.2 ps, hold +6.3 ps
   * - flat skew over every register and memory clock pin of ``clk``
     - PASS: 97.2 ps at SS (the top's own registers, the streamer's
       ``fifo_entry`` latest at 508.0 ps; each slice 37.2 ps), 81.2 ps at
       FF, limit 100 ps
   * - idle power in blanking with autofocus off
     - PASS: 5.834 mW against 65.975 mW at full load, 8.8%
   * - views against flat timing (10.1 min, 4 jobs)
     - PASS: every view within 5 ps and every constraint matched; slices in
       the top's context at most 4.3 ps optimistic (hold at
       ``u_slice1/scan_in[7]`` and ``u_slice0/scan_out[7]``, SS, shift);
       each level alone within 1.3 ps
   * - SLVT share, utilization, chains, scan-select proof
     - PASS: SLVT 8.7% slice, 3.6% top; 53.0% at placement with the spares
       beside it; 8 chains of 372 to 373 and 2,065 to 2,066 cells; 24 scan
       flops proved
   * - spare cells' reach (``check_spares.py``, routed databases)
     - PASS at both levels: slice 28 groups (280 cells), every standard
       cell within 24.2 um; top 56 groups (616 cells), within 26.5 um;
       limit 30 um
   * - tests on the routed netlists
     - PASS: scan flush of 8 chains at each level; no control output
       unknown after reset (6 slice, 11 top); BIST replay through the TAP,
       all 108 TDO bits, and each stuck bit (one a macro type) reported on
       its macro alone; the deliberately bad cases fail

Hold buffers by class
---------------------

``make hold-buffers`` counts the cells named ``hold<N>`` in the routed
database of each level by the endpoint that each serves, timed at the fast
corner on the extracted parasitics as the repair saw them
(``build/checks/hold_buffers_stats_*.txt``).

.. list-table::
   :header-rows: 1

   * - class
     - slice buffers (tree, later)
     - slice endpoints
     - top buffers (tree, later)
     - top endpoints
   * - SRAM inputs
     - 132 (113, 19)
     - 106
     - 370 (370, 0)
     - 145
   * - slice ports at the top
     - (none)
     - (none)
     - 1 (1, 0)
     - 1
   * - scan paths
     - 1,786 (1,698, 88)
     - 1,554
     - 5,601 (5,220, 381)
     - 3,481
   * - other
     - 819 (773, 46)
     - 340
     - 1,349 (909, 440)
     - 601
   * - total
     - 2,737 (2,584, 153)
     - 2,000
     - 7,321 (6,500, 821)
     - 4,228

The worst endpoint of each class, by the buffers that serve it, with its
hold requirement at the fast corner (ps):

.. list-table::
   :header-rows: 1

   * - level and class
     - endpoint
     - buffers
     - required
     - library hold
     - skew
   * - slice, SRAM inputs
     - ``u_zone_store.u_copy1.u_macro/wd_in[76]``
     - 3
     - 190.7
     - 50.0
     - 1.7
   * - slice, scan paths
     - ``u_input.entry_sample[7]/SI`` from ``scan_in[5]``
     - 5
     - 171.4
     - 5.6
     - 157.8
   * - slice, other
     - ``u_input.entry_sample[4]/D`` from ``pix_tdata[4]``
     - 4
     - 171.2
     - 5.6
     - 157.7
   * - top, SRAM inputs
     - ``u_pd_result.u_ram/wd_in[29]``
     - 5
     - 290.1
     - 50.0
     - 17.3
   * - top, slice ports
     - ``u_slice0/bist_addr[0]``
     - 1
     - 220.1
     - 94.2
     - -105.7
   * - top, scan paths
     - ``u_stream.return_data[29]/SI``
     - 11
     - 316.9
     - 7.0
     - 94.9
   * - top, other
     - ``u_stream.return_data[71]/D`` from ``u_slice1/rd_data[7]``
     - 9
     - 328.8
     - 6.9
     - 210.4

Scan paths take most of the buffers at both levels, as in the eighth pass:
each hop of a chain runs from a ``QN`` straight to the next ``SI`` and must
cover the clock skew between neighbours, up to 95 ps at the top between
the pixel pipelines and the streamer's gated branch. Paths from the input
ports (``scan_in``, ``pix_tdata``) must cover the whole clock insertion
(about 158 ps in the slice), and the readout data from the slices at the
top the skew between the slice's output and the streamer's late branch
(210 ps). The SRAM inputs need the macros' 50 ps of hold. One buffer
serves a slice's input pin at the top (``bist_addr[0]``, whose view
carries 94.2 ps of hold). The 821 buffers that the top gained after the
tree came from the repairs at global route and in the ECO stage. Their
recovery is a later job.

Before and after
----------------

Release 1.0's figures are from its release build (run record of the
seventh pass); this build's from the runs above. The top's column comes
from a sign-off that failed its clocks check, and its tree changes with
eded3d0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release build of 4e2b97f
   * - cells at synthesis, slice and top
     - 23,072 and 24,646
     - 23,072 and 24,638
   * - placed cells, slice and top
     - 26,491 and 33,882
     - 26,903 and 35,154
   * - placed cells, engine
     - 139,846
     - 142,766
   * - spare cells
     - none
     - 280 a slice (28 groups), 616 at the top (56 groups), 1,736 in the
       engine
   * - hold buffers at the tree, slice and top
     - 2,582 and 6,282
     - 2,584 and 6,500
   * - hold buffers routed, slice and top
     - not counted
     - 2,737 and 7,321
   * - setup slack, slice and top (sign-off, SS)
     - +26.1 and +19.8 ps
     - +24.8 and +10.2 ps
   * - hold slack, slice and top (sign-off, FF)
     - +6.1 and +14.3 ps
     - +6.3 and +8.7 ps
   * - flat timing, setup and hold
     - +19.8 and +6.1 ps
     - +10.2 and +6.3 ps
   * - flat clock skew at SS
     - 80.5 ps
     - 97.2 ps
   * - port skew at the top
     - 43.6 ps
     - 44.2 ps
   * - clock pin slew at TT, slice and top
     - 51.9 and 48.8 ps
     - 25.4 and 176.3 ps (one register, see above)
   * - static IR drop, slice and top
     - 0.396% and 1.157%
     - 0.396% and 1.157%
   * - power in the peak window, slice and top
     - 28.02 and 136.94 mW
     - 28.03 and 137.02 mW
   * - idle power
     - 8.9%
     - 8.8%
   * - cell area, slice and top
     - 3,506.5 and 4,485.2 um2
     - 3,553.0 and 4,632.8 um2
   * - wire length, slice and top
     - 166,221 and 251,380 um
     - 166,560 and 255,441 um
   * - SLVT share, slice and top
     - 8.8% and 3.2%
     - 8.7% and 3.6%

The top lost 9.6 ps of setup slack against release 1.0, at
``u_pixel_pipe.decided_frame[1]`` to ``u_pixel_pipe.frame_count[31]``, and
the flat skew rose by 16.7 ps to 97.2 ps, within 3 ps of its limit; both
come from the top's tree, which the next build changes.

Hand-off
--------

``make handoff`` ran from 23:45 to 23:49 and built every view of both
levels in build/handoff/ of that clone. The spare lists come from the
routed databases: ``stats_slice_spares.csv`` holds the slice's 280 spares
in 28 groups, in the slice's own coordinates, and ``stats_top_spares.csv``
the top's 616 spares in 56 groups and then the eight revision cells
(``u_revision.gen_bit[0..3].u_high`` and ``u_low``) as group
``revision``. Since the top's sign-off failed, these views are not a
release.

What was not run
----------------

The top's ``--release`` was stopped once the clocks check had failed, and
no ``--record`` was run, since the top's figures stayed within 2% of the
record of the eighth pass. Commit eded3d0 has been built only on a copy of
this build, from the top's placement on, as told above; neither level has
been built from a clean checkout of it.
