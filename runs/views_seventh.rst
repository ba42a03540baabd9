Seventh pass: the clock pin's load in the timing views, and the fourth release run
===================================================================================

The release run of commit e269d27 (runs/views_sixth.rst) left one finding in
the view check: in the top's context at SS, hold at ``u_slice2/bist_fail[5]``
read 5.3 ps optimistic by the slice's view. Its cause had not been isolated.
The RTL is that of the third pass (commit 8029834).

Cause
-----

The path was timed flat and by the view in sta on that run's netlists and
SPEF (func, SS, CRPR off as in the check). It starts at
``u_slice2/u_zone_store.u_copy1.bist_fail`` and ends at
``u_mbist.bist_fail[17]`` in the top, over a net of the top with a 148 ps
edge at its load.

.. list-table::
   :header-rows: 1

   * - part of the path
     - flat ps
     - view ps
     - view less flat
   * - ``clock_spine_u_slice2_pin`` (``BUFx12f``), the spine's last buffer
     - 20.39 (11.47 fF)
     - 22.58 (12.54 fF)
     - +2.19
   * - clock at the launching register
     - 376.43
     - 379.36
     - +2.93
   * - register to the top's load ``_31539_/A1``
     - 175.78
     - 177.76
     - +1.98
   * - ``_31539_`` (``AO21x1``)
     - 54.13
     - 54.52
     - +0.39
   * - hold slack
     - 149.53
     - 154.82
     - +5.29

The clock part came from the view's ``clk`` pin. ``write_timing_model`` gave
it the clock net's whole capacitance, 12.2954 fF (sta's ``report_net``:
11.156 fF rising, 12.295 fF falling), and the top charged its spine buffer
with that as a lumped load. In the slice's SPEF the clock port reaches
``clkbuf_0_clk`` over a segment of 1,270 ohm with about 6 fF behind it, which
the real driver does not see in full. The view's arcs start from an ideal
20 ps edge at the pin, which gave that buffer a 40.7 ps edge (32.7 ps flat),
and that made up most of the rest. The same offset stood at every pin of the
check: setup at inputs read about 3 ps optimistic in every group and corner,
hold at the slice's outputs 3.9 to 5.3 ps at SS in func, and setup at those
outputs 3.2 to 5.4 ps pessimistic.

Fix
---

``flow/scripts/clock_pin_load.tcl`` (commit 92b2734) runs after
``timing_margins.tcl``, one corner a session. It puts a
``BUFx12f_ASAP7_75t_L`` between the ``clk`` port and the level's clock net,
with the net's SPEF, and a second one on a lumped load, both with a 20 ps
input edge. It then finds by bisection the load at which the second takes as
long as the first, for each edge, and writes those as the pin's rise and fall
capacitance. The slice at SS reads 8.3735 fF rising and 8.1276 fF falling
(23.296 and 25.060 ps), at TT 7.76 and 7.55 fF, at FF 7.55 and 7.46 fF; the
top at SS 9.24 and 9.12 fF against 10.10 fF.

On the same databases, with the new slice views (check of 18:04 to 18:10,
three corners, 8 jobs), the view check passed. The path above read
152.62 ps by the view, +3.09 ps against flat, the spine buffer taking 20.78 ps
at 8.62 fF. The largest optimism was 4.5 ps (setup at ``u_slice0/rd_data[10]``
at FF), where the earlier view had been pessimistic by 2 to 4 ps on every
output. That pin is on a long net of the top: at its load ``_35267_/A2`` the
edge reads 169 ps by the view and 205 ps flat, and the wire 24.2 ps and
66.5 ps. That is the lumped-load limit of the output tables, left as it is.
Each level alone was unchanged (within 0.3 ps), since the check drives
``clk`` there with an ideal edge.

.. list-table::
   :header-rows: 1

   * - view check, same databases
     - before (17:10)
     - after (18:10)
   * - findings over 5 ps
     - 1
     - 0
   * - largest optimism, slices in the top's context
     - 5.3 ps (hold, ``u_slice2/bist_fail[5]``, SS)
     - 4.5 ps (setup, ``u_slice0/rd_data[10]``, FF)
   * - largest optimism, pixel stream group, SS
     - +2.9 ps (setup)
     - +1.7 ps (hold)
   * - largest optimism, BIST out group, SS
     - +5.3 ps (hold)
     - +3.1 ps (hold)

The top on the new views
------------------------

A top built from its floorplan on new views is a new top, so the third
release build was copied and the top built again from its floorplan at
commit 4566e5a (18:22 to 19:16): 6,282 hold buffers, no overflow and no
timing miss at global route, no violation after detailed routing. The ECO
stage split one net (``u_slice0/rd_data[20]``, 286 ps at the pin), and the
final stage swapped two ``INVx1`` to SLVT (20:05 to 20:38). On that build
flat timing passed (setup +26.1 ps, hold +6.1 ps), flat skew read 78.7 ps
at SS (93.0 ps before), idle power 8.9%. The slice passed ``signoff
run --release``, and the top ``signoff run --record`` (SIGNOFF PASS, 28
checks).

The view check failed by two findings, both at one pin: setup at
``u_slice0/rd_data[10]`` read 6.0 ps optimistic at TT and 10.1 ps at FF.
Every other pin, group and corner was within 4.8 ps (setup at
``u_slice0/bist_fail[1]`` at FF, hold at ``scan_out[1]`` and ``scan_in[1]``
at SS). The pin's net runs far across the top: its load's edge read 231 ps
at SS by the view and 265 ps flat, where the view's output table sees the
net's capacitance lumped at the pin. Six nets from ``u_slice0`` read over
200 ps at a load by the view, and all six were the pins where the view
read most optimistic.

Commit 90a1d75 makes the ECO stage hand every net driven by a slice to a
``BUFx6f`` at the pin when a load reads over 200 ps at SS by the view, so
that the slice drives a stub and the long wire is timed on a standard cell.
On a copy of that build the stage split six nets (worst 109.2 ps after),
and the final stage swapped one ``INVx1`` (330.3 ps to 233.0 ps). Those
runs were cut off by a restart of the machine before their checks, and the
release run below replaces them.

The release run
---------------

The machine was replaced before the release, with nothing of the earlier
builds left, so the release build started from a fresh clone of commit
90a1d75 on 2026-12-21 and ran ``make -k -j2 signoff`` from 21:56, then
``make -k -j2 handoff``. Times below run into 2026-12-22.

- The slice was built from synthesis to GDS and views, and signed off
  (SIGNOFF PASS, 28 checks, run of 22:29). The top was built from
  synthesis on those views: 6,282 hold buffers at the tree, as in the copy
  above, no overflow, no violation after detailed routing.
- The top's ECO stage split five nets from ``u_slice0`` (``rd_data`` 3, 10,
  13, 15 and 20, up to 290.1 ps at SS), and its detailed router stopped at
  23:10 with DRT-1231 on ``u_pd_input.right_word[1]$_DFFE_PP_/SE``, a flop
  some 40 um from every new buffer, whose net the stage had not touched.
- Commit baaf96a ran the router again in the same session once that net had
  lost its wires. Pulled, it ran from 23:23: the second router got past the
  pin but ended with 95 shorts and spacing violations between the new nets
  and their neighbours, doing no more work in its later iterations, and the stage
  wrote the database, since it did not check the router's count. That make
  was stopped at 23:49, before the top's sign-off.
- Commit eb0e1bd runs the stage in a new session after each such stop
  (``eco_stage.sh``), the net named in ``5_3_eco_reroute.txt``, and fails it
  unless the router's last count of violations is zero
  (``router_check.tcl``, seen to fail on two excerpts of the logs above).
  Pulled, ``make -k -j2 signoff`` ran from 23:50. The slice's ECO stage
  copied its database, and its views kept their content, so the top was
  not built again. The top's first ECO session stopped on the same pin at
  00:02; the second routed ``net5983`` again with the split nets and ended
  with no violation (189 after the first pass, 0 after the fourth), the
  split nets' worst edge 109.2 ps at SS. The final stage swapped two
  ``INVx1`` to SLVT (324.3 and 325.3 ps to 228.6 and 229.5 ps at SS).

That ``make signoff`` ended at 01:18 with every target made, and ``make
handoff`` at 01:22.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - slice sign-off in make signoff (23:57 to 00:05)
     - SIGNOFF PASS, 28 checks (record among them)
   * - top sign-off in make signoff (00:18 to 00:47)
     - SIGNOFF PASS, 29 checks (record among them, within 2% of the earlier
       release's figures)
   * - top ``--record`` (00:30 to 01:00)
     - SIGNOFF PASS, 28 checks; runs/signoff.csv updated: setup +19.8 ps
       (SS), hold +14.3 ps (FF), 136.94 mW, 4,485.19 um2 of cells,
       251,380 um of wire
   * - slice ``--release`` (01:02 to 01:14)
     - SIGNOFF PASS, 28 checks
   * - top ``--release`` (01:02 to 01:30)
     - SIGNOFF PASS, 29 checks (record among them)
   * - flat timing, both netlists and SPEF, five modes, SS and FF
     - PASS: setup +19.8 ps, hold +6.1 ps
   * - flat skew over every register and memory clock pin of ``clk``
     - PASS: 80.5 ps at SS (the top's own registers; each slice 45.3 ps),
       73.0 ps at FF, limit 100 ps
   * - idle power in blanking with autofocus off
     - PASS: 5.872 mW against 65.901 mW at full load, 8.9%
   * - views against flat timing (8.6 min, 4 jobs)
     - PASS: every view within 5 ps and every constraint matched. Slices in
       the top's context: largest optimism 4.7 ps (setup at
       ``u_slice2/bist_fail[1]``, FF), then 4.4 ps (hold at
       ``u_slice2/scan_in[1]`` and ``u_slice1/scan_out[1]``, SS, shift);
       ``u_slice2/bist_fail[5]`` +2.7 ps (SS); readout data at most +2.7 ps.
       Each level alone within 1.8 ps.
   * - SLVT share, utilization, chains, scan-select proof
     - PASS: SLVT 8.8% slice, 3.2% top; 53.0% at placement; 8 chains of
       372 to 373 and 2,065 to 2,066 cells; 24 scan flops proved
   * - tests on the routed netlists
     - PASS: scan flush of 8 chains at each level; no control output unknown
       after reset (6 slice, 11 top); BIST replay through the TAP, all 108
       TDO bits, 2,566 core cycles, and each stuck bit (one a macro type)
       reported on its macro alone

So the view check's finding of the earlier release is closed: with the
clock pin's effective load in the views and the long nets from the slices
buffered at their pins, no pin reads more than 4.7 ps optimistic.
