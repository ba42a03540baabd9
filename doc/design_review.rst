Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a failing case and fixed in the plan. Findings 14 to 18 came from
a second reading of the plan and were settled in the Interface document before
the RTL was written. Findings 19 and 20 came from the review of the change to
16 correlator lanes, which was given the requirements, the plan, the Interface
document and the change, and worked row pairs, frame ends, late results
halves and overrun through it cycle by cycle. It found no fault in the RTL at
16 lanes. Finding 21 came from the simulation of the mutants that survived
the sign-off of release 1.0. The last column names the testbench run (``+test=``), the
sign-off check or the project script that covers the finding. A cover that
does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - no.
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - Histogram register files were never cleared after power-up or a core
       reset. Gate-level simulation starts the macros at all ones, so every
       bin saturates in the first two frames, and a reset in mid-frame leaves
       partial counts.
     - After ``rst_n`` releases, the slice writes zero to all 128 words of its
       four register files before it raises ``ready``.
     - ``reset_core`` (core reset in mid-frame, then a frame checked against
       the model); sign-off gate simulation from an all-ones start
   * - 2
     - high
     - The top accepted samples while a slice was still in reset, so slice 0
       lost a ``tuser`` beat and skipped a frame that the others kept.
     - The slice's registered ``ready`` drives ``pixN_tready``.
     - ``reset_core`` (a sample with ``tuser`` in the first cycle that ready
       is high again)
   * - 3
     - high
     - Copies toggled at start of frame, so the last frame before the sensor
       stopped was never streamed and the first frame after reset streamed
       power-up contents.
     - A copy is finished at the end of its frame, after the last zone write
       has drained, with ``frame_done``. Only finished copies are streamed.
     - ``workload`` (the last frame before idle is streamed in full and
       matches the model)
   * - 4
     - high
     - Reset synchronizers sat on the scan chains, so a shifted 0 reset the
       slice during shift, and a registered ``test_mode`` behind a closed gate
       never opened it.
     - In ``test_mode`` each synchronizer's output is its raw reset port.
       ``shift`` and ``capture`` hold the resets at 1. ``test_mode``,
       ``scan_en``, ``scan_in`` and ``rst_n`` are not registered at the slice
       inputs.
     - scan flush through every chain of both routed netlists
       (``make netlist-tests``) and sign-off timing in ``shift`` and
       ``capture``, both in every ``make signoff``; passed in the release
       1.0 build (run record of the seventh pass, section The release run)
   * - 5
     - high
     - The root clock gate opened too late, so every frame after blanking lost
       its first sample, and the first BIST write after ``bist_mode`` was
       lost.
     - Two-stage free-running input with the gate enable from the first
       stage. Frame active held to the last zone write. BIST waits two cycles
       after ``bist_mode``.
     - ``workload`` (frames after blanking with the gate closed); ``bist``
   * - 6
     - high
     - The histogram loop's budget was half of what its stages cost, and hold
       buffers on ``wdata_in`` would break it.
     - One select level with the hit registered a cycle ahead, four
       incrementers in parallel, one merge level with the collar. LVT allowed
       in the loop. Hold repair never on ``wdata_in``.
     - placed timing at SS in ``func`` and ``bist``, with the loop's worst
       path in the run record; hold at FF once the tree is built
   * - 7
     - high
     - Sign-off counted each fakeram's power twice (its Liberty clock-pin
       energy and the specification's estimate), about three times the
       estimate in all.
     - Run-time copies of the fakeram views without internal power. IR split
       0.4% slice and 2.0% top. Bumps as several source points a pad.
     - sign-off ``power`` and ``ir`` at both levels, on the memories'
       views without internal power (``make memory-views``); passed in the
       release 1.0 build (slice ``--release``, top ``--record``)
   * - 8
     - medium
     - Power and IR were averaged over the whole workload run, including
       blanking and readout.
     - FIGURE lines bound a peak window, and sign-off's ``[power]`` reads it
       alone.
     - ``workload`` prints the window, and sign-off ``power`` reads it at
       both levels in every sign-off run, the release 1.0 build's among
       them
   * - 9
     - medium
     - Zone crossings were strobed at sample time while the filter energy
       came about twelve cycles later, so a zone's last columns' energy
       landed in the next zone.
     - Zone index and strobes delayed to the energy latency. A filter output
       counts only where its window lies in the strip row.
     - ``small_zones`` (a sharp edge at a zone's last columns, against the
       model)
   * - 10
     - medium
     - With ``st_tready`` low over a frame boundary, the tail of a packet was
       served from the next frame's copy.
     - A frame is recorded only into a free copy, decided by the top for all
       slices. Readout of a copy and writing of a frame never share it.
     - ``overrun``
   * - 11
     - medium
     - The fit's write and the streamer's read of the results store met in one
       cycle about once in sixteen frames.
     - The fit's write has priority and the streamer's read waits.
     - ``workload`` (results written while a half is being sent)
   * - 12
     - medium
     - The fit was undefined at the ends of the range and on a flat curve.
     - At shift 0 or 63, or a zero denominator, the integer shift with a zero
       fraction and a flag.
     - ``workload`` and the model's unit tests (disparity beyond the range,
       flat texture)
   * - 13
     - medium
     - A configuration change written across a start of frame mixed old and
       new coefficients.
     - Shadowed registers load at the first frame start after a commit write,
       and each slice samples its configuration with ``tuser``.
     - ``config_change``
   * - 14
     - high
     - An unread or aborted frame left its histogram counts in its copy, and
       a later frame added to them.
     - A copy is free only once it has been streamed or swept. An aborted
       frame's copy is swept before reuse, and the frame after an abort is
       skipped.
     - ``overrun``, ``abort``
   * - 15
     - high
     - Phase-detect results could be streamed before all windows were written,
       or overwritten while waiting to be sent.
     - Programmed window count ``PD_WINDOWS``. A half is finished when that
       many results are written, streamed only then, and never written again
       before it is sent.
     - ``workload``; ``overrun`` (autofocus packets held back while
       ``st_tready`` is low)
   * - 16
     - high
     - Each slice decided alone to skip a frame, so one statistics packet
       could mix two frames.
     - One record-or-skip decision per frame at the top, sent to all slices
       with ``tuser``.
     - ``overrun`` (every packet that arrives matches the model for its frame
       number)
   * - 17
     - medium
     - A register access during core reset had no defined end, and a second
       access had nowhere to go.
     - One outstanding access. Every access is answered, with status busy or
       reset where it was not performed, and forwarding goes on.
     - ``ring``, ``reset_core``
   * - 18
     - medium
     - The plan did not say which displacement shift 0 stands for. Read
       literally, an in-focus pair lands at shift 0, where the fit gives up.
     - Shift index ``s`` is a displacement of ``s - 32`` samples over left
       samples 32 to 991, and the result holds the signed displacement.
     - ``workload`` and the model's unit tests (disparities +5 and -7)
   * - 19
     - medium
     - At 16 lanes the workload's steady row interval is 3,900 cycles, which
       fails the only limit that the documents stated (2,150 cycles at 32
       lanes), while the plan still ruled 16 lanes out.
     - The plan and the Interface state the 16-lane design: four passes of
       975 cycles, 3,900 cycles a row pair, against a limit of 4,300.
     - ``workload`` (``FIGURE pd_row_cycles`` against the goal
       ``bench_pd_row_cycles``)
   * - 20
     - medium
     - At 16 lanes the ``overrun`` run no longer reaches the state it was
       written for. The fit was blocked for only 274 cycles, so no pass sums
       waited and no pass was refused, and a mutant that lets a pass start
       with one pass held passed every run.
     - The bench holds ``st_tready`` low until the last phase-detect beat and
       then for the longest row interval plus 1,000 cycles, so the fit is
       blocked for about 6,000 cycles and the held sums wait about 5,000.
     - ``overrun`` (with that mutant applied, the run fails with a missing
       autofocus packet)
   * - 21
     - low
     - The Interface document did not say what a statistics packet carries
       when a BIST run starts while it is being sent. In simulation the rest
       of the packet was wrong from zone word 304 on, and a frame recorded
       during the run streamed all ones.
     - A meeting point in the Interface document: the rest of that packet
       and any frame recorded during the run carry undefined data, and the
       core is reset after the run. The design is unchanged.
     - no bench run; shown once in a simulation of a copy of the RTL, not
       kept in the bench
