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
setup +41.0 ps (SS) and hold +10.1 ps (FF). The top's sign-off began once
the final stage had ended, and had not finished when this record was
written: size, structure, design, equivalence, placement, LVS and the
bench had passed by then. Of the own checks, flat timing over both
netlists gave setup +20.9 ps and hold +8.0 ps over ten mode and corner
runs, the flat clock skew 80.3 ps at SS (limit 100 ps, 97.8 ps in build
B), the top's SLVT share 4.3% and its chains 2,068 to 2,069 cells. runs/stats_slice_final.png is the slice of this build.

Not run
-------

- The top's sign-off of this build, its ``--record`` and every check and
  netlist test that reads the top (flat timing and skew, views, idle
  power, the top's SLVT, chains, spares and hold cells, scan shift, BIST
  through the TAP, the reset check) had not finished when this record was
  written.
- ``--release`` at either level, ``make handoff``, and the repeat check of
  two clean builds.
- A directed run that reaches the new slice survivor (a frame cut inside a
  row with a ``tvalid`` gap holding a zone's last sample in window
  position 5).
