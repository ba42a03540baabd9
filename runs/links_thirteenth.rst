Thirteenth pass: buffered scan links between slices, the top laid out again
==========================================================================

The clean build of commit 6ba8a68 (run record of the twelfth pass) signed
off at both levels, and every own check passed but the view check, which
found the slices' views 5.2 ps optimistic for hold at one scan link between
two slices, against its 5 ps tolerance. This pass buffers the links between
slices in the top's flow and lays the top out again.

Cause
-----

The scan chains run from slice to slice: ``scan_out`` of one slice drives
``scan_in`` of the next, 24 nets, each some 95 um along the bottom edge of
the slices, with no cell of the top on them. A slice's Liberty view gives
its setup and hold at one input slew, 40 ps, and its clock-to-output from
its own ``BUFx2`` over a lumped load. The path reports of the twelfth pass
put about 2.6 ps of the 5.2 ps on each side: slice 2's view gave the
arrival 2.7 ps late into 28.7 fF at 151 ps of slew at its pin, and slice 3's
view required the data 2.6 ps early at 170 ps of input slew.

Change
------

Commit 5dce064: ``flow/scripts/link_buffers.tcl``, sourced by ``place.tcl``
ahead of ``repair_design`` where ``PARTITION_MASTERS`` names the hardened
partitions (the top's environment in the Makefile), puts a ``BUFx4`` (LVT)
by the driving pin of each net between two slices and one by each
receiving pin, 1 um outside the slice's edge. The script stops if the
variable is set and no such net is found. At the slice it defines its
procedures and does nothing. Later repair added a ``BUFx6f`` wire buffer
on some of the links between the two new cells; each slice pin still sees
one cell on a short wire.

Build
-----

The slice and its views are those of the clean build of 6ba8a68 (the
slice's inputs are the same in this commit), copied with the rest of that
build into this checkout's build folder. Only the top's stages from
placement on ran again (``make top``, 15:23 to 17:53 on 2026-12-24), with
the same thread counts as ``make signoff``. The build is therefore not a
clean build from an empty folder.

.. list-table:: Top, the clean build of 6ba8a68 against this build
   :header-rows: 1

   * - figure
     - 6ba8a68
     - this build
   * - placement
     - 65,978 um2, 75%, setup +12.4 ps
     - 65,983 um2, 75%, setup +12.4 ps; 24 links, 48 link buffers
   * - tree step, after repair
     - setup +20.7 ps, hold +10.0 ps, 1,353 hold cells
     - setup +20.7 ps, hold +10.0 ps, 1,353 hold cells
   * - global route, the stage's report
     - setup +20.2 ps, hold +9.0 ps, 238 hold cells
     - setup +19.8 ps, hold +7.1 ps, 253 hold cells
   * - ECO
     - 119 endpoints under 10 ps at FF, then 3 in a second round
     - 129 endpoints under 10 ps at FF (worst -11.9 ps, a streamer scan
       hop), then 1 at 10.0 ps in a second round
   * - final stage's report
     - setup +41.0 ps (SS), hold +10.1 ps (FF)
     - setup +39.1 ps (SS), hold +10.0 ps (FF)
   * - detailed routing
     - no violations
     - no violations

runs/stats_top_final.png is the top of this build.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - top ``--record`` (``build/signoff/stats_top_full``, 18:00 to 19:17)
     - SIGNOFF PASS, 29 checks, lock among them: setup +39.1 ps (func,
       SS), hold +10.0 ps (FF), clock pin slew 33.8 ps at TT, port skew
       41.3 ps (shift, SS; limit 47.2 ps), IR 1.151%, 136.20 mW, 0 DRC,
       LVS passes, mutants 27 of 30 (17 of 20 in control logic), lines
       99.5%, branches 98.8%
   * - top ``--release`` (``build/signoff/stats_top_release``, 19:28 to
       20:43)
     - SIGNOFF PASS, 30 checks, the record and lock among them

The slice's sign-off is that of the clean build of 6ba8a68 (run record of
the twelfth pass): SIGNOFF PASS with ``--record`` and with ``--release``.

Own checks and netlist tests
----------------------------

On this build, from 18:00 (the view check, with the hand-off views that it
reads) and 19:17 (the rest). A first run of the rest was stopped during the
idle power, and the idle power, scan select, spares and hold cells ran
again beside the netlist tests from 19:53.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - views against flat timing
     - PASS: largest optimism +4.9 ps (``u_slice1/rd_addr[4]``, hold, SS,
       as in the clean build of 6ba8a68); the scan links +2.8 ps at SS
       (``u_slice1/scan_in[3]``), +2.8 ps at TT and +2.5 ps at FF, where
       they read +5.2, +4.6 and +3.4 ps before
   * - SLVT, utilization, chains
     - slice 9.7%, 53.2%, 373 to 374 cells; top 4.3% of 29,803 cells,
       2,068 to 2,069 cells
   * - flat timing, ten mode and corner runs
     - setup +20.9 ps, hold +10.0 ps
   * - flat clock skew
     - 85.0 ps at SS (limit 100 ps)
   * - power groups
     - flat top 136.198 mW, standard cells 64.637 mW, hold cells 0.218 mW
       (0.3%), clock tree 16.671 mW, every total within 0.1% of sign-off's
   * - idle power
     - 5.885 mW in blanking against 65.134 mW, 9.0% (limit 15%)
   * - scan select proof
     - 24 of 24 scan flops
   * - spare cells' reach
     - slice 24.3 um, top 26.4 um (limit 30 um)
   * - hold cells
     - slice 519; top 1,736, 171.5 um2 (132 SRAM inputs, 1 slice port, 1,126
       scan, 477 other), 1,713 in the clean build of 6ba8a68
   * - scan flush, reset check, BIST replay with a stuck bit in each macro
       type, netlist cases, hand-off cases
     - pass: 8 chains at each level, 6 and 11 control outputs known after
       reset, 108 TDO bits over 405 TCK cycles with each stuck bit reported
       on its own macro, and each bad case fails as it must (19:53 to
       20:45)

Not run
-------

- A clean build of this commit from an empty build folder, and the repeat
  check on it.
- ``make handoff`` as a whole: only the hand-off files that the view check
  and the netlist tests read were written again from this build.
- A directed run that reaches the slice survivor of the twelfth pass.
