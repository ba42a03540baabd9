First pass to routing and the first full sign-off
=================================================

The slice was taken from placement through scan stitching, the clock tree,
global and detailed routing to a final database and GDS, and the top through
placement and the clock tree on the routed slice's views. Both full sign-off
runs were made however dirty, so that every open problem is known. The RTL
was that of commit 964de6c with the slice input fix; the configuration
broadcast fix of commit 894ff21 came later, so the slice's bench-based
checks read an older RTL.

Slice, 8 threads (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS / TNS
     - overflow
     - DRC
     - utilization
   * - placement, ideal clocks
     - +35.6 / 0
     - not repaired
     - not run
     - not routed
     - 53%
   * - clock tree, 1,374 hold buffers
     - +18.5 / 0
     - +7.8 / 0
     - not run
     - not routed
     - 54%
   * - global route
     - +13.9 / 0
     - +7.9 / 0
     - 0
     - not routed
     - 54%
   * - final, extracted
     - registers +28.4, ``scan_out`` -316 / -2,027
     - -3.9 / -5.0
     - 0
     - 1 router marker
     - 54%
   * - sign-off
     - -1,227 (``scan_out`` in shift)
     - -5.6 / -12.8 (5 endpoints)
     - not applicable
     - 1 router marker, deck 0
     - 54.0%

Detailed routing took 47 minutes over 64 iterations and ended on one M4
spacing marker where the two stacked zone stores abut. The tree took the
SRAM clock pins off before CTS and gave each SRAM its own leaf buffer fed
from the nearest register leaf. The 256 nets into the histogram macros'
``wdata_in`` pins were kept from hold repair with ``set_dont_touch``, and no
hold buffer landed on them. Sign-off skew inside the slice was 33 ps, latency
251 ps and clock slew 39 ps. Power in the workload's peak window was 27.8 mW,
of which the SRAMs took 14.85 mW, equal to the specification's estimates.

The sign-off found a functional fault. The scan stitch had joined the D pins
of ``u_bpf0.product_low[0][16]`` and ``u_bpf1.product_low[0][16]``, which
synthesis tied low, to the net that drives ``scan_out[0]``. Equivalence
named the two registers, and gate-level simulation of the routed netlist
failed ``reset_core``, ``hist_hits`` and ``config_change`` on the upper bits
of a filter energy. ``scan_stitch.py`` now leaves such nets alone, which a
scratch stitch of the placement confirmed; the routed slice is still the
faulty one until it is rebuilt from the stitch.

Other misses of the slice run:

- ``scan_out`` through the lockup latch misses its budget in every mode,
  since the budget gives the port 60% of the period and the latch launches
  half a cycle late. The budget needs a fixed value for the latch's launch.
- Hold at FF misses by 5.6 ps on five zone-store data pins, because the zone
  store's leaf clock arrives about 40 ps after its registers.
- 232 pins exceed their slew limit, worst a ``SETN`` pin at 10.7 ns, since
  one tie cell drives every asynchronous set. The tie fan-out needs repair.
- Static IR drop is 0.497% on VDD and 0.688% on VSS against 0.4%, worst at
  the SRAM leaf clock buffer beside ``u_hist.u_bank1_copy1``.

Top: placement on the routed slice's views gave +32.5 ps. After the clock
tree (2,239 hold buffers) setup was -70.7 ps into ``u_slice0/scan_in[7]``,
the slice chain's lockup again. Global routing failed::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

with an overflow of 568 (567 on M6, 1 on M4), all in the row under the
slices' south edges. The slice abstract blocks M1 to M6 down to its die edge
around its 300 pins, so that row has no routing capacity at all. The next
attempt keeps a pin corridor open in the abstract (or writes it with a
smaller blockage) and is judged at global route. At the clock tree the
top's registers were clocked near 527 ps against 156 ps at the slice pins
plus 200 to 260 ps inside the slice, so the top tree must be balanced to the
slice's insertion delay before skew across the hierarchy can meet 100 ps.

Not run on final data: flat timing, skew across the hierarchy, idle power,
the scan flush and the reset check on routed netlists.
