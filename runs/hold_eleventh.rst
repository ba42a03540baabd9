Eleventh pass: hold-cell recovery and a build that repeats
==========================================================

Release 1.1 (commit 02bcc70) signed off with 2,737 hold buffers in the slice
(10.2% of its placed cells) and 6,665 at the top (19.3%), most of them on
scan hops. Its top also did not rebuild exactly. This pass found why, on the
databases of the 1.1 release build, before any change to the flow, and then
changed the flow at each cause. The design, the RTL and the testbench are
unchanged.

Causes
------

Every figure in this section comes from the release build of 02bcc70. Two
views of each hold endpoint were compared at FF. The first is the tree
step's, on ``4_cts.odb`` with its estimated wires and its own constraint
reads (``scripts/hold_views.sh LEVEL tree``, with ``BLOCK_EARLY_DERATE=0.90``
at the top as in 1.1). The second is sign-off's, on ``6_final.odb`` with the
routed extraction (``scripts/hold_views.sh LEVEL signoff MODE``), and it
equals sign-off's own slack of every endpoint within 0.05 ps in every mode.
``scripts/hold_causes.py`` joins the two and splits each difference.

.. list-table:: Worst endpoints, in ps at FF: (a) the tree step's view, (b) sign-off's
   :header-rows: 1

   * - level, class
     - endpoint
     - requirement (b)
     - (a)
     - (b)
     - where (a) and (b) part
   * - slice, SRAM input
     - ``u_zone_store.u_copy1.u_macro/wd_in[17]``, no buffer
     - hold 50, uncertainty 8, skew 17.1 less CRPR 10.9
     - +20.4
     - +6.3
     - launch leaf 13.7 ps earlier once routed, collar cells 6.0 ps
       faster, SRAM leaf 6.0 ps earlier
   * - slice, scan
     - ``u_input.entry_sample[7]/SI`` from ``scan_in[5]``, 5 buffers
     - hold 5.6, uncertainty 8, capture 24.1 after the reference pin
     - +34.1
     - +29.4
     - reference arrival 9.8 ps earlier once routed
   * - slice, other
     - ``u_input.entry_sample[4]/D`` from ``pix_tdata[4]``, 4 buffers
     - as above
     - +35.0
     - +28.7
     - as above
   * - top, other
     - ``u_pixel_pipe.edge_data[32]/D`` from ``pix2_tdata[8]``, no buffer
     - hold 6.3, uncertainty 8, capture 20.0 after the reference pin
     - +20.9
     - +8.6
     - port wire 5.1 ps and input cells 6.9 ps faster routed
   * - top, SRAM input
     - ``u_pd_result.u_ram/wd_in[29]``, 5 buffers
     - hold 50, uncertainty 8, skew 45.3 less CRPR 27.8
     - +34.5
     - +34.4
     - none; the 25 ps margin alone asked for 5 buffers
   * - top, scan
     - ``u_stream.return_data[29]/SI`` from ``u_pixel_pipe.edge_user[2]``,
       6 buffers
     - hold 6.5, uncertainty 8, skew 89.4 less CRPR 15.9
     - +36.0
     - +22.3
     - launch 7.5 ps earlier and capture 7.2 ps later once routed
   * - top, slice port
     - ``u_stream.return_data[71]/D`` from ``u_slice1/rd_data[7]``,
       5 buffers
     - hold 6.8, uncertainty 8, the slice's clock to output 180.5
     - +35.0
     - +45.4
     - the repair's 0.90 early derate took 9.3 ps off the slice's arc

Over every endpoint within 40 ps of its margin, the tree step's view read
the same slack as sign-off at the median (-0.1 ps slice, 0.0 ps top), with
a 95th percentile of 5.7 and 3.9 ps and a maximum of 16.2 ps at both
levels. Inside one clock branch the 99th percentile was 4.4 ps (slice scan
hops) and 6.1 ps (top). The tail, 40 slice and 58 top endpoints that lost
more than 9 ps, lay between branches, on port paths and on one zone
store's inputs. Its cause is the clock estimate, whose error differs from
branch to branch: the slice's gated branch arrives 11.2 ps earlier once
routed and its free clock 2.4 ps, while at the top the streamer's far
leaves arrive 6 to 9 ps later and the pixel pipelines' 4 to 7 ps earlier.
Re-timed with the clock wire on M6 instead of M5, the slice's gated branch
came within 5.7 ps but the top's streamer branch moved 10.7 ps the other
way, so no wire setting removes it. Loading both corners in one session
changed no endpoint by more than 1.0 ps.

The answers to the questions of this pass:

- The 14 to 17 ps between the repair's margin and sign-off's worst slack
  were lost on endpoints that the repair never buffered, because it read
  them at or just above its margin. Sign-off's worst endpoint of each level
  has no hold buffer. At the top, the legalization after the repair took
  another 6 ps (the repair ended at +25.0 ps and the step's report at
  +19.2 ps).
- The slice's inputs were repaired against the right constraint: a minimum
  input delay of 0 from the reference pin that ``at_mean_arrival`` chose
  (``u_zone_store.partial_color[1][1]/CLK``, 143.6 ps early at FF). The
  "158 ps of insertion" in 1.1's hold-buffer report came from the report
  itself, which took a port path's launch as 0. It now takes the path's
  first arrival.
- An in-branch scan hop needs the SI hold (5.8 ps), the uncertainty (8 ps)
  and its skew after CRPR (1 to 5 ps), against 31 to 33 ps of clock to QN.
  It has about 15 ps in hand, so it needs no cell at a margin of 10 ps and
  one at 20 or 25. Of the slice's 1,786 scan buffers, 1,431 sat on such
  hops, and 4,107 of the top's 5,392.
- Hops between branches carried 112 buffers in the slice (59 hops) and
  1,050 at the top (380 hops), the largest shares from the free clock into
  the phase-detect branch (304) and into the streamer (275).

Fixes
-----

- Hold repair after the tree and at global route works to a margin of
  10 ps (20 and 25 in 1.1), from the in-branch gap above.
- The kit's delay cells HB1xp67 to HB4xp67 (RVT), which the platform bars
  with every ``*xp*`` cell, are freed for hold repair alone. HB4xp67 gives
  about 34 ps at FF where a BUFx2 gives 13 to 15, for 1.4 times the area.
- The ECO stage times hold at FF on the routed extraction, every mode at
  once, and puts the smallest delay cell that covers the miss in front of
  each endpoint under 10 ps. That mends the tail where it is measured.
- The top no longer derates the slices' arcs 10% early for hold repair. The
  view check puts the slice view's hold optimism at 0.8 ps.
- Every stage lists the cells that its hold repair inserts, and ``make
  hold-buffers`` counts those still in the database, whatever their master
  or name. ``make power-groups`` splits sign-off's power into hold cells,
  clock tree, macros and the rest.
- ``optimize_mirroring`` is dropped at placement and after the tree (see
  below), and the GDS streams have their time stamps cleared.

Repeatability
-------------

The stock ``optimize_mirroring`` takes nets of equal length in the order of
their addresses in memory, so runs from one database differ. The top's tree
step, written out after each of its phases in two runs at 8 threads from
the release build's ``3_3_scan.odb``, gave the same bytes up to and
including the hold repair and the legalization after it. Only the last
phase differed: 14,411 against 14,410 cells mirrored, one delay buffer of
the lockup spine turned the other way, because two of the spine's nets have
the same length (1,257 um). On one database in fresh sessions, the pass
gave 14,411 every time with the standard allocator, and 14,412, 14,412 and
14,410 with jemalloc, so the heap layout alone decides it. The top's
placement differed in the same way in one cell. The next legalization puts
nearly every mirrored cell back in its row's orientation, so the pass is
dropped rather than replaced. Two runs of the placement and of the tree
step of commit 1d11732 from one input then wrote the same bytes, and so did
two global routes from one tree step with a deterministic mirroring pass
in its place. The GDS writer stamps the library and each structure with
the time of the run, and ``flow/scripts/gds_timestamps.py`` clears those
stamps, as KLayout's own writer does with its time stamps off.

Development builds
------------------

The flow changes were tried in two development builds under /var/cache,
both on 2026-12-23. They reused stages that the changes leave alone, so
neither is a clean build of a commit.

- Build A took release 1.1's scan-stitched slice and ran the tree step on
  with commit b14e999 (hold at 10 ps, delay cells, the hold ECO). Its top
  was built from release 1.1's synthesis on A's slice views with commit
  1d11732 (no ``optimize_mirroring``). Its slice's capture-mode setup slack
  was +14.2 ps, on the clock-gate enable from ``bist_mode_q`` into the root
  gate, whose clock arrives 200 ps ahead of the launching register. Commit
  705bbd0 therefore repairs setup to 20 ps instead of 10.
- Build B took release 1.1's global placement of the slice and its top's
  synthesis, and ran everything after them with commit 705bbd0.

.. list-table:: Release 1.1 against the development builds, sign-off at each level
   :header-rows: 1

   * - figure
     - 1.1 slice
     - B slice
     - 1.1 top
     - A top
     - B top
   * - placed standard cells
     - 26,903
     - 24,692
     - 34,514
     - 29,311
     - 29,462
   * - hold cells (tree, global route, ECO)
     - 2,737 (2,584, 153, 0)
     - 508 (448, 25, 35)
     - 6,665 (6,240, 425, 0)
     - 1,501 (1,237, 130, 134)
     - 1,658 (1,288, 167, 203)
   * - hold-cell area
     - 199.5 um2
     - not measured
     - 485.9 um2
     - 147.3 um2
     -
   * - cell area
     - 3,553.0 um2
     - 3,405.1 um2
     - 4,587.3 um2
     - 4,257.4 um2
     -
   * - setup slack, every mode, SS
     - +24.8 ps
     - +33.5 ps
     - +19.1 ps
     - +29.8 ps
     - +17.3 ps
   * - hold slack, FF
     - +6.3 ps
     - +7.3 ps
     - +8.6 ps
     - +8.4 ps
     - +2.0 ps
   * - power in the peak window
     - 28.03 mW
     - 27.78 mW
     - 136.97 mW
     - 135.64 mW
     -
   * - IR drop
     - 0.396%
     - 0.399%
     - 1.157%
     - 1.146%
     -
   * - wire length
     - 166,560 um
     - 163,939 um
     - 254,433 um
     - 252,440 um
     -

Build B's slice gave SIGNOFF PASS (``signoff run ... --record``, 27 checks,
the record written to runs/signoff.csv), with clock pin slew 24.6 ps and
port skew 18.8 ps. Build A's top failed sign-off only on the levels and
record checks, since A's slice had not been recorded. Build B's top (``--record``) failed
the levels check, which found no run of the slice's own that had judged its
GDS, so its power and IR figures leave the slices out and are not given
here, and it failed the clocks check: two clock pins of the core reset synchronizer
(``u_core_reset.stage1``) reached 65.4 ps of slew at TT against 60 ps. Its
setup slack is +17.3 ps and its hold +2.0 ps, on a scan hop
from ``u_pixel_pipe.edge_data[34]`` into ``u_stream.return_data[40]``
(capture 318.4 ps, launch 210.2 ps at FF). That endpoint read more than
10 ps before the ECO, and the ECO's rerouting of 203 nets moved the
streamer's late leaf. The ECO stage now runs further rounds on its own
database while an endpoint reads under the target after rerouting. One
such round, run by hand on B's top, found 10 endpoints under 10 ps and put
a delay cell on each; it was not carried through final and sign-off.

Build B's own checks (``make -k checks``) that had finished: flat timing
setup +23.6 ps and hold +2.0 ps (the same scan hop) over ten mode and
corner runs, flat skew 97.8 ps at SS against the 100 ps limit (89.5 ps in
release 1.1), idle power 9.0% (5.841 mW against 64.618 mW), chains within
0.05%, SLVT 9.5% (slice) and 4.3% (top), slice utilization 53.0%. The flat
skew has come close to its limit and is watched in the next build.

Not run
-------

- A clean build of a commit at either level, and the two-build repeat
  check. Two runs of single stages repeated (above), and the check itself,
  ``make check-repeat``, was seen to fail on two stages that differ.
- ``--release`` at either level, the top's record on build B, and the
  view, spare and netlist checks on build B, which had not finished when
  this record was written.
- The cause of build B's slow clock pins at the top.
- The top's crossings between clock branches were not restitched by
  branch, and no lockup latch was added between branches, since the delay
  cells and the ECO brought the scan class under its target without it.
