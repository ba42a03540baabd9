Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV (10%
on the macros), 28 ps setup and 8 ps hold uncertainty, scan flops and clock
gates in. Before the clock tree, clocks are ideal and hold is unrepaired.
Each record below gives the RTL and flow it ran on.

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
