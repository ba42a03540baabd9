Second pass: both levels routed and signed off
==============================================

Both levels were taken from synthesis to GDS and through the full sign-off,
on the RTL of commit 894ff21. The slice was built three times and the top
twice, each time with the fixes that the previous sign-off called for. Runs
used 8 threads, sign-off 4 (slice) or 8 (top).

Slice
-----

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup / hold (sign-off, ps)
     - static IR drop
     - sign-off misses
   * - A, 13:10 to 14:24
     - tie fan-out, scan budgets, macro gap, M5 at 2.7 um, tree balanced
       across the root gate
     - +22.8 / +10.6
     - 0.514% (VDD)
     - ir
   * - B, from the tree, 15:37
     - SRAM leaf buffers 6 um from the pins
     - +23.0 / +7.9
     - 0.396%
     - electrical (19 slew pins, worst 0.335 ns)
   * - C, from the tree, 16:38
     - tree buffers to their sinks' centre, repair margins at global route
     - +26.4 / +6.0
     - 0.396%
     - none: SIGNOFF PASS (run of 17:56, recorded)

Build A used the earlier tree settings at first. Its clock tree reported
registers on the free clock at 134.5 ps and those behind the slice's root
gate at up to 286 ps, with the SRAMs at 324 ps, and hold repair took 3,209
buffers. With ``-balance_levels`` and each SRAM leaf buffer fed from the
level nearest the registers' mean, register and SRAM arrivals spread from
270.8 to 310.4 ps at SS on the placement estimate, and hold took 2,577
buffers. Detailed routing ended with 0 violations, and the sign-off of 14:24
passed every check except the IR drop and the record::

    OPEN  ir  fail drop/VDD: 0.514 % (at most 0.4), 3.6 mV at
              clock_leaf_u_hist_u_bank1_copy1_u_macro (19.818, 132.57)

Only 17 of 238,865 nodes were over the limit, all at the two SRAM leaf
buffers of the register files' second copies. Those sat 2 um from the pins,
at the end of rows cut by the macro keep-out, where the rails are fed from
one side only. An ECO that moved them was tried on the routed database,
but the router then routed every net again over the existing wires
(778,216 violations in the first pass), so it was stopped and the move was
made in the tree step instead (build B). The drop fell to 0.396%.

Build B's sign-off found 19 pins over the 320 ps slew limit, all on one
repair buffer's net into the zone store's write-data gates. The global
route's repair now keeps 30% slew and 20% capacitance margin and a buffer
every 100 um (build C), because the extracted wires read slews up to 40%
above the global-route estimate. At global route that repair found 74 slew
misses and added 190 buffers. Build C signed off::

    SIGNOFF PASS stats_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

with skew 34.8 ps, latency 249 ps and clock slew 51.7 ps inside the slice,
28.02 mW in the workload's peak window (SRAMs 14.85 mW), 26,491 placed
cells and 55.0% utilization after the tree and repair (53.0% at placement).
Note that build C's intermediate databases 4_cts and 5_1_grt were later
overwritten by an unintended rerun of the tree step with the gate step of
the top switched on; the final database, GDS and views are build C's, and
the gate step is now off for the slice.

Top
---

A trial of the top on views of the placed slice reproduced the earlier
global-route failure and found its cause. The router's macro extension of
two gcells round each slice took every track under the slices' pins::

    M6   511922   92234   18.02%   2 / 0 / 126

(129 overflow in all). With no extension the same database routed with
none, so the top's global route now keeps none. The slice abstract was
not the cause.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup / hold (sign-off, ps)
     - sign-off misses
   * - T1, 14:25 to 15:19
     - spines to the slices, root delay, no macro extension
     - +27.2 / +4.5
     - 116 slew pins (worst 0.519 ns), clock slew 85.7 ps at TT, configuration
   * - T2, from the tree, 16:30
     - tree buffers to their sinks' centre, streamer gate moved up, repair
       margins at global route
     - passes / -4.1 (2 endpoints)
     - see signoff/pending

T1's IR figure counted only the top's own cells and SRAMs (28.7 mW), since
no slice power was recorded yet. T2's counts each slice at its recorded
28.02 mW (140.8 mW in all) and reads 2.18%.

In T1 each slice's clock pin was fed from a spine of strong buffers from the
clock port, at 224 to 233 ps after three delay buffers on the middle two.
With the slice's registers 222.8 ps behind its pin, the top's tree got 7
root delay buffers, which put the top's registers at 453.7 ps against
449.6 ps for the slices'. DRC (0 violations), LVS, IR drop (1.37% with the
bumps as sources), power (28.7 mW for the top's own cells and SRAMs) and
timing in every mode passed. The misses were data slew on the configuration
broadcast (0.519 ns on an inverter driving ``cfg_luma_weight`` across all
four slices), one tree leaf buffer that legalization had left 70 um from its
seven flops, and configuration entries (unread input bits, the test-mode
reset entry, the slices' rewired scan inputs).

Flat timing of T1's clock tree on the routed slice showed the streamer's
registers late: 532 to 606 ps against 434 to 480 ps for the rest of the top,
a spread of 164 ps. The tree step now moves a clock gate up the tree while
that brings its registers nearer the mean. In T2 the streamer's gate went
three levels up and its registers stayed 49.4 ps late, since one more level
made it worse.

T2's global route repair found 202 slew misses and added 763 buffers, and
its sign-off (run of 17:25) shows no data slew miss left. What T2 misses is
listed in signoff/pending: hold by 4.1 ps at FF on two scan-in endpoints,
one clock pin at 60.4 ps against 60 ps at TT, two scan_in ports without a
buffer, static drop of 2.18% against 2% inside slice 1, and the slice
abstract's obstructions, because T2 was built on build B's views and signed
off with build C's. Equivalence and the RTL check also report the slices'
scan inputs, which the RTL ties low and the stitch joins to the chains;
sign-off's [[inserted]] names ports of the level only, so these stay as
tool rows.

Project checks on builds C and T2
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - PASS, 8.8% of 26,491 slice cells, 3.9% of 35,915 top cells
   * - slice utilization at placement
     - PASS, 53.0%
   * - chain balance
     - PASS, slice 372 to 373 flops (0.27%), top 2,167 (0.00%)
   * - scan shift through every chain of the routed netlists
     - PASS at both levels
   * - no control output unknown after reset, routed netlists
     - PASS (6 slice, 11 top outputs)
   * - BIST through the TAP, SVF replay into the routed netlists
     - PASS, all 108 TDO bits
   * - idle standard-cell power in blanking with autofocus off
     - PASS, 5.751 mW against 69.768 mW at full load, 8.2%
   * - clock skew across the hierarchy, flat
     - FAIL, 154.4 ps at SS, 96.3 ps at FF
   * - flat timing, every mode, SS and FF
     - FAIL, setup -29.8 ps, hold -18.3 ps

Flat skew and timing read::

    slow    top          5260     414.2    557.2    143.0
    slow    u_slice0     3005     402.9    448.2     45.3
    slow    all         17280     402.9    557.2    154.4
    FAIL flat timing: worst setup slack -29.8 ps, worst hold slack -18.3 ps

The slices are balanced to the top's mean, but the top's own registers
spread 143 ps. The streamer's gate is still 49 ps late and the lockup
latches sit at the ends of long leaf nets. The setup miss is the half-cycle
scan path from one slice's lockup latch to the next slice's first flop,
timed at the core period in the at-speed modes, where the top's view of the
slice read it as met. The hold miss is the scan_in[0] port path above.
