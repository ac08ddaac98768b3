005 Channel, scan and the outline
=================================

Scan now enters the layout in two steps. After the floorplan every register
(``sg13g2_dfrbpq_1`` and ``_2``) is made again as its scan twin
(``sg13g2_sdfrbpq_1`` and ``_2``) under its own name, with its test enable on
``scan_en``, and the test enable of every clock gate that synthesis inferred
is taken off its tie and joined to ``scan_en``. After the first global
placement the flops are cut into four columns of equal count, and each chain
climbs the west half of its column and comes back down the east half, so
that both ends lie near the scan ports on the south edge. The last flop of
each chain takes the place of the tie behind the ``scan_out`` buffer.

.. code-block:: text

   scan: 3202 registers swapped, test enable of 449 clock gates joined to scan_en
   scan: 4 chains of 800, 801, 800, 801 flops

The layout constraints (``constraints/xta_channel.flow.sdc``) read the
functional ones and then free ``scan_en`` and ``scan_mode``, so that the
shift paths between flops get hold repair, which the functional case
analysis would hide. Paths from the scan inputs get four functional cycles
for setup (shift runs at 40 ns) and keep their hold check. ``buffer_ports``
then takes ``scan_en`` like any input and design repair grows its tree.

Utilization
-----------

The first placement with scan flops, on the outline of run 002, held
477,087 um2 of cells in 665,453 um2 of free core, 71.7%, against the 62%
that the plan asks for with scan flops, tree and repair buffers counted. The
outline had been sized from the netlist's area before scan. Each scan twin
adds 14.5 um2 (3,202 registers, 46,500 um2), and ties, port buffers, the
tree and repair add about another tenth.

The floorplan now takes every register at its scan twin's area and grows the
sum by 11% for what layout adds. The core widens by 93.6 um, all of it in the
spine, which the crossbar can use.

.. list-table::
   :header-rows: 1

   * - Figure
     - Outline of run 002
     - Outline sized for scan
   * - core (um)
     - 873.60 x 1534.68
     - 967.20 x 1534.68
   * - die (um)
     - 883.20 x 1542.24
     - 976.80 x 1542.24
   * - spine (um)
     - 424
     - 518
   * - free core (um2)
     - 665,453
     - 809,097
   * - cells after placement (um2)
     - 477,087 (71.7%)
     - 478,624 (59.2%)
   * - cells at the end (um2)
     - \-
     - 494,092 (61.1%)

The final figure is from the project's floorplan check on ``6_final.def``.
Layout added 9.4% over the scan netlist, against the 11% allowed. These
figures are on the netlist of that day (28,222 cells, 3,202 registers).

The RTL then shrank to 22,498 cells and 2,987 registers. The same rule gives
a core of 890.40 x 1534.68 um (die 900.00 x 1542.24 um), and the routed
layout of run 007 ends at 61.6%, layout having added 10.4%.

Open
----

* The partition's width follows its netlist. At 900.0 um, four partitions
  with three 40 um channels make the row 3,720 um long, against about
  3,700 um in the first estimate. At the earlier netlist's 976.8 um it was
  4,027 um. The top's outline has to follow the partition's LEF.
* The chains were checked by the floorplan check (four chains, every flop on
  one) but not shifted in simulation.
