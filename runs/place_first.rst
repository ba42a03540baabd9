First placement of both levels at 943.4 ps
==========================================

The own floorplan, power grid, scan-flop swap and placement stages
(flow/scripts, commit 964de6c) on the synthesized netlists of the first
synthesis record. The top places the four slices from the placed slice's
abstract and timing model.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - cells after placement
     - 23,063 and 2,268 taps
     - 30,715 and 3,161 taps
   * - core
     - 84.3 x 168.8 um
     - 376.1 x 236.0 um
   * - utilization
     - 53.0% at floorplan, 52.8% placed
     - strip of 65 um, 31.3% used
   * - SLVT share
     - 13.3%
     - 5.6%
   * - setup WNS, func, capture, bist (and tap)
     - +68.9 ps
     - +23.4 ps
   * - setup WNS, shift
     - +3,692 ps
     - +1,816 ps
   * - hold WNS at FF, before repair
     - -6.1 ps (TNS -61.9)
     - -7.0 ps (TNS -299.5)

The worst slice path runs from ``pix_tvalid`` through a 6-input AND and an
83-fanout buffer to the configuration capture enables in ``u_input``. That
meant a port drove 158 enables directly, against the rule that every slice
input is registered first, so the capture now takes its enable from the
entry register (commit 964de6c). The histogram loop's worst path, from
``u_hist.u_bank0_copy0.u_macro/rdata_out`` through 13 logic levels to
``wdata_in`` of the other copy, has +94.7 ps, of which the macro's clock to
output is 240 ps. The top's worst path runs from ``st_tready`` through eight
levels to the streamer's open-packet counter.

Routability-driven global placement was turned off: the slice routes
globally with zero overflow either way (17% of M2 to M6 used), and it
tripled the placement time. Placement repair removes the test-mode case
analysis, so that one repair covers every mode; without that the 2,600-load
``scan_en`` net got no buffer tree.

Not checked in this run: hold (repaired after the clock tree), the top on
the routed slice's views (it used the placement-stage model with an ideal
internal clock, so its figures are estimates).
