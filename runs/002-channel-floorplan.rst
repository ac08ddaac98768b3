002 Channel, floorplan and power grid
=====================================

The floorplan script sizes the partition from the netlist of run 001 and the
SRAMs' LEF sizes. The west column sets the height: the twiddle table
(118.78 um), the escape channel (at least 30 um, rounded up to rows), two
turned banks (685.49 um each) and a gap of two halos between them. The width
then gives 62% utilization.

.. code-block:: text

   cell area 412273 um2, keep-out 675244 um2, core 873.60 x 1534.68 um, spine 424.1 um
   167 pins from x = 431.44 at 2.63 um
   VDD! band 47.05 um; TopMetal1 pitch 60.140 um, offset 14.330 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 883.20 x 1542.24 um (1.362 mm2)
   * - core
     - 873.60 x 1534.68 um
   * - macros with their halos inside the core
     - 675,244 um2
   * - free core
     - 665,453 um2
   * - utilization at synthesis
     - 61.9%
   * - spine between the bank columns
     - 424 um
   * - pins
     - 167 on Metal2, south edge, x = 431 to 868 um, 2.63 um apart

The die is 883 um wide against the plan's first estimate of 895, and
1,542 um high against 1,580.

Power grid
----------

The first grid had Metal5 straps in the core as well. pdngen stopped with
PDN-0179 after 34 PDN-0178 warnings ("Remaining channel ... on Metal1 for nets:
VDD"), one for each Metal5 strap across the spine. Metal5 runs along the
rails, and a strap there leaves the rails beneath it no room for their via
stacks to TopMetal1, even midway between two rails. The core straps were
dropped. Metal5 now carries supply only over the twiddle table (stripes
across its upright pins) and in the banks' via stacks, and the rails join
TopMetal1 directly.

.. list-table::
   :header-rows: 1

   * - Grid
     - Before
     - After
   * - core
     - Metal1 rails, Metal5 straps (90.72 um), TopMetal1 straps
     - Metal1 rails, TopMetal1 straps (60.14 um, 3 um wide)
   * - result
     - PDN-0179, no grid
     - VDD and VSS connected

The TopMetal1 pitch puts a VDD strap down the middle of the 47 um band along
each bank's pin edge, where most VDD! pins end. A query of the grid's Metal4
vias against every supply pin shape of the SRAMs found a via on each: 112 of
112 on each bank and 104 of 104 on the twiddle table.

Not checked
-----------

* Static IR drop was not analysed, so the strap width and pitch are not yet
  held to the 0.8% limit.
* Router DRC on the grid's via stacks waits for the first routed run.
