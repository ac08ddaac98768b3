129 The top's own core trunk, at the clock-tree stage
=====================================================

Run 128 put 0.59 ns of the core clock's rise into the top's trunk to the
partition pins. We drew the trunk from the floorplan as the plan describes
(specification, section Core trunk): an ``sg13g2_inv_4`` root at the pin and
three stages of ``sg13g2_inv_16`` in an H to the four partition pins, on
Metal5 at three times its width and on TopMetal1, with the strip's sinks
moved to the tap of the nearest partition. The trunk's cells and nets are
held, and the tree builder builds the tree below each tap.

The clock-tree step ran on the placement of run 125, with the partition of
release 1.2, in a scratch folder of the build. It was not routed. Figures
are the step's placement estimate at the slow corner, without derates.

The first tries listed the taps and the clock gates' nets to the tree
builder (``-clk_nets``). With the gates' nets in the same call the gated
branches were not balanced and the latest register arrived 3.3 ns after the
edge. Built gate by gate first, the strip came out at 2.23 ns mean with
0.53 ns of spread and the setup slack fell to +0.007 ns. Without the gates'
nets, the gates got no tree at all. The tree builder was therefore left to
build from the port as before, and it kept the held trunk. It put an
inverter pair in front of the trunk's root to keep the phase, which the
step now takes out:

.. code-block:: text

   core trunk: 178 sinks on four taps, runs at y 54.3 um, leaves at y 312.6 um
   core trunk: removed 2 cells ahead of core_trunk_root
   clock root: core_clk drives core_trunk_root (sg13g2_inv_4) 5.2 um from its pin

.. list-table:: Clock-tree stage, placement of run 125, slow corner (ns)
   :header-rows: 1

   * - Figure
     - Run 125
     - Trunk with the pair
     - Trunk, pair taken out
   * - partition ``core_clk`` pins
     - 0.98 to 1.03
     - 0.581 to 0.585
     - 0.517 to 0.521
   * - top's registers, min / mean / max
     - 2.644 / 2.683 / 2.838
     - 2.149 / 2.183 / 2.228
     - 2.085 / 2.119 / 2.164
   * - ``fab_clk`` registers, min / mean / max
     - \-
     - 1.021 / 1.029 / 1.045
     - 1.021 / 1.029 / 1.045

The partition pins are reached 0.5 ns earlier, as the plan expects. With the
partition's own tree unchanged (1.58 ns from its pin to its registers on
average, run 128) and about 0.05 ns more once routed, the partitions'
registers would arrive near 2.15 ns and the mean over all core registers
would stay above 2.10 ns. So the partition's tree is changed too (run 130).

The step stops on a floorplan that it cannot read. Both stops were seen
once in a scratch session on the placement, which wrote nothing:

.. code-block:: text

   core trunk: expected four partitions, found 0
   core trunk: an odd number of cells stands ahead of scratch_root
