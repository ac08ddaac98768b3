102 Top, outline and power grid
===============================

The floorplan puts the four partitions in a row along the north, all R0,
40 um apart, and the top's cells and SRAMs in a strip along the south edge.
The strip is sized from the netlist: every register counts at the area of
its scan twin (the flow swaps them right after reading the netlist), the sum
grows by 11% for port buffers, tree and repair, and the strip holds that at
62% plus the SRAMs with their 20 um halos.

.. code-block:: text

   SCAN 3981 registers swapped, test enable of 64 clock gates joined to scan_en
   OUTLINE die 3765.12 x 1878.66 um (7.073 mm2, 2.00:1), strip 328.86 um, west pad 35.52 um,
           top cell area 426946 um2

SRAMs and corridors
-------------------

The 192 converter lines run straight north from their pins to the
partitions' ``adc_data`` pins, which stand at x = 431 to 555 um of each
partition. A corridor 10 um wider than those pins on each side holds no
SRAM. Between two corridors there is room for one SRAM with its halos
(457 um) but not two, and west of the first corridor there are only 421 um.
That gives three slots for four SRAMs. The row of partitions therefore moves
35.52 um east, which opens a fourth slot in the south-west corner. The pad
costs 0.067 mm2, and it goes away by itself if the partition moves its
``adc_data`` pins at least 36 um further east.

Each SRAM is unrotated, against the partitions' keep-out, with its pins on
its south edge facing the logic below it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placeholder abstract
     - Two butterflies (run 005)
     - One butterfly (run 010)
   * - partition (um)
     - 883.20 x 1542.24
     - 976.80 x 1542.24
     - 900.00 x 1542.24
   * - die margin (um)
     - 10
     - 10
     - 5
   * - die (um)
     - 3,707.52 x 1,878.66
     - 4,081.92 x 1,863.54
     - 3,765.12 x 1,878.66
   * - die area (mm2)
     - 6.965
     - 7.607
     - 7.073
   * - aspect
     - 1.97:1
     - 2.19:1
     - 2.00:1

At one butterfly the outline is still 1% over the 7 mm2 of the requirements.
Without the west pad it would be 7.006 mm2. The partitions cover 5.55 mm2,
and the strip with its cells, SRAMs and keep-outs 1.24 mm2.

Power grid
----------

* TopMetal2 straps cross the whole die, 10 um wide at a 60 um pitch, VDD and
  VSS 10 um apart, so every pair of wide lines keeps TM2.bR.
* Over the partitions a macro grid has only ``add_pdn_connect`` from their
  TopMetal1 pins to these straps.
* In the strip, TopMetal1 straps (4 um, 50 um pitch) reach the Metal1 rails,
  and Metal5 stripes over each SRAM cross its upright Metal4 supply pins.
* Six feed points a rail, one in each sixth of the die's length, go
  alternately to the TopMetal2 strap nearest the middle of the strip and to
  the one nearest the middle of the partitions. The floorplan prints them,
  and they stand in the sign-off configuration as ``power.sources``.

The alternation comes from the first drop analysis. With all six points on
the strap nearest the middle of the die, VSS dropped 0.92% at the south-east
corner of the strip, because the strip and the partitions meet only through
TopMetal1 in the channels.

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD drop
     - VSS drop
   * - all at the middle of the die
     - 0.47%
     - 0.92% (limit 0.8%)
   * - all on the strip
     - 0.06%
     - 0.07%
   * - alternating strip and partitions
     - 0.09%
     - 0.09%

Sign-off's ``grid`` and ``macros`` checks pass, so every supply pin of the
SRAMs and partitions reaches the grid, and the project's TopMetal2 check
passes on the streamed top:

.. code-block:: text

   PASS  tm2_spacing  0 places under 5 um over more than 50 um of run, 62 TopMetal2 shapes
                      of which 62 wider than 5 um, in xta_top

Not checked
-----------

* The partitions' current was not in these analyses. Sign-off takes it from
  the partition's own run, which has not been made yet, and the power of the
  whole top came to 14.7 mW. The drop figures cover the top's own cells and
  SRAMs only, and the feed points have to be judged again with the
  partitions' current.
