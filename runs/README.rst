Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV (10%
on the macros), 28 ps setup and 8 ps hold uncertainty, scan flops and clock
gates in. Before the clock tree, clocks are ideal and hold is unrepaired.
Each record below gives the RTL and flow it ran on. runs/signoff.csv holds
the figures of the last recorded sign-off of each level, written by
``signoff run ... --record``. The RTL is frozen at
commit 894ff21, which every run of `route_second <route_second.rst>`_ used;
a later RTL change needs a reason from a report, a review or a failing test.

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
