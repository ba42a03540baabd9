Fifteenth pass: release 1.2
===========================

Release 1.2 is commit 7be6f42. Its release build is the clean build of
commit 3f661bc (run record of the fourteenth pass): a
new clone under /var/cache whose build folder started empty, laid out at
both levels by the layout stages of ``make signoff`` with the Makefile's
thread counts, the slice signed off in it with ``--record`` and
``--release``. Commit 7be6f42 differs from 3f661bc in four documents alone
(README, the Testbench document and two files under runs/); the clone was
moved to it by a fast-forward at the start of this pass, and no stage file
was written again (``make`` found every stage up to date). This pass ran
the rest of ``make signoff`` and ``make handoff`` in that clone, with an
empty home folder.

Runs
----

.. list-table::
   :header-rows: 1

   * - step (2026-12-25)
     - time
     - result
   * - top ``signoff run ... --release`` (``build/signoff/stats_top_release``, ``-j 11``)
     - 03:56 to 04:47
     - SIGNOFF PASS, 30 checks, lock and record among them: setup +39.1 ps
       (func, SS), hold +10.0 ps (shift, FF), port skew 41.3 ps, clock pin
       slew 33.8 ps at TT, IR 1.151%, 136.20 mW, 0 DRC, LVS passes,
       mutants 27 of 30 (17 of 20 in control logic), lines 99.5%, branches
       98.8%
   * - ``make -k -j1 handoff``, beside it
     - 03:56 to 04:18
     - finished the run stopped in the fourteenth pass in the same clone:
       it kept the files written then (every slice file; the top's GDS,
       LEF, netlists, slow Liberty, BIST sequence, scan chains and spare
       list) and wrote the top's typical and fast Liberty, SPEF and SDC,
       and replayed the BIST sequence: all 108 TDO bits match over 405 TCK
       cycles. build/handoff holds 18 slice and 21 top files.
   * - ``make -k -j1 checks netlist-tests``
     - 04:18 to 06:09
     - every check and netlist test passed but the power groups, which
       stopped at once since the top's plain sign-off had not run yet in
       this build (``build/signoff/stats_top_full/report.json is missing``)
   * - ``make -j1 signoff-top`` (``build/signoff/stats_top_full``)
     - 05:39 to 06:45
     - SIGNOFF PASS, 30 checks, the record among them, the same figures as
       with ``--release``
   * - ``make -j1 power-groups``
     - 06:54
     - passed (below)

The plain run of the top that ``make signoff`` makes ran after the
``--release``, since the power-group check reads that run's report. Both
passed the same 30 checks, lock and record among them.

Own checks and netlist tests
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT, utilization, chains
     - slice 9.7% of 24,949 cells, 53.2%, 373 to 374 cells; top 4.3% of
       29,803 cells, 2,068 to 2,069 cells
   * - flat clock skew
     - 85.0 ps at SS (limit 100 ps)
   * - flat timing, ten mode and corner runs
     - setup +20.9 ps, hold +10.0 ps
   * - idle power
     - 5.885 mW in blanking against 65.134 mW, 9.0% (limit 15%)
   * - views against flat timing
     - PASS: every view within 5 ps of flat timing, every constraint
       matched; largest optimism +4.9 ps (``u_slice1/rd_addr[4]``, hold, SS)
   * - scan select proof
     - 24 of 24 scan flops
   * - spare cells' reach
     - slice 24.3 um (28 groups), top 26.4 um (56 groups), limit 30 um
   * - power groups
     - flat top 136.198 mW, standard cells 64.637 mW, hold cells 0.218 mW
       (0.3%), clock tree 16.671 mW, every total within 0.1% of sign-off's
   * - hold cells
     - slice 519 (51.8 um2); top 1,736, 171.5 um2 (132 SRAM inputs, 1 slice
       port, 1,126 scan, 477 other)
   * - scan flush, reset check, BIST replay with a stuck bit in each macro
       type, netlist cases, hand-off cases
     - pass: 8 chains at each level, 6 and 11 control outputs known after
       reset, 108 TDO bits over 405 TCK cycles with each stuck bit reported
       on its own macro, and each bad case fails as it must

Every figure is the one that the build of the thirteenth pass gave, whose
stage files these are. The reports of flat timing, flat skew, idle power
and power groups are the same byte for byte as on that build; the view
check's report differs in its line of session times alone.

Not run
-------

- The top's ``--record`` in this build: its ``--release`` compared every
  recorded figure with runs/signoff.csv and passed, and the file is
  unchanged.
- A comparison of the hand-off files as a whole with another build's. The
  slice's three SPEF files are the same as those written from the clean
  build of 6ba8a68 but for the date line in their header, which makes a
  hand-off SPEF differ from build to build.
