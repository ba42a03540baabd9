Fourteenth pass: main built from an empty folder
================================================

The thirteenth pass laid the top out again from placement in a build folder
that held the slice of the clean build of commit 6ba8a68. This pass builds
commit 3f661bc, main at the end of that pass, in a new clone whose build
folder starts empty, with the Makefile's thread counts (4 for synthesis and
the short stages, 8 for layout). Nothing in the RTL, constraints or flow
changed.

Build
-----

.. list-table::
   :header-rows: 1

   * - step (2026-12-24 and 25)
     - time
   * - ``make top-synth`` beside ``make slice views``
     - 21:40 to 00:09
   * - ``make memory-views``, then ``make top``
     - 00:10 to 02:46
   * - slice ``signoff run ... --record`` beside the top's layout
     - 00:11 to 00:51
   * - slice ``signoff run ... --release``
     - 00:51 to 01:29
   * - ``make check-repeat``, then ``make handoff``
     - 02:46 to 02:47, then 02:47 to 03:24, stopped unfinished
   * - top ``signoff run ... --release`` beside them
     - 02:47 to 03:24, stopped unfinished

The slice's ECO ran three rounds and the top's two, as in the build of the
thirteenth pass. The slice's last round left one endpoint at 9.5 ps of hold
at FF after rerouting, against the stage's 10 ps target.

Same bytes
----------

``make check-repeat REPEAT_BUILD=...`` compared this build with the build
of the thirteenth pass, whose top was signed off there::

    32 of 32 stage files the same        (stats_slice)
    27 of 27 stage files the same        (stats_top)

The layout picture of the top is the same file as runs/stats_top_final.png.
``make handoff`` wrote every hand-off file of the slice, and of the top
the GDS, LEF, netlists, slow Liberty, BIST sequence, scan chains and spare
list, before it was stopped.
The own checks and the netlist tests did not run in this build. On the
build of the thirteenth pass, whose stage files these are, every one
passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - slice ``--record`` (``build/signoff/stats_slice_full``)
     - SIGNOFF PASS, 27 checks: setup +20.9 ps (func, SS), hold +5.2 ps
       (shift, FF), 27.886 mW, mutants 29 of 30 and 16 of 20 in control
       logic; runs/signoff.csv unchanged. Its lock check was not applicable,
       since the clone had no locked limits beside it when the run started.
   * - slice ``--release`` (``build/signoff/stats_slice_release``)
     - SIGNOFF PASS, 29 checks, lock and record among them
   * - top ``--release`` (``build/signoff/stats_top_release``)
     - stopped after 37 minutes with 25 checks passed and none failed, lock
       among them; mutants and DRC were still running. The top's
       ``--record`` and ``--release`` passed on the thirteenth pass's
       build (SIGNOFF PASS, 30 checks with ``--release``), whose files
       these are.

Slice survivor
--------------

The slice's mutant check leaves the five survivors that the Testbench
document explains, among them the band-first tag of window position 5
(mutant 109, ``tap_shift[5]`` held at 1). Runs written for that mutant,
outside the bench, reached its case 237 times on counted zone ends, with
port traces the same as the unchanged RTL's byte for byte. The Testbench
document gives their setting.

Not run
-------

- The top's sign-off to its end, the rest of ``make handoff``, the own
  checks and the netlist tests in this build.
- In the runs for the slice survivor: phase-detect traffic, a core reset
  between the cut and the next frame in that copy, and gate-level
  netlists.
