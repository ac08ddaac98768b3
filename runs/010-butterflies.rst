010 Sizing the transform: one butterfly
=======================================

The first syntheses of both levels decide ``BUTTERFLIES``. The sizing rule
takes the value whose total cell count, four partitions and the top, comes
nearest 120,000, as long as the outline it gives at 62% stays under 7 mm2.
We synthesized the partition at both values with the same script and
constraints. The top's count is that of run 101.

.. code-block:: text

   BUTTERFLIES=2  [FLOW-040] 28228 cells, 3202 of them registers, area 1056896.7
   BUTTERFLIES=1  [FLOW-040] 22498 cells, 2987 of them registers, area 994388.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Two butterflies
     - One butterfly
   * - partition cells
     - 28,228
     - 22,498
   * - partition standard-cell area (um2)
     - 404,808
     - 342,300
   * - top's own cells (run 101)
     - 22,714
     - 22,714
   * - total cells
     - 135,626
     - 112,706
   * - distance from 120,000
     - 15,626
     - 7,294
   * - outline at 62% of the scan-sized area (run 102)
     - 7.61 mm2
     - under 7 mm2 (the partition loses about 100 um of width)
   * - transform cycles (unit bench)
     - 2,635
     - 5,197

One butterfly is nearer the size the block aims at, and it is also the only
value whose outline stays under 7 mm2 once the scan flops, the clock tree and
the repair buffers are counted in the 62%. We therefore set
``BUTTERFLIES = 1``.

The transform then takes about 5,200 cycles per channel. The requirements
accept this ("about 5,700 at 1"), but the locked goal
``bench_transform_cycles`` of 2,950 was written for two butterflies, so that
goal stays open in the sign-off pending list with this reason.

Not checked here: the outline at one butterfly is an estimate from the area
difference until the flow has laid out the new netlist.
