001 Channel, first synthesis
============================

The first synthesis of ``xta_channel`` at ``BUTTERFLIES = 2`` ran on the RTL
as it first elaborated, with the functional constraints and the slow corner.
It took 5.5 s of CPU and 181 MB.

.. code-block:: text

   Note: [FLOW-040] 28423 cells, 3314 of them registers, area 1064129.2; the clock of 7.81 ns
         is met with 0.006 ns to spare, by an estimate of the layout
   Note: [SEQ-011] module xta_channel: 476 clock gates for 2262 bits, of which 0 keep a multiplexer
   Note: [FLOW-046] the latest path runs from u_ctrl.exponent[0]$_DFFE_PN0P_/Q to ctl_exponent[0]

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - all cells
     - 28,423
     - 1,064,129
   * - SRAMs (four banks and the twiddle table)
     - 5
     - 652,089
   * - standard cells
     - 28,418
     - 412,040
   * - registers (``sg13g2_dfrbpq_1`` and ``_2``)
     - 3,314
     - 162,501
   * - clock gates (``sg13g2_slgcp_1``)
     - 479
     - 14,775

Every register has a reset pin, so the registers that the RTL leaves without
a reset carry a tied reset. The latest path of the estimate is a port path,
which synthesis times from the clock source. Sign-off times it from the mean
clock arrival, so it is no concern.

Sizing
------

Four partitions at this size give about 114,000 cells before the top's own
(estimated at 20,000 in the plan), so about 134,000 in all. One butterfly
takes about a third off a partition, which would give about 96,000. Two
butterflies come nearer 120,000, and the partition outline that follows from
this area (run 002) is what the plan expected, so ``BUTTERFLIES`` stays 2. The
top's synthesis and outline have to confirm the total and the 7 mm2 bound.

Not checked
-----------

* Equivalence of this netlist with the RTL was not run.
* The RTL was still being edited. A run on an earlier copy, with the PDK's
  copy of the cell Liberty in place of the platform's, gave 28,365 cells, so
  the figures move by a fraction of a percent until the RTL is frozen.
