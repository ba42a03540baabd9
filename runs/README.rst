Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV (10%
on the macros), 28 ps setup and 8 ps hold uncertainty, scan flops and clock
gates in. Before the clock tree, clocks are ideal and hold is unrepaired.
Each record below gives the RTL and flow it ran on. runs/signoff.csv holds
the figures of the last recorded sign-off of each level, written by
``signoff run ... --record``. The RTL was frozen at
commit 894ff21, which every run of `route_second <route_second.rst>`_ used.
It changed once since, at commit 8029834, with its reasons: 16 correlator
lanes (the review of the first synthesis) and the slices' scan chains joined
in the RTL (the equivalence and RTL reports). The runs of
`route_third <route_third.rst>`_, `route_fourth <route_fourth.rst>`_,
`route_fifth <route_fifth.rst>`_, `views_sixth <views_sixth.rst>`_ and
`views_seventh <views_seventh.rst>`_ used that RTL. The runs of
`spares_eighth <spares_eighth.rst>`_, `release_ninth <release_ninth.rst>`_
`release_tenth <release_tenth.rst>`_ and `hold_eleventh <hold_eleventh.rst>`_ used the RTL of commit e5aaaab, which adds the revision cells of ``ID`` and
``IDCODE`` for metal-only changes. The run of
`repair_twelfth <repair_twelfth.rst>`_ used the RTL of commit 6ba8a68, which
mends the frame end with ``tvalid`` gaps, the TAP's reset and the
phase-detect drop count. The run of `links_thirteenth <links_thirteenth.rst>`_
used the same RTL, and laid out the top alone again, and the run of
`clean_fourteenth <clean_fourteenth.rst>`_ built commit 3f661bc from an empty
build folder, and the run of `release_fifteenth <release_fifteenth.rst>`_
signed off its top and ran the own checks, the netlist tests and the
hand-off there: release 1.2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS ps (func/capture/bist)
     - TNS ps
     - hold WNS ps
     - overflow
     - DRC
     - area um2 / utilization
   * - `place_first <place_first.rst>`_
     - slice
     - placement
     - +68.9
     - 0
     - -6.1 (unrepaired)
     - 0 (global route estimate)
     - not routed
     - 84.3 x 168.8 core, 52.8%
   * - `place_first <place_first.rst>`_
     - top
     - placement
     - +23.4
     - 0
     - -7.0 (unrepaired)
     - not run
     - not routed
     - 376.1 x 236.0 core
   * - `route_first <route_first.rst>`_
     - slice
     - final
     - registers +28.4, scan_out -316 (func)
     - -2,027
     - -3.9 (FF, sign-off -5.6)
     - 0
     - 1 router marker
     - 54.0%
   * - `route_first <route_first.rst>`_
     - top
     - clock tree, global route failed
     - -70.7 (slice scan_in)
     - -300
     - +7.4
     - 568
     - not routed
     - 76%
   * - `route_second <route_second.rst>`_, build A
     - slice
     - sign-off
     - +22.8
     - 0
     - +10.6
     - 0
     - 0
     - 55%
   * - `route_second <route_second.rst>`_, build B
     - slice
     - sign-off
     - +23.0
     - 0
     - +7.9
     - 0
     - 0
     - 55%
   * - `route_second <route_second.rst>`_, build C
     - slice
     - sign-off
     - +26.4
     - 0
     - +6.0
     - 0
     - 0
     - 55.0%, 3,507 um2 of cells
   * - `route_second <route_second.rst>`_, trial
     - top
     - global route on placed slice views
     - not timed
     - not timed
     - not timed
     - 129 with macro extension 2, 0 without
     - not routed
     - 75%
   * - `route_second <route_second.rst>`_, build T1
     - top
     - sign-off
     - +27.2
     - 0
     - +4.5
     - 0
     - 0
     - 76%
   * - `route_second <route_second.rst>`_, build T2
     - top
     - sign-off
     - +8.3
     - 0
     - -4.1 (2 endpoints)
     - 0
     - 0
     - 76%
   * - `route_third <route_third.rst>`_, build D
     - slice
     - sign-off, failed (electrical, sdc: scan inputs from the falling edge)
     - +20.6
     - 0
     - +8.7
     - 0
     - 0
     - 55.1%
   * - `route_third <route_third.rst>`_, build C again
     - slice
     - sign-off with --record, then --release: SIGNOFF PASS
     - +26.4
     - 0
     - +6.0
     - 0
     - 0
     - 55.0%, 14,734 um2 die
   * - `route_third <route_third.rst>`_, grid trial
     - top
     - static drop on the floorplan of T2, five grids
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2.14% to 1.15% of VDD
   * - `route_third <route_third.rst>`_, clock trials
     - top
     - clock tree on T2 and T3, leaf balancing (dropped)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - registers 450 to 725 ps at SS
   * - `route_third <route_third.rst>`_, build T3
     - top
     - detailed route, stopped (built on slice D)
     - +27.4 at the tree
     - 0
     - +12.6 at the tree
     - 0
     - not finished
     - 9,130 router markers after the first pass
   * - `route_third <route_third.rst>`_, build T4
     - top
     - sign-off (flat skew 120.0 ps, flat hold -10.8 ps)
     - +19.5
     - 0
     - -6.0 at FF (26 endpoints), -3.3 at TT (1)
     - 0
     - 0
     - 4,255 um2 of cells at the top
   * - `route_third <route_third.rst>`_, build T5
     - top
     - sign-off, one open item (port skew at the scan_out lockups); flat timing and skew pass
     - +21.7
     - 0
     - +12.0 (FF); flat +6.0
     - 0
     - 0
     - 4,517 um2 of cells at the top
   * - `route_fourth <route_fourth.rst>`_, build T6
     - top
     - routed; chain-end lockups on a spine aimed at the late arrival (flat skew 99.7 ps)
     - +20.3 (flow's final report)
     - 0
     - +11.0 (FF, flow's final report)
     - 0
     - not run
     - as T5
   * - `route_fourth <route_fourth.rst>`_, builds T7 and T8
     - top
     - stopped: the lockups' midway taken across two corners, 100 ps late (T7 flat skew 126.8 ps)
     - not timed
     - not timed
     - not timed
     - 0 (T7)
     - not run
     - as T5
   * - `route_fourth <route_fourth.rst>`_, build T9
     - top
     - routed; clocks check passes, flat skew 105.8 ps (stream branch's west leaves)
     - +16.2 (flow's final report)
     - 0
     - +5.1 (FF, flow's final report)
     - 0
     - not run
     - as T5
   * - `route_fourth <route_fourth.rst>`_, release run
     - both
     - clean make signoff of b101374: SIGNOFF PASS for both levels with --release (04:37, 06:12); flat skew 107.4 ps and the view check fail
     - slice +26.1, top +17.9
     - 0
     - slice +6.1, top +14.0 (FF); flat +6.1
     - 0
     - 0
     - slice 14,734 um2 die, top 4,528 um2 of cells
   * - `route_fifth <route_fifth.rst>`_, build T10
     - top
     - routed; the stream branch's west net raised a level (flat skew 102.0 ps)
     - +25.2 (flow's final report)
     - 0
     - +1.9 (FF, flow's final report)
     - 0
     - not run
     - as the release build
   * - `route_fifth <route_fifth.rst>`_, build T11
     - top
     - routed; a repeater on that net, then the raise (flat skew 83.4 ps, passes)
     - +16.7 (flow's final report)
     - 0
     - +16.1 (FF, flow's final report)
     - 0
     - not run
     - as the release build
   * - `route_fifth <route_fifth.rst>`_, release run
     - both
     - make signoff of 0ddb595 in a fresh clone (top from the tree step of T11's placement): slice SIGNOFF PASS with --release (11:13), top SIGNOFF PASS with --record (10:56) and SIGNOFF PASS with --release (11:47); flat skew 83.4 ps passes, the view check fails
     - slice +26.1, top +16.7
     - 0
     - slice +6.1, top +16.1 (FF); flat +6.1
     - 0
     - 0
     - slice 14,734 um2 die, top 4,514 um2 of cells
   * - `views_sixth <views_sixth.rst>`_, views on the build of 0ddb595
     - both
     - views rewritten in a scratch folder, flat SPEF with port couplings grounded: view check passes at all three corners (largest optimism 4.9 ps), where it had 61 findings over 5 ps
     - as route_fifth's release run
     - 0
     - as route_fifth's release run
     - 0
     - 0
     - as route_fifth's release run
   * - `views_sixth <views_sixth.rst>`_, release run, first top
     - top
     - built from the floorplan on the new views; sign-off fails electrical (net4910, 365.0 ps at SS against 320 ps) and record
     - +18.1 (sign-off, SS)
     - 0
     - +12.3 (sign-off); flat +6.1
     - 0
     - 0
     - 4,488 um2 of cells
   * - `views_sixth <views_sixth.rst>`_, release run
     - both
     - make signoff of 75ee63a, then e269d27 with the ECO stage, in a fresh clone: slice SIGNOFF PASS with --release (16:44), top SIGNOFF PASS with --record (15:42) and --release (16:44); flat skew 93.0 ps passes, the view check fails by one pin (5.3 ps)
     - slice +26.1, top +17.5
     - 0
     - slice +6.1, top +11.5 (FF); flat +6.1
     - 0
     - 0
     - slice 14,734 um2 die, top 4,488 um2 of cells
   * - `views_seventh <views_seventh.rst>`_, copy of the third release build
     - both
     - views with the clock pin's effective load (commit 92b2734) on the same databases: view check passes (largest optimism 4.5 ps), where it had one finding (5.3 ps)
     - as views_sixth's release run
     - 0
     - as views_sixth's release run
     - 0
     - 0
     - as views_sixth's release run
   * - `views_seventh <views_seventh.rst>`_, top on the new views
     - top
     - built from the floorplan at commit 4566e5a; top SIGNOFF PASS with --record, flat skew 78.7 ps; the view check fails at ``u_slice0/rd_data[10]`` (10.1 ps at FF, a long net from the slice)
     - +26.1 flat
     - 0
     - +6.1 flat
     - 0
     - 0
     - not recorded
   * - `views_seventh <views_seventh.rst>`_, release run
     - both
     - make signoff of 90a1d75, then eb0e1bd (the ECO router in a new session after DRT-1231), in a fresh clone on a new machine: slice SIGNOFF PASS with --release (01:02), top SIGNOFF PASS in make signoff (00:18), with --record (00:30) and --release (01:02); flat skew 80.5 ps, the view check passes (4.7 ps)
     - slice +26.1, top +19.8
     - 0
     - slice +6.1, top +14.3 (FF); flat +6.1
     - 0
     - 0
     - slice 14,734 um2 die, top 4,485 um2 of cells
   * - `spares_eighth <spares_eighth.rst>`_, development build
     - both
     - spare cells at both levels, revision cells at the top, stray clock sinks moved to a nearer leaf; slice SIGNOFF PASS (29 checks); top every sign-off check but the record (figures moved with the spares), then ``--record``; flat skew 87.9 ps; the top's spare check fails (42.4 um), fixed in ee96878, not built
     - slice +22.4, top +14.3
     - 0
     - slice +9.1, top +13.8 (FF); flat +9.1
     - 0
     - 0
     - slice 14,734 um2 die, 280 spares; top 4,577 um2 of cells, 528 spares
   * - `release_ninth <release_ninth.rst>`_, release build of 4e2b97f
     - both
     - make signoff and make handoff in a fresh clone; spare grid over every row segment (slice 28 groups, top 56, both within 30 um routed); slice SIGNOFF PASS in make signoff and with --release; top SIGNOFF FAIL on clocks alone (176.3 ps of clock slew at one register hung on a split branch net), fixed in eded3d0 (on a copy of this build the top's clocks check then passes, flat skew 88.7 ps) and not yet built clean; flat skew 97.2 ps, the view check passes (4.3 ps)
     - slice +24.8, top +10.2; flat +10.2
     - 0
     - slice +6.3, top +8.7 (FF); flat +6.3
     - 0
     - 0
     - slice 14,734 um2 die, 280 spares; top 4,633 um2 of cells, 616 spares
   * - `release_tenth <release_tenth.rst>`_, release build of adf4087
     - both
     - make signoff in a fresh clone with the tree step's fix: slice SIGNOFF PASS in make signoff and with --release; top SIGNOFF FAIL on the stale pending row of the clocks item alone (every clock item of the design passes, slew 32.9 ps), emptied in 02bcc70
     - slice +24.8, top +14.7; flat +14.7
     - 0
     - slice +6.3, top +8.0 (FF); flat +4.9
     - 0
     - 0
     - slice 14,734 um2 die, 280 spares; top 4,588 um2 of cells, 616 spares
   * - `release_tenth <release_tenth.rst>`_, release build of 02bcc70
     - both
     - release 1.1: make signoff and make handoff in a fresh clone; SIGNOFF PASS at both levels in make signoff and with --release; every own check and netlist test passes; flat skew 89.5 ps, the view check passes (4.4 ps)
     - slice +24.8, top +19.1; flat +19.1
     - 0
     - slice +6.3, top +8.6 (FF); flat +4.6
     - 0
     - 0
     - slice 14,734 um2 die, 280 spares; top 4,587 um2 of cells, 616 spares
   * - `hold_eleventh <hold_eleventh.rst>`_, development build B of 705bbd0
     - both
     - hold repair at 10 ps with delay cells and the hold ECO: 508 hold cells in the slice, 1,658 at the top (2,737 and 6,665 in 1.1); slice SIGNOFF PASS with --record; top fails the clocks check (65.4 ps at two reset-synchronizer clock pins at TT) and the levels check; flat skew 97.8 ps
     - slice +33.5, top +17.3; flat +23.6
     - 0
     - slice +7.3, top +2.0 (FF); flat +2.0
     - 0
     - 0
     - slice 3,405 um2 of cells; top 29,462 placed cells
   * - `repair_twelfth <repair_twelfth.rst>`_, clean build of 6ba8a68
     - both
     - repaired RTL, scan enable timed in shift: SIGNOFF PASS at both levels with --record and --release; 519 hold cells in the slice, 1,713 at the top; own checks pass but for the view check (+5.2 ps against 5 ps)
     - slice +20.9, top +41.0
     - 0
     - slice +5.2 (shift, FF), top +10.0 (FF)
     - 0
     - 0
     - slice 3,440 um2 of cells, 24,949 placed cells; top 4,289 um2, 29,718 placed cells
   * - `links_thirteenth <links_thirteenth.rst>`_, top of 5dce064 on the slice of 6ba8a68's clean build
     - top
     - a BUFx4 by each pin of the 24 scan links between slices: view check passes (at most +4.9 ps, +2.8 ps at the links); top SIGNOFF PASS with --record; top SIGNOFF PASS with --release (30 checks); every own check and netlist test passes; 1,736 hold cells at the top
     - top +39.1; flat +20.9
     - 0
     - top +10.0 (FF); flat +10.0
     - 0
     - 0
     - top 4,301 um2 of cells, 29,803 placed cells
   * - `clean_fourteenth <clean_fourteenth.rst>`_, clean build of 3f661bc
     - both
     - built from an empty folder: 32 of 32 slice and 27 of 27 top stage files the same as the thirteenth pass's build; slice SIGNOFF PASS with --record and --release (29 checks); top sign-off stopped unfinished
     - slice +20.9 (top as the thirteenth pass)
     - 0
     - slice +5.2 (shift, FF)
     - 0
     - 0
     - slice 3,440 um2 of cells, 24,949 placed cells
   * - `release_fifteenth <release_fifteenth.rst>`_, release 1.2 (the clean build of 3f661bc)
     - both
     - top SIGNOFF PASS with --release and the plain run (30 checks each); every own check and netlist test passes; make handoff complete
     - top +39.1 (func, SS), slice +20.9
     - 0
     - top +10.0 (shift, FF), slice +5.2
     - 0
     - 0
     - top 4,301 um2 of cells, 29,803 placed cells
