Eighth pass: spare and revision cells, and the findings of the 1.0 review
=========================================================================

These runs put spare cells into both levels and revision cells into the
top, so that a fix after tapeout can change metal alone, and answered the
findings of the review of release 1.0. The build is a development build in
one working tree on 2026-12-22, not the release build of release 1.1,
which must come from a clean checkout of one commit and has not run yet.

Spare cells
-----------

A spare group holds the cells that the plan lists (section Spare and
revision cells): ten cells in the slice, eleven at the top, each group's
inputs tied low by its own ``TIELOx1``. ``spares.tcl`` puts the groups on a
grid over the core after placement repair and before legalization, moves
each grid point to the nearest standard cell, and adds a group at the
farthest cell while any cell is more than 24 um from a group. They are
fixed and marked dont_touch from then on.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - groups
     - spare cells
     - share of placed cells
     - farthest cell (check_spares.py, routed)
   * - slice
     - 4 x 8 at 21.0 x 21.1 um, 28 points among the rows
     - 28
     - 280
     - 1.04% of 26,825
     - 23.8 um (``hold3816``), limit 30
   * - top
     - 11 x 7 at 34.1 x 33.7 um, 32 points among the rows, 16 added
     - 48
     - 528
     - 1.53% of 34,536
     - 42.4 um (``wire12815``), 12 cells over the limit

The top's spare check failed. Twelve cells that the global route's repair
and the clock tree put on the south edge after placement (port buffers
``wire128*`` and the lockup spines' buffers, at x 280 to 356 um) lay 31.6
to 42.4 um from a group, since the grid had kept only points near the
cells placed so far. Commit ee96878 samples the rows instead, every 2 um
along every eighth row outside the macros, and lowers the reach to 23 um.
On a copy of the top's global placement it gives 47 groups (517 cells)
and puts the twelve places within 19 um of a group. The slice keeps 28
groups. That commit has not been built through routing.

The top's share is over the 1% aimed at. Its standard cells lie in a strip
about 65 um high below the slices, and a grid whose every cell is within
30 um along the axes needs about 45 groups there however it is laid. The
distance is measured along the axes, to the farthest cell of the group,
since that is the wire that a metal fix would draw.

The first tries at the top met four faults of the flow, each fixed in its
own commit: the legalizer parted one revision pair, setting an orientation
after a location moved a cell one row down, the scan stitcher's sweep of
unused tie cells stopped on the unused revision cell, which odb refuses to
destroy (ODB-0362) since it is dont_touch, and the tree builder hung one
phase-detect flop (``u_pd_input.beat_first``) on a leaf 130 um away. That
flop failed the top's clocks check in the first sign-off of this build:
90 ps of clock slew at TT against 60, and 54.7 ps of port skew against
47.2. The tree step now moves a register more than 30 um from its leaf to
the nearest leaf of the same tree that is 10 um nearer (13 registers at
the top, none in the slice), and the top was built again from its tree.

The slice's databases after placement were kept through those edits
(``make -t``), since none of them changes what the slice's flow does: the
slice has no revision cells and no register over 30 um from its leaf, and
its hold-buffer and repair counts at the tree and global route were the
same in the rerun that the first edit started before it was stopped.

Revision cells
--------------

The four pairs sit beside each other near the logic that reads the
revision: bit 0 driven by its tie-high cell, bits 1 to 3 by their tie-low
cells (revision 0x1). ``ID`` still reads 0x5AF0_0001 and ``IDCODE``
0x15AF_0001 in the bench.

The review's findings
---------------------

Mutants. Of the fourteen survivors of the 1.0 sign-off, four now fail a
bench check that was seen to fail with the mutant applied by hand: slice
14 and 101, top 91 and 98. The other ten stay survivors, and the testbench
document gives, for each, why no port can differ under the Interface
document's rules. The analysis found no fault in the design. The mutant
check then caught 29 of 30 at the slice (17 of 20 in control logic) and 27
of 30 at the top (17 of 20).

Documents. The design review's rows 4, 7 and 8 name the runs that cover
them, and the README is cut down to the design, the targets and how to
build and test, with the account of the 1.0 release build left to the run
record of the seventh pass.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` counts the cells named ``hold<N>`` in the routed
database by the endpoint that each serves, timed at the fast corner as the
repair saw them.

At the tree step the slice got 2,583 hold buffers for 2,050 endpoints
(release 1.0: 2,582 for 2,051) and the top 6,402 for 4,335 (6,282 for
4,472). In the routed databases:

.. list-table::
   :header-rows: 1

   * - class
     - slice buffers
     - slice endpoints
     - top buffers
     - top endpoints
   * - SRAM inputs
     - 134
     - 106
     - 343
     - 128
   * - slice ports at the top
     - (none)
     - (none)
     - 0
     - 0
   * - scan paths
     - 1,712
     - 1,530
     - 5,134
     - 3,354
   * - other
     - 811
     - 331
     - 1,309
     - 589
   * - total
     - 2,657
     - 1,967
     - 6,786
     - 4,071

The worst endpoints of each class, with their hold requirement at the fast
corner (ps):

.. list-table::
   :header-rows: 1

   * - level and class
     - endpoint
     - buffers
     - required
     - library hold
     - skew
   * - slice, SRAM inputs
     - ``u_zone_store.u_copy1.u_macro/wd_in[83]``
     - 3
     - 190.9
     - 50.0
     - 1.0
   * - slice, scan paths
     - ``u_input.entry_sample[7]/SI`` from ``scan_in[5]``
     - 5
     - 170.7
     - 5.6
     - 157.1
   * - slice, other
     - ``u_input.entry_sample[4]/D`` from ``pix_tdata[4]``
     - 4
     - 170.5
     - 5.5
     - 157.1
   * - top, SRAM inputs
     - ``u_pd_result.u_ram/wd_in[25]``
     - 4
     - 288.5
     - 50.0
     - 3.8
   * - top, scan paths
     - ``u_stream.return_data[22]/SI``
     - 7
     - 293.4
     - 6.1
     - 64.6
   * - top, other
     - ``u_pixel_pipe.edge_data[11]/D`` from ``pix0_tvalid``
     - 9
     - 299.0
     - 6.6
     - 284.3

(The top's worst endpoints are those of its tree-step database; the
routed one has the same classes within a few buffers.)

Scan paths take most of the buffers at both levels: each hop of a chain
goes from a ``QN`` straight to the next ``SI``, so it must cover the clock
skew between neighbours, which at the top reaches 65 ps between the pixel
pipelines and the streamer's gated branch. The worst endpoints behind the
input ports (``scan_in``, ``pix_tdata``, ``pix0_tvalid``) need their data
to cover the whole clock insertion (157 ps in the slice, 284 ps at the
top), since the ports' data arrives with the ideal clock. The SRAM inputs
need the macros' 50 ps of hold. No buffer serves a slice's input pin at
the top. Their recovery is a later job.

Before and after
----------------

Release 1.0's figures are from its release build (run record of the
seventh pass). This build's come from the sign-off runs of the slice
(``build/signoff/stats_slice_full``, SIGNOFF PASS, 29 checks) and of the
top (``build/signoff/stats_top_full``), and from ``make checks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this build
   * - placed cells, slice
     - 26,491
     - 26,825
   * - placed cells, top
     - 33,882
     - 34,536
   * - placed cells, engine
     - 139,846
     - 141,836
   * - spare cells
     - none
     - 280 a slice, 528 at the top, 1,648 in the engine
   * - hold buffers at the tree, slice and top
     - 2,582 and 6,282
     - 2,583 and 6,402
   * - setup slack, slice and top (sign-off, SS)
     - +26.1 and +19.8 ps
     - +22.4 and +14.3 ps
   * - hold slack, slice and top (sign-off, FF)
     - +6.1 and +14.3 ps
     - +9.1 and +13.8 ps
   * - flat timing, setup and hold
     - +19.8 and +6.1 ps
     - +14.3 and +9.1 ps
   * - flat clock skew at SS
     - 80.5 ps
     - 87.9 ps
   * - port skew at the top
     - 43.6 ps
     - 42.4 ps
   * - static IR drop, slice and top
     - 0.396% and 1.157%
     - 0.396% and 1.157%
   * - power in the peak window, slice and top
     - 28.02 and 136.94 mW
     - 28.02 and 136.88 mW
   * - idle power
     - 8.9%
     - 8.8%
   * - cell area, slice and top
     - 3,506.5 and 4,485.2 um2
     - 3,548.7 and 4,577.3 um2
   * - wire length, slice and top
     - 166,221 and 251,380 um
     - 166,526 and 254,809 um
   * - SLVT share, slice and top
     - 8.8% and 3.2%
     - 8.7% and 3.8%

Sign-off and checks
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - slice sign-off (``build/signoff/stats_slice_full``, 14:20)
     - SIGNOFF PASS, 29 checks; its figures within 2% of its record, so
       runs/signoff.csv keeps the slice's row of release 1.0
   * - top sign-off, first tree (16:10)
     - stopped after the clocks check failed on ``u_pd_input.beat_first``
       (slew 90.0 ps at TT, port skew 54.7 ps at SS)
   * - top sign-off, tree with stray sinks moved
       (``build/signoff/stats_top_full``, 17:24)
     - 29 checks passed, record failed: cell area 4,577.3 um2 against
       4,485.2 recorded (2.1%), excepted endpoints 2,570 against 2,562
   * - top ``--record`` (``build/signoff/stats_top_record``, 17:59)
     - SIGNOFF PASS, 29 checks; the top's row of runs/signoff.csv written
   * - flat timing, both netlists and SPEF, five modes, SS and FF
     - PASS: setup +14.3 ps, hold +9.1 ps; the 160 spare flops' clock pins
       (4 x 28 + 48) counted apart
   * - flat skew over every register and memory clock pin of ``clk``
     - PASS: 87.9 ps at SS, limit 100 ps
   * - idle power in blanking with autofocus off
     - PASS: 5.801 mW against 65.842 mW, 8.8%
   * - views against flat timing
     - PASS: every view within 5 ps and every constraint matched
   * - SLVT share, utilization, chains, scan-select proof
     - PASS: SLVT 8.7% slice, 3.8% top; 53.0% at placement with 36.3 um2
       of spares beside it; 8 chains of 372 to 373 and 2,065 to 2,066
       cells; 24 scan flops proved
   * - spare cells' reach
     - slice PASS (23.8 um); top FAIL (42.4 um, see Spare cells)
   * - tests on the routed netlists
     - PASS: scan flush of 8 chains at each level; no control output
       unknown after reset (6 slice, 11 top); BIST replay through the TAP,
       all 108 TDO bits, and each stuck bit (one a macro type) reported on
       its macro alone; the deliberately bad cases fail

What was not run
----------------

The release build of release 1.1 (``make signoff`` and ``make handoff``
from a clean checkout of one commit) has not run, and no ``--release`` run
of signoff was made on this build. Of ``make handoff`` only the spare
lists were made (280 spares in 28 groups for the slice, 528 in 48 groups
and the 8 revision cells for the top), besides the top's timing views that
the view check builds. Commit ee96878, the spare
grid over the rows, was built only through placement (on copies of both
levels' global placement and in CI), not through routing and sign-off.
The slice's part of this build ran on the spare code before that commit.
