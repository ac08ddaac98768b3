128 Where the core clock's insertion delay went
===============================================

The mean insertion delay of ``core_clk`` over the 15,253 core registers at
the slow corner rose from 2.021 ns in release 1.1 (run 119) to 2.739 ns in
release 1.2 (run 125). We traced the tree level by level on the routed
netlists of both releases, flat, with the clock report's parasitics
(nominal x1.12) and no derates, in the static timer. The trees' cells, wire
lengths and layers were read from the routed DEFs, and the clock-tree stage's
estimate from each release's clock-tree database in the router's session.
Nothing was rebuilt for this record.

Findings
--------

* The partitions' registers rose by 0.72 ns. Of that, 0.59 ns lies in the
  top's trunk from the pin to the partitions' ``core_clk`` pins (0.536 to
  1.124 ns, mean of the four pins) and 0.135 ns inside the partition (mean
  from its pin to its registers 1.447 to 1.583 ns).
* The top's own registers rose by 0.70 ns (2.156 to 2.855 ns), because the
  tree builder balances them against the partitions' pins plus the insertion
  delay in the partition's timing view.
* The trunk of release 1.2 has six stages to each partition, four of them
  buffers (``buf_8``, ``buf_2``, ``buf_16``, ``buf_16``), against four
  inverters in release 1.1. A buffer stage costs 0.18 to 0.20 ns at the slow
  corner, an ``inv_16`` stage 0.10 to 0.15 ns.
* Wire is a small part. No stage loses more than 0.03 ns in its wire, even
  the ``buf_16`` that drives 1,911 um of Metal5 to three leaves. The trunk
  to ``u_channel0`` is 3,492 um long (2,548 um of it on Metal5), against
  1,390 um from the pin to that partition's pin, because its first two
  stages stand 345 um east of the pin and 290 um up, and the path then turns
  back west. Release 1.1 took 2,723 um.
* The partition's tree of release 1.2 is built of buffers alone (758 cells,
  6 to 9 levels), against 1,322 cells of inverters and buffers in 7 to 12
  levels in release 1.1, and its script did not change between the
  releases. The tree builder's log of release 1.2 says that it kept to one
  family of buffers on its own choice, and puts the cost at 18% of the
  tree's latency. The top's log of release 1.2 says the same, with 22%.
* The rise was there at the clock-tree stage already. Run 122 measured only
  0.06 ns more, but on the placement of run 119. The clock-tree database of
  run 125 itself puts the partition pins at 0.98 to 1.03 ns and the top's
  registers at 2.683 ns, so routing adds 0.12 and 0.17 ns there, against
  0.03 and 0.12 ns in release 1.1.

Trunk stage by stage, slow corner, routed, arrival at each output (ns):

.. list-table:: Pin to ``u_channel0/core_clk``
   :header-rows: 1

   * - Stage
     - Release 1.1 (run 119)
     - Release 1.2 (run 125)
   * - root at the pin
     - ``inv_8``, 0.154, drives 470 um (Metal5 331, TopMetal1 115)
     - ``inv_4``, 0.190, drives 677 um (Metal5 340, TopMetal1 303)
   * - 2
     - ``inv_16``, 0.286, drives 1,224 um to two stages
     - ``inv_4``, 0.348, drives 135 um
   * - 3
     - ``inv_8``, 0.432, drives 669 um
     - ``buf_8``, 0.533, drives 564 um
   * - 4
     - leaf ``inv_16``, 0.541, drives 355 um to the pin
     - ``buf_2``, 0.724, drives 51 um
   * - 5
     - \-
     - ``buf_16``, 0.926, drives 1,911 um to three leaves
   * - 6
     - \-
     - leaf ``buf_16``, 1.120, drives 150 um to the pin

.. list-table:: Means at the slow corner (ns)
   :header-rows: 1

   * - Figure
     - Run 119, tree stage
     - Run 119, routed
     - Run 125, tree stage
     - Run 125, routed
   * - partition ``core_clk`` pins
     - 0.49 to 0.52
     - 0.528 to 0.541
     - 0.98 to 1.03
     - 1.106 to 1.144
   * - inside the partition, pin to registers
     - \-
     - 1.441 to 1.452
     - \-
     - 1.579 to 1.588
   * - partitions' registers
     - \-
     - 1.984
     - \-
     - 2.707
   * - top's registers
     - 2.035
     - 2.156
     - 2.683
     - 2.855

The partition's timing view agrees: its ``max_clock_tree_path`` at the slow
corner, at a 0.04 ns input slew, reads 1.454 ns in release 1.1 and 1.610 ns
in release 1.2.

What follows
------------

* The top's core trunk is drawn from the floorplan: an ``inv_4`` root at the
  pin and three stages of ``inv_16`` to the four partition pins on wide
  Metal5 and TopMetal1, which the tree builder and repair keep (run 129).
* The partition's tree builder is given inverters as well as buffers
  (run 130).

Not done here: the typical and fast corners, the fabric clock and the SRAM
clock pins were not traced level by level.
