Tenth pass: release 1.1
=======================

Release 1.1 is commit 02bcc70. Its release build ran ``make -k -j3
signoff`` and then ``make -k -j3 handoff`` once in a fresh clone of that
commit under /var/cache, with an empty home folder and an empty build/,
from 03:35 on 2026-12-23. No commit was pulled into it. ``make signoff``
ended at 06:25 (2 h 50 min) with every target made, and ``make handoff``
at 06:28. It gave SIGNOFF PASS at both levels, 28 checks passed in the
slice and 29 at the top, and every own check and test on the routed
netlists passed.

The build before it
-------------------

The release build of commit adf4087, which carries the tree step's fix of
the ninth pass (eded3d0), ran the same way from 00:59. Each stage of the
slice wrote a database equal byte for byte to the one of the ninth pass's
build, and the top's stitched placement (``3_3_scan.odb``) was equal to
it too. The top's tree step moved 20 stray sinks and left 6,240 hold
buffers, as on the copy of the ninth pass.

The slice signed off in it (SIGNOFF PASS, 28 checks, and with
``--release`` from 02:19). The top's sign-off failed one item alone::

    FAIL  clocks       55 of 56 items passed, 610 s
            fail pending/*: nothing fails under the pending row stats_top:clocks: remove the row
    SIGNOFF FAIL stats_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

Every clock item of the design passed (worst clock pin slew 32.9 ps at TT,
port skew 38.3 ps), and the failure was the row of signoff/pending that
the ninth pass had left for the clocks fault, which a passing item turns
into a failure. Commit 02bcc70 empties the pending list, and the release
build above started from it. The design and flow inputs of the two
commits are the same.

Repeatability
-------------

The slice repeats exactly: each of its databases in the release build of
02bcc70 is equal byte for byte to the one of the build of adf4087. The
top does not. Its databases are equal up to the stitched placement, but
the tree step's last ``optimize_mirroring``, after the hold repair,
mirrored 14,410 cells in the release build, 14,412 in the build of
adf4087 and 14,409 on the copy of the ninth pass, each from the same
legalized placement (HPWL 220,702.8 um before it in all three). From
there the clock latencies differ by up to 0.3 ps at the tree, and after
routing by a few picoseconds: the top's setup and hold slack were +14.7
and +8.0 ps in the build of adf4087 against +19.1 and +8.6 ps in the
release build, flat timing +14.7 and +4.9 ps against +19.1 and +4.6 ps,
and flat skew 87.4 ps against 89.5 ps. The cause inside the placer was not
looked for. So ``make`` rebuilds the top close to, but not exactly, the
released database, and the figures below are the release build's.

Sign-off and checks
-------------------

All from the release build of 02bcc70.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - slice sign-off in make signoff (``build/signoff/stats_slice_full``,
       04:29 to 04:38)
     - SIGNOFF PASS, 28 checks (lock, frozen, antenna, rebuilt, levels and
       faults not applicable): setup +24.8 ps (func, SS), hold +6.3 ps
       (FF), clock pin slew 25.4 ps at TT, skew 32.4 ps, port skew 21.3 ps,
       IR 0.396%, 28.03 mW, 0 DRC, LVS passes, mutants 29 of 30 (17 of 20
       in control logic), record within 2%
   * - slice ``--release`` (``build/signoff/stats_slice_release``,
       04:34 to 04:50)
     - SIGNOFF PASS, 28 checks
   * - top sign-off in make signoff (``build/signoff/stats_top_full``,
       05:33 to 06:06)
     - SIGNOFF PASS, 29 checks (lock, frozen, antenna, rebuilt and faults
       not applicable): setup +19.1 ps (func, SS), hold +8.6 ps (FF), clock
       pin slew 32.5 ps at TT, skew 77.2 ps, port skew 39.2 ps (limit
       47.2), IR 1.157%, 136.97 mW, 0 DRC, LVS passes, mutants 27 of 30
       (17 of 20), record within 2%
   * - top ``--release`` (``build/signoff/stats_top_release``, 05:42
       to 06:46)
     - SIGNOFF PASS, 29 checks
   * - flat timing, both netlists and SPEF, five modes, SS and FF
     - PASS: setup +19.1 ps, hold +4.6 ps (func, FF, ``pix2_tdata[8]`` to
       ``u_pixel_pipe.edge_data[32]``)
   * - flat skew over every register and memory clock pin of ``clk``
     - PASS: 89.5 ps at SS (the top's own registers latest at 498.8 ps;
       each slice 37.2 ps), 74.1 ps at FF, limit 100 ps
   * - idle power in blanking with autofocus off
     - PASS: 5.822 mW against 65.923 mW at full load, 8.8%
   * - views against flat timing
     - PASS: every view within 5 ps and every constraint matched; slices in
       the top's context at most 4.4 ps optimistic (hold at
       ``u_slice3/scan_in[1]`` and ``u_slice2/scan_out[1]``, SS, shift);
       each level alone within 1.3 ps
   * - SLVT share, utilization, chains, scan-select proof
     - PASS: SLVT 8.7% slice, 3.7% top; 53.0% at placement with the spares
       beside it; 8 chains of 372 to 373 and 2,065 to 2,066 cells; 24 scan
       flops proved
   * - spare cells' reach (``check_spares.py``, routed databases)
     - PASS at both levels: slice 28 groups (280 cells), every standard
       cell within 24.2 um; top 56 groups (616 cells), within 26.5 um;
       limit 30 um
   * - tests on the routed netlists
     - PASS: scan flush of 8 chains at each level; no control output
       unknown after reset (6 slice, 11 top); BIST replay through the TAP,
       all 108 TDO bits in 2,566 core cycles, and each stuck bit (one a
       macro type) reported on its macro alone; the deliberately bad cases
       fail

Hold buffers by class
---------------------

``make hold-buffers`` counts the cells named ``hold<N>`` in each level's
routed database by the endpoint that each serves, timed at the fast corner
on the extracted parasitics (``build/checks/hold_buffers_stats_*.txt``).
The slice's figures equal the ninth pass's.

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
     - 371 (371, 0)
     - 145
   * - slice ports at the top
     - (none)
     - (none)
     - 1 (1, 0)
     - 1
   * - scan paths
     - 1,786 (1,698, 88)
     - 1,554
     - 5,392 (5,153, 239)
     - 3,467
   * - other
     - 819 (773, 46)
     - 340
     - 901 (715, 186)
     - 523
   * - total
     - 2,737 (2,584, 153)
     - 2,000
     - 6,665 (6,240, 425)
     - 4,136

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
     - 290.6
     - 50.0
     - 17.5
   * - top, slice ports
     - ``u_slice0/bist_addr[0]``
     - 1
     - 218.8
     - 94.2
     - -105.3
   * - top, scan paths
     - ``u_stream.return_data[52]/SI``
     - 7
     - 295.9
     - 6.3
     - 72.6
   * - top, other
     - ``u_pixel_pipe.done_seen[1]/D`` from ``u_slice1/frame_done``
     - 7
     - 313.1
     - 12.2
     - 189.8

Scan paths take most of the buffers at both levels: each hop of a chain
runs from a ``QN`` straight to the next ``SI`` and must cover the clock
skew between neighbours, at the top up to about 76 ps between the pixel
pipelines and the streamer's gated branch. Paths from the input ports
(``scan_in``, ``pix_tdata``) must cover the whole clock insertion, about
158 ps in the slice, and the slices' outputs at the top the skew between
the slice's output and the streamer's late branch (about 197 ps). The SRAM
inputs need the macros' 50 ps of hold. With eded3d0 the top's tree has
656 fewer hold buffers than the ninth pass's build (6,665 against 7,321),
448 of them in the class other and 209 on scan paths. Their recovery is a later job.

Before and after
----------------

Release 1.0's figures are from its release build (run record of the
seventh pass), release 1.1's from the runs above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells at synthesis, slice and top
     - 23,072 and 24,646
     - 23,072 and 24,638
   * - placed cells, slice and top
     - 26,491 and 33,882
     - 26,903 and 34,514
   * - placed cells, engine
     - 139,846
     - 142,126
   * - spare cells
     - none
     - 280 a slice (28 groups), 616 at the top (56 groups), 1,736 in the
       engine
   * - hold buffers at the tree, slice and top
     - 2,582 and 6,282
     - 2,584 and 6,240
   * - hold buffers routed, slice and top
     - not counted
     - 2,737 and 6,665
   * - setup slack, slice and top (sign-off, SS)
     - +26.1 and +19.8 ps
     - +24.8 and +19.1 ps
   * - hold slack, slice and top (sign-off, FF)
     - +6.1 and +14.3 ps
     - +6.3 and +8.6 ps
   * - flat timing, setup and hold
     - +19.8 and +6.1 ps
     - +19.1 and +4.6 ps
   * - flat clock skew at SS
     - 80.5 ps
     - 89.5 ps
   * - port skew at the top
     - 43.6 ps
     - 39.2 ps
   * - clock pin slew at TT, slice and top
     - 51.9 and 48.8 ps
     - 25.4 and 32.5 ps
   * - static IR drop, slice and top
     - 0.396% and 1.157%
     - 0.396% and 1.157%
   * - power in the peak window, slice and top
     - 28.02 and 136.94 mW
     - 28.03 and 136.97 mW
   * - idle power
     - 8.9%
     - 8.8%
   * - cell area, slice and top
     - 3,506.5 and 4,485.2 um2
     - 3,553.0 and 4,587.3 um2
   * - wire length, slice and top
     - 166,221 and 251,380 um
     - 166,560 and 254,433 um
   * - SLVT share, slice and top
     - 8.8% and 3.2%
     - 8.7% and 3.7%

Against release 1.0 the slice lost 1.3 ps of setup slack and the top
0.7 ps, and the top's hold slack fell by 5.7 ps, all within their
limits. Flat hold is +4.6 ps, the least margin of the release.

Hand-off
--------

``make handoff`` ran from 06:25 to 06:28 and built every view of
both levels in build/handoff/ of that clone: GDS, LEF, Liberty at each
corner, netlists with and without supply pins, SPEF, SDC for every mode,
scan chain definitions, the BIST sequence as SVF, and the spare lists.
The spare lists come from the routed databases: ``stats_slice_spares.csv``
holds the slice's 280 spares in 28 groups, in the slice's own
coordinates, and ``stats_top_spares.csv`` the top's 616 spares in 56
groups and then the eight revision cells
(``u_revision.gen_bit[0..3].u_high`` and ``u_low``) as group
``revision``.

What was not run
----------------

No ``--record`` was run: every figure of both levels stayed within 2% of
runs/signoff.csv (the record check passed in each run). In the first build of
this pass, of adf4087, the top's ``--release`` started at 03:09 was
stopped at 03:35 once its sign-off had failed on the pending row; its ``make handoff`` ran and
its results were not used.
