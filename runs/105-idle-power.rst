105 Idle power and the FIFO memories
====================================

The first measurement of the power ratios on the routed netlists of both
levels, with their parasitics, at the typical corner and with the bench's
windows, missed the idle target:

.. code-block:: text

   power     idle         20.339 mW standard cells (1.484 mW macros left out)
   power     full_load    97.649 mW standard cells (88.693 mW macros left out)
   FAIL  idle / full load = 20.8% (at most 15%)
   PASS  single / full load = 33.3% (at most 35%)

The per-instance report named the cause. The two asynchronous FIFOs keep
their 16 words of 33 bits in flops, 1,056 in all, and synthesis left them
ungated, so they were clocked every cycle while the block sat idle
(5.28 mW), with the leaf buffers of the top's tree that drive them. The
clock trees' roots (about 8.9 mW over both levels) and the ungated port and
configuration registers (about 3 mW) make up most of the rest.

Each FIFO memory now sits behind an ``xta_clock_gate`` opened by its write,
with the test enable on ``scan_en``. Every bench run passes unchanged.

.. list-table::
   :header-rows: 1

   * - Window (mW, standard cells)
     - Before
     - After
   * - idle
     - 20.339
     - 12.704
   * - single pair
     - 32.475
     - 24.741
   * - full load
     - 97.649
     - 89.950
   * - idle / full load
     - 20.8%
     - 14.1%
   * - single pair / full load
     - 33.3%
     - 27.5%

The figures after the change come from a rebuild of both levels in a
separate build folder from the same commit, at 98.5% of pins annotated.
Glitch power is not counted, since the activity comes from a simulation
without cell delays. The idle ratio keeps less than one point of margin.
