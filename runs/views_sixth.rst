Sixth pass: timing views held to flat timing, an ECO stage, and the third release run
=====================================================================================

These runs took on the one item left open by the release run of commit
0ddb595: the Liberty views read up to 46.2 ps optimistic against flat timing
(61 findings over 5 ps in ``make check-views``). The RTL is that of the third
pass (commit 8029834).

The views on the build of 0ddb595
---------------------------------

The view scripts were changed and run in a scratch folder on the routed
databases of the second release run (runs/route_fifth.rst), and
``scripts/check_views.py`` was run on them against that run's flat netlists
and SPEF. Times are of 2026-12-21.

1. Setup and hold as tables over the data pin's transition (10 to 320 ps),
   and an early clock-to-output arc beside the late one under opposite
   ``when`` conditions (check of 13:00, three corners): 10 findings over
   5 ps, where there had been 61. All were at outputs. In the top's context
   ``u_slice0/rd_data[18]`` read +15.0 ps on setup, with an edge of 24.8 ps
   at its loads from the view against 69.4 ps flat: the view's transition
   tables were the last driver's own, without the wire from the driver to
   the pin. ``u_slice0/frame_done`` read +17.2 ps on hold.
2. Clock-to-output delay and transition tables timed at the port at seven
   external loads (check of 13:19, SS): two findings, ``u_slice1/rd_data[6]``
   +10.1 ps on setup and ``u_slice1/frame_done`` +19.3 ps on hold, both in
   the top's context; alone, every group within 3 ps.
3. The flat reference itself. In sta on the flat netlists,
   ``u_slice0/frame_done`` read 2.709 fF of wire, where the slice's SPEF
   gives its net 6.673 fF and the top's 0.376 fF; its edge at the top's
   load read 25.8 ps, where the slice alone gives 48.6 ps at the pin with
   no load. Under ``read_spef -path`` OpenSTA joins the two parts of a net
   that crosses the slice's edge but drops the coupling capacitors whose
   node on that net is the slice's port (4.34 fF here). With those 308
   capacitors written as capacitors to ground at the port node
   (``scripts/ground_port_coupling.py``, as OpenSTA counts a coupling
   capacitor at factor 1), the net read 7.049 fF and the edge 54.7 ps.
   The flat checks now read the slice's SPEF so.
4. Views as in 2, flat SPEF as in 3: the view check passed at SS (13:22,
   largest optimism 4.7 ps) and at all three corners (13:30, largest
   4.9 ps, hold at ``u_slice3/scan_out[6]`` at TT in shift). Flat skew on
   the grounded SPEF read 83.4 ps at SS (13:51), as before.

The top's timing view had no setup arc at ``scan_in``, because the
mission-mode constraints declare the chain paths through the slices' scan
pins false for setup, and the view's session, which leaves ``scan_en``
free, kept that exception. The exception now stays out of that session.

Commit 75ee63a holds items 1 to 3 and the constraint change.

The release run
---------------

A fresh clone of commit 512d377 in /var/cache/stats_rel3 ran
``make -k -j2`` on the slice's layout targets (synthesis through GDS, the
LEF, the layout picture and the memories' views) from 12:39, none of which
the later commits change. Commit 75ee63a was pulled before any view or top
target had run, and ``make -k -j2 signoff`` ran from 13:23:

- Slice: views written, SIGNOFF PASS (28 checks), its figures equal to its
  record; ``--release`` (13:59 to 14:19) SIGNOFF PASS.
- Top, built from its floorplan on the new views: floorplan 13:29, tree
  13:48 (6,349 hold buffers), global route 13:54, detailed route 14:21
  (0 violations), final stage 14:24 (two ``INVx1`` swapped to SLVT, the
  flow's final report +20.4 ps setup at SS and +8.7 ps hold at FF).
- Top's sign-off: SIGNOFF FAIL on electrical and record. Electrical: 41
  pins over the slew limit at SS, all loads of ``net4910`` (a ``BUFx5``
  driving 80 gates along 24 um), worst ``_31936_/B`` at 365.0 ps against
  320 ps; 194 ps at the driver, so the final stage's drive repair, which
  looks at drivers, left it. The SLVT flavour of the driver gave 349 ps
  (probe on the final database). Record: ``excepted_endpoints`` 2,562
  against 2,578 recorded, which the rebuilt top changes.
- Own checks on that top, all passing: flat skew 93.6 ps at SS (the top's
  own registers 78.7 ps), flat timing setup +18.1 ps and hold +6.1 ps, idle
  power 8.9%, SLVT 8.8% and 3.2%, utilization 53.0%, chains, the scan proof.
  The run was stopped at 15:22, during the tests on the routed netlists and
  before the view check, once the ECO stage below was ready.

Commit e269d27 adds the ECO stage (``flow/scripts/eco.tcl``, stage
``5_3_eco``, both levels; flow/README.rst). It was first run from the
working tree in a scratch folder on the clone's routed top, with the same
inputs and thread count as the stage (14:49 to 15:20): ``net4910`` handed
its 46 loads over 288 ps to ``eco_slew_buffer_013515`` at (161.3, 45.7) um;
the detailed router ended with no violation (21 minutes on a loaded
machine), and the two nets' worst edge on the second extraction was
100.3 ps. That database and its logs were copied into the clone as the
stage's output, since the clone's own run of the stage would have read the
same files. Commit e269d27 was pulled, and ``make -k -j2 signoff`` ran again
from 15:23: the slice's ECO stage copied its database (no slow load), and
its final stage gave the same ``6_final.odb``, byte for byte, as the one
that ``--release`` had judged; its views are the same by content, so the
top was not rebuilt. Commit 8d88eaa, after the run, only dates the copy
that the slice's ECO stage makes; the clone ran e269d27's script.

Results of the second ``make signoff`` (15:23 to 17:10):

- Slice: SIGNOFF PASS, 28 checks, its figures equal to its record.
- Top: final stage 15:36 (the same two ``INVx1`` swapped to SLVT), GDS
  15:38. Its sign-off in this ``make signoff`` was stopped at 16:22 during
  DRC, every group that had ended passing (electrical among them), since
  the record was bound to fail on ``excepted_endpoints``. ``--record``
  (15:42 to 16:44) ran every check: SIGNOFF PASS, 28 checks passed. Setup
  +17.5 ps at SS, hold +11.5 ps at FF, port skew 41.9 ps (limit 47.2),
  clock pin slew 42.6 ps at TT, static drop 1.158%, 136.95 mW, 24,646 cells
  at synthesis and 33,969 placed.
- Own checks: flat skew 93.0 ps at SS (70.5 ps at FF; the top's own
  registers 78.2 ps), flat timing setup +17.5 ps and hold +6.1 ps, idle
  power 8.9% (5.873 mW against 65.905 mW), SLVT 8.8% and 3.2%,
  utilization 53.0%, chains, the scan proof: all pass.
- Tests on the routed netlists: scan flush through the eight chains of
  each level, the four-state reset check (6 and 11 control outputs), the
  SVF replay (108 TDO bits, 2,566 core cycles) and a stuck bit in each macro
  type, each reported on its macro alone: all pass, and each bad case fails.
- View check (17:10): FAIL, one finding over 5 ps. In the top's context at
  SS the slice's view reads hold at ``u_slice2/bist_fail[5]`` 5.3 ps
  optimistic (flat 149.5 ps, view 154.8 ps); the top's net from that pin
  is long, with an edge of 185.3 ps flat and 174.8 ps from the view at its
  load. The next worst pins read 4.7 ps (hold at ``u_slice1/rd_data[16]``,
  SS) and 4.6 ps (hold at ``u_slice3/ready``, SS, shift); each level alone
  is within 3.4 ps. The views' clock-to-output tables are timed at the
  port over lumped loads, and a resistive net beyond the pin is left to the
  timer's driver model; that is the likely source of the remaining error,
  which no run has isolated. It is in signoff/pending.

Then ``make -k -j2 handoff`` (to 17:16) built every view of both levels,
and the sign-off runs with ``--release``:

- Slice (16:44 to 17:14, on the GDS that the second ``make signoff``
  streamed): SIGNOFF PASS, 28 checks passed. Setup +26.1 ps at SS, hold
  +6.1 ps at FF, static drop 0.396%, 28.02 mW, clock skew 34.8 ps, clock
  pin slew 51.9 ps. An earlier ``--release`` (13:59 to 14:19) judged the
  same ``6_final.odb`` with the GDS streamed by the first layout run
  (before 13:23), and also passed.
- Top (16:44 to 17:37): SIGNOFF PASS, 29 checks passed, the record among
  them, with the figures of ``--record`` above.

A clean-clone run of ``.ci/run`` with an empty HOME passed on commit 9af5c28
in 9 min 13 s.
