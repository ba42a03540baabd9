Twelfth pass: three RTL repairs, the scan enable at sign-off, a new layout
=========================================================================

Three faults of the RTL were found against the Interface document, the
integration notes and IEEE 1149.1, and one gap in sign-off: no sign-off mode
timed the scan enable. Each RTL fault got a test in the project's testbench
first, which failed on the RTL before the repair, and the repair then made
it pass. The changes touch the slice's zone locator and the top's TAP and
phase-detect input, so both levels were laid out again from the RTL by
main's flow, in a clean clone of commit 6ba8a68, rather than by an ECO on
release 1.1's database.

Frame end with tvalid gaps
--------------------------

Cause: the zone locator's window line shifted without a sample only while
``row_ended`` was set, and the first sample of the next row cleared it.
After that, the last eight samples of the ended row moved toward the window
centre only as new samples of the same stream came. A pause early in the
next row therefore held back the row's last zone write, and at the band end
``frame_done``. With the pause after the band end, the top decided the next
frame before the slice had ended the last one, and skipped it.

Fix: ``line_tail`` marks the position of the ended row's last sample in the
first eight places of the line, and each place shifts on its own enable.
Everything from that sample on moves to the centre within eight cycles
whatever the stream sends, while the next row's first samples wait behind
it. A place that shifts while the one before it holds takes a bubble, whose
valid tag is cleared, so every counted window still holds 17 adjacent
samples and every case stays bit-exact. Cost: seven flops and about twenty
gates a slice.

Test: run ``small_zones`` now sends frame 1 (eight zone bands of one row)
with a ninth row below the zones. Stream 0 sends that row's first sample,
pauses for 150 cycles and sends the rest; streams 1 to 3 send it at once
and start frame 2 65 cycles after the band end. Before the repair::

    ERROR at 4385.421 ns: frame 1's packet started 183 cycles after its band end, frame 2's first tuser came after 65
    ERROR at 42592.952 ns: no statistics packet for frame 2
    ERROR at 42592.952 ns: statistics header 1 carries SKIP_COUNT 1, expected 0
    BENCH FAIL 4 errors in test small_zones

After it the packet starts 33 cycles after the band end and the run passes.
A random-gap variant, run once and not kept (all twelve runs are in use),
skipped 7 of 150 frames before the repair and none after it, with stream 0
idle in about 80% of cycles and the next frame 64 to 72 cycles after its
band end.

TAP reset
---------

Cause: ``jtag_tap`` took its reset from a two-stage ``reset_sync`` on
``tck``, which released the controller two ``tck`` edges after ``trst_n``
rose, so the TAP ignored ``tms`` on those edges.

Fix: ``trst_n`` resets the TAP's flops directly. In ``test_mode`` the
synchronizer had already passed ``trst_n`` through, so test behaviour is
unchanged. The constraints bound the release to 10 ns with no removal
check, since ``tms`` is 1 while ``trst_n`` rises and no ``tck`` edge sees
``tms`` at 0 within 10 ns of the release. The TAP master of the testbench
checks both on every release. The rule that ``tms`` be 1 on the first two
edges is gone from the Interface document and the integration notes.

Test: run ``reset_tap`` releases ``trst_n`` with ``tck`` stopped and ``tms``
at 1, then drives ``tms`` 0, 0, 1, 0, 0 and shifts IDCODE from the first
edge; run ``bist`` does the same with ``tck`` running. Before the repair::

    fail run/test=reset_tap: BENCH FAIL 3 errors in test reset_tap, after: ERROR at 4803.317 ns: IDCODE from the first TCK edge after trst_n reads 00000000, expected 15af0001
    fail run/test=bist: BENCH FAIL watchdog, after: ERROR at 9113.317 ns: IDCODE after trst_n in a BIST run reads 00000000, expected 15af0001

Phase-detect drop count
-----------------------

Cause: ``pd_input`` kept one ``early_end`` bit a half and passed it as a tag
of the next frame's first window in that half, and ``pd_fit`` counted it
when that window's result was stored. A drop whose carrier was itself cut
before its first result was lost.

Fix: a ``pd_tuser`` that finds the frame before still taking windows adds
one to ``PD_DROP_COUNT`` at once, in ``pd_input`` on the free clock. The
tags and the fit's counter are gone.

Test: run ``config_change`` now sends, with ``PD_WINDOWS`` = 2, two frames
cut after one window and two cut inside their first, then four whole
frames, and checks that the count rises by 4 and that each autofocus
header carries at least the drops made up to its own ``pd_tuser``. Before
the repair::

    PD_DROP_COUNT reads 00000003, expected 00000005
    BENCH FAIL 8 errors in test config_change

Scan enable at sign-off
-----------------------

Every sign-off mode of both levels held ``scan_en`` by case analysis, so no
sign-off report timed its paths. The ``shift`` constraints of both levels
now leave it free, which times its paths to the scan flops' enables and to
the reset flops' scan muxes at 10 ns, setup and hold at SS and FF, and the
hand-off's ``shift`` SDC carries them. On the CI build's slice placement
the shift report's unrepaired hold moved from -59.2 to -59.4 ps of TNS.
``test_mode`` is still held in every mode, so its paths are timed only in
the implementation stages. That is listed as a miss in the README.

Layout
------

Both levels were built by main's flow from the RTL in a fresh clone of
commit 6ba8a68 with an empty build folder: ``make slice views``, then the
top's stages, and ``signoff run ... --record`` on each level, since the
figures had moved from the record. The layout stages are those of ``make
signoff``, with the same settings and thread counts.

.. list-table:: Slice, release 1.1's release build against the clean build of 6ba8a68
   :header-rows: 1

   * - figure
     - release 1.1
     - 6ba8a68
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks (``--record``)
   * - setup slack
     - +24.8 ps
     - +20.9 ps (func, SS)
   * - hold slack
     - +6.3 ps
     - +5.2 ps (shift, FF), +7.7 ps in func
   * - timed endpoints
     - 27,177 (development build B)
     - 29,992, the scan enables in shift included
   * - power, IR drop
     - 28.03 mW, 0.396%
     - 27.89 mW, 0.397%
   * - clock skew, port skew, clock pin slew
     - 32.4 ps, -, 25.4 ps
     - 44.6 ps, 30.7 ps, 25.7 ps
   * - cells at synthesis, placed
     - 23,072, 26,903
     - 23,296, 24,949
   * - standard-cell area
     - 3,553 um2
     - 3,440 um2
   * - hold cells
     - 2,737, 199.5 um2
     - 519, 51.8 um2 (468 at the tree step, 26 at global route, 26 in three ECO rounds)
   * - wire length
     - 166,560 um
     - 166,191 um
   * - SLVT, utilization, chain spread, spares' reach
     - 8.7%, 53.0%, 0.27%, 24.2 um
     - 9.7%, 53.2%, 0.27%, 24.3 um

From the slice's logs: the tree step left setup at +0.2 ps and hold at
+8.7 ps on estimated wires, global route +20.9 ps and +9.3 ps, and the ECO
found 24 endpoints under 10 ps at FF on the routed extraction. Its second
and third rounds each found one endpoint just under the target after
rerouting (9.8 ps, then 9.5 ps) and added one delay cell, at about eight
minutes of detailed routing a round. A round for a few tenths of a
picosecond is poor value; a lower round threshold than the target is the
obvious change, not made in this pass.

The slice's mutant check left five survivors: the four that the Testbench
document already explains and one in the new window line, which holds
position 5's band-first tag stuck shifting.

The top started from the slice's views once the slice was built. Its logs
so far: the tree step left setup at +20.7 ps and hold at +10.0 ps on
estimated wires, with 1,353 hold cells; global route +20.2 ps and +9.0 ps,
with 238 more. Detailed routing ended with no violations. On the routed
extraction before the ECO, at TT, no clock pin of the top exceeds 37.7 ps
of slew (``u_pixel_pipe.slice_pix_tvalid[3]``), where development build B
had two pins of the core reset synchronizer at 65.4 ps, so that row left
tb/pending. The ECO found 119 endpoints under 10 ps at FF, the worst a
scan hop into ``u_stream.return_data[38]`` at -5.4 ps and removal checks
of registers on the core reset at -2.2 and +1.7 ps, and put a delay cell
on each.

After the first round the ECO's own view of the routed extraction read
setup +41.1 ps and hold +9.2 ps, with three endpoints still under 10 ps,
so a second round followed, with a delay cell on each of those three
(streamer scan hops at 9.2 to 9.5 ps). It left none under 10 ps: hold
+10.0 ps and setup +41.0 ps in the ECO's view, and 1,713 hold cells from
the stages' lists (1,658 in development build B, 6,665 in release 1.1).
The final stage's report, on its own extraction of each corner, gives
setup +41.0 ps (SS) and hold +10.1 ps (FF). runs/stats_slice_final.png and
runs/stats_top_final.png are the two levels of this build.

Sign-off of the build
---------------------

Each level was signed off in the clone, first with ``--record``, which
wrote runs/signoff.csv, and then with ``--release``, which compares the
record. The clone has no lock to compare, so ``lock`` is not applicable in
its runs.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - slice ``--record`` (``build/signoff/stats_slice_full``, from 01:55)
     - SIGNOFF PASS, 27 checks
   * - slice ``--release`` (``build/signoff/stats_slice_release``, 06:17 to
       06:56)
     - SIGNOFF PASS, 28 checks, the record among them
   * - top ``--record`` (``build/signoff/stats_top_full``, 05:05 to 06:16)
     - SIGNOFF PASS, 28 checks: setup +41.0 ps (func, SS), hold +10.0 ps
       (FF), clock pin slew 37.7 ps at TT, skew 73.4 ps, port skew 39.3 ps
       (limit 47.2), IR 1.151%, 136.19 mW, 0 DRC, LVS passes, mutants 27 of
       30 (17 of 20 in control logic), lines 99.5%, branches 98.8%
   * - top ``--release`` (``build/signoff/stats_top_release``, 06:57 to
       07:55)
     - SIGNOFF PASS, 29 checks, the record among them

A sign-off run of the top with ``--record`` had started in the session
before, right after the final stage, and was stopped with that session
after LVS and the bench had passed. The runs above were started afresh.

The own checks and netlist tests of ``make signoff`` (``make -k checks
netlist-tests``, 05:05 to 07:46) passed but for two:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT, utilization, chains
     - slice 9.7%, 53.2%, 373 to 374 cells; top 4.3%, 2,068 to 2,069 cells
   * - flat timing, ten mode and corner runs
     - setup +20.9 ps, hold +8.0 ps
   * - flat clock skew
     - 80.3 ps at SS, 66.1 ps at FF (limit 100 ps)
   * - idle power
     - 5.885 mW in blanking against 65.122 mW, 9.0% (limit 15%)
   * - views against flat timing
     - FAIL, +5.2 ps against 5 ps (below)
   * - scan select proof
     - 24 of 24 scan flops
   * - spare cells' reach
     - slice 24.3 um, top 26.4 um (limit 30 um)
   * - hold cells
     - slice 519 (65 SRAM inputs, 211 scan, 243 other); top 1,713 (132 SRAM
       inputs, 1 slice port, 1,101 scan, 479 other)
   * - power groups
     - flat top 136.195 mW, hold cells 0.217 mW (0.3% of the standard
       cells' 64.633 mW), every total within 0.1% of sign-off's
   * - scan flush, reset check, BIST replay with a stuck bit in each macro
       type
     - pass at both levels: 8 chains each, 6 and 11 control outputs known
       after reset, 108 TDO bits over 405 TCK cycles, each stuck bit
       reported on its own macro
   * - hand-off cases
     - FAIL before the mend below, pass after it

View check
----------

The view check compares, at every slice pin in the top's context, the slack
timed with the slices' Liberty views against the slack timed flat. It found
one pin pair over its 5 ps tolerance::

    slow     scan_in            4473.8      4470.7      153.7      153.5      +5.2      hold u_slice3/scan_in[1]            func     210
    slow     scan_out           709.1       433.0       509.8      511.3      +5.2      hold u_slice2/scan_out[1]           func     210
    FAIL view check: 2 findings over 5 ps or in the constraints

Release 1.1 read 4.4 ps at the same pins. The path runs from slice 2's
lockup latch on chain 1 through its ``BUFx2`` scan output, across the gap,
into slice 3's first hold buffer and its first scan flop, with 761 ps of
hold slack. The path reports of both sessions at SS put the difference on
both sides. The view of slice 2 gives the arrival at ``u_slice3/scan_in[1]``
2.7 ps later than flat timing (1,049.9 ps against 1,047.2 ps), for a
28.7 fF load and 151 ps of slew at its pin. The view of slice 3 requires
the data 2.6 ps earlier than flat timing does: its hold time at 170 ps of
input slew is 84.2 ps against 85.8 ps on the flat path, and the top's last
clock buffer reaches the slice's clock pin 0.9 ps earlier with the view's
pin load than with the slice's real one. Both views are characterized
at 40 ps on data inputs, and the top's flow leaves the links between
slices unbuffered. Buffering them in the top's flow would bring both pins
near the views' characterization, and needs a new top layout, so the miss
stands in tb/pending.

Chain definitions of the hand-off
---------------------------------

The scan-enable change left the ``shift`` constraints with no value for
``scan_en``, and the hand-off's chain definitions took the tester's port
values from those constraints alone, so ``make handoff`` and the hand-off
cases stopped::

    FAIL chain definitions: flow/sdc/stats_top_shift.sdc sets no core_period, test_mode or scan_en

CI had not run the chain definitions. They now give ``scan_en`` as 1 in
shift where the constraints leave it free, and fail where shift holds it at
0, where capture leaves it free or holds it at 1, or where ``test_mode`` is
not 1. ``make chain-cases`` runs the synthetic chains with flow/sdc and
with two bad pairs of constraints in tests/cases, and CI runs it. The
first command of it failed before the mend and passes after it.

Repeat check
------------

A second clean clone, of commit 6690629 (which changes only documents and
records against 6ba8a68), built both levels with the same thread counts:
the slice from 05:03 to 07:42 and the top from 07:42 to 10:04. ``make
check-repeat REPEAT_BUILD=...`` then found every stage file of both levels
the same in the two builds, the GDS and the final databases included::

    32 of 32 stage files the same
    SAME
    27 of 27 stage files the same
    SAME

Hand-off
--------

``make handoff handoff-cases`` ran on the build once the chain definitions
were mended, ending at 08:07, and wrote every view of both levels into
build/handoff/. The BIST sequence replays on the RTL with all 108 TDO bits
matching, and each bad case fails as it must.

Not run
-------

- A directed run that reaches the new slice survivor (a frame cut inside a
  row with a ``tvalid`` gap holding a zone's last sample in window
  position 5).
