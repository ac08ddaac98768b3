109 Top, the partition cell in the top's GDS against the partition's GDS
=======================================================================

We compared the partition cell of the top's GDS with the partition's own
GDS, both as the router's ``write_gds`` had streamed them for run 107::

    python3 scripts/gds_compare.py build/xta_top/6_final.gds build/xta_channel/6_final.gds xta_channel

The partition cell itself was the same (281,655 references, 244,844 shapes,
no arrays). Everything below it was not:

.. code-block:: text

   sg13g2_inv_1: shapes 6/0: merged 46, own 23
   RM_IHPSG13_1P_256x32_c2_bm_bist: children RM_IHPSG13_1P_COLCTRL2: merged 64, own 32
   RM_IHPSG13_1P_BITKIT_16x2_SRAM: children RM_IHPSG13_1P_BITKIT_CELL_2x1: merged 48, own 16
   RM_IHPSG13_1P_BITKIT_CELL_2x1: children RM_IHPSG13_1P_BITKIT_CELL: merged 6, own 2
   RM_IHPSG13_1P_BITKIT_CELL: children RM_IHPSG13_1P_BITKIT_CELL_SUB: merged 6, own 2
   RM_IHPSG13_2P_DLY_MUX: children RSC_IHPSG13_CDLYX1: ...
   DIFFER: 2491 differences between xta_channel in build/xta_top/6_final.gds and in build/xta_channel/6_final.gds

53 cells under the partition existed only in the top's GDS (via cells of
the single-port 512 x 32 memory), every standard cell held its shapes
twice, and the single-port memory's bit-cell hierarchy held its children
three times at each of three levels.

Cause
-----

The top's stream took five GDS files: the platform's standard cells, the
three kit memories and the partition's GDS, which already holds the standard
cells and two of the memories. The router's writer merges equally named
cells of its input files into one cell and adds their contents. The kit's
memory files define many cells under the same names (``--common``
comparison of ``scripts/gds_compare.py``):

.. list-table::
   :header-rows: 1

   * - Files
     - Cells in both
     - Differ in structure
     - Differ in drawing
   * - single-port 512 x 32, single-port 256 x 32
     - 78
     - 21
     - 3 (``RM_IHPSG13_1P_COLCTRL2``, ``RM_IHPSG13_1P_DLY_MUX``, ``RSC_IHPSG13_CDLYX1``)
   * - two-port 512 x 32, single-port 256 x 32
     - 38
     - 0
     - 0
   * - single-port 512 x 32, two-port 512 x 32
     - 38
     - 1
     - 1 (``RSC_IHPSG13_CDLYX1``)

So the top's GDS drew every shared cell two or three times over, and three
cells of the top's and the partitions' memories carried the drawing of
another memory as well. Each copy multiplies the references below it: the
partition cell flattened to 90 million references instead of 1.4 million,
and the top to 412 million. The partition's own GDS took only the two
memories that agree, so it drew shared cells twice but changed no drawing,
and its runs passed.

This is a fault of the stream step, not of the layout. It is mended in run
110 by streaming both levels with KLayout.
