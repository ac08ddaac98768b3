130 The partition's tree with inverters, and the trunk routed
=============================================================

The partition's tree builder kept to buffers alone in release 1.2 (run 128).
Given the inverters as well (``-buf_list``), its tree at the clock-tree stage
of the placement of run 124 changed as follows:

.. list-table:: Partition, clock-tree stage, slow corner
   :header-rows: 1

   * - Tree
     - Cells
     - Levels
     - Latency (ns)
     - Mean arrival, all registers / port registers (ns)
   * - buffers alone, release 1.2
     - 758
     - 9
     - 1.348 to 1.786
     - 1.820 / 1.771 to 1.873
   * - inverters and buffers
     - 1,304
     - 13
     - 1.029 to 1.525
     - 1.528 / 1.477 to 1.555

Every SRAM keeps a lead of 0.43 to 0.47 ns on its read-data flops (0.40 to
0.43 ns before). The partition's setup slack after repair at that stage is
+0.433 ns against +0.488 ns. The partition was run again from the clock tree
to its views, and its timing view now reads a ``max_clock_tree_path`` of
1.379 ns at the slow corner and a 0.04 ns slew (1.610 ns in release 1.2),
and 24.0 fF at ``core_clk`` (28.0 fF).

The top's synthesis reads the partition's view, so the top was built again
from synthesis with the core trunk of run 129 and routed. Clock report, slow
corner (``make clock-report``):

.. code-block:: text

   slow  core_clk flops  top          3305  min  1.682  mean  1.770  max  1.912  skew  0.230
   slow  core_clk flops  partitions  11948  min  1.523  mean  1.612  max  1.708  skew  0.185
   slow  core_clk flops  all         15253  min  1.523  mean  1.646  max  1.912  skew  0.389
   slow  fab_clk  flops  top           686  min  1.281  mean  1.303  max  1.355  skew  0.074

These ``core_clk`` figures read the trunk too early. Each of the trunk's
nets had the name of the cell that drives it, and the static timer then left
the trunk's loads without parasitics (``report_parasitic_annotation``: four
partially unannotated drivers, ``core_trunk_center/Y`` among them). On the layout
of run 131 the partition pins read 0.26 ns with the shared names and 0.73 ns
with the nets named apart, which run 131 keeps. The fabric clock's figures
are not touched by it.

The fabric clock is 0.28 ns later than in run 125. The new synthesis placed
the fabric registers of the result side up to 113 um further east (to
x = 3,569 um, against 3,456 um). The tree builder's fabric tree now hangs on
its ``inv_4`` root through 758 um of wire (445 um in run 125), and its path
to the fabric reset synchronizer beside the pin has seven cells instead of
six, five of them buffers. At the
clock-tree stage the builder read 1.126 to 1.164 ns for it, against 0.952 to
0.985 ns in run 125, and routing added 0.15 ns more.

The fabric tree was therefore tried at the clock-tree stage of this run's
placement (slow corner, placement estimate, without derates, ns):

.. list-table::
   :header-rows: 1

   * - Top's tree
     - ``fab_clk`` registers
     - Top's ``core_clk`` registers, mean
   * - buffers alone, this run
     - 1.126 to 1.164 (tree builder's figure)
     - \-
   * - inverters too
     - 1.033 to 1.062
     - 1.831
   * - an ``inv_16`` stage beside the fabric root, buffers alone
     - 0.955 to 0.996
     - 1.963
   * - both, taken in run 131
     - 0.886 to 0.922
     - 1.832

Sign-off, flat timing and power were not run on this layout, because the
fabric clock missed its target. It is kept in this record only for the
figures above.
