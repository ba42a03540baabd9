First synthesis of both levels
==============================

ORFS synthesis at the slow corner (``CORNER = WC``) with LVT, RVT and SLVT
cells, an empty adder map and ``SYNTH_ARGS = -noabc``, on the RTL of commit
c9b0e12 (the phase-detect units as later landed in 318c44e). The top treats
``stats_slice`` as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - estimate
     - cell area um2 (without macros)
     - macros
   * - slice
     - 22,185
     - 24,000
     - 2,681
     - 6
   * - top
     - 29,903
     - 16,000
     - 3,873
     - 5

The slice is 8% under its estimate. The top is 87% over its own. Most of the
difference is the correlator: a stand-alone synthesis of ``pd_corr`` gives
about 11,700 cells at 32 lanes and 6,600 at 16, against the plan's whole top
of 16,000. The lane count is not free, though. At 16 lanes the testbench's
row-pair interval is 3,900 cycles, against the specification's limit of
2,150, so the engine keeps 32 lanes (1,982 cycles) and the count is reported
as it is. It stays within the 1.5 times the locked planned size (32,000) that
sign-off allows.
