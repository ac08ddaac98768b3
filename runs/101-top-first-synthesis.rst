101 Top, first synthesis
========================

The synthesis of ``xta_top`` runs the shared script with the functional
constraints at the slow corner. The four partitions stay boxes timed by the
partition's slow Liberty view, and the top's four SRAMs are macros. It takes
about 3 s.

Crossings in the constraints
----------------------------

The first try had no crossing exceptions in the SDC yet. Synthesis then
timed the two asynchronous FIFOs as if ``core_clk`` and ``fab_clk`` were
related, and its estimate relaxed both clocks:

.. code-block:: text

   Note: [FLOW-040] 23213 cells, 3981 of them registers, area 6141654.4; the clock of 10.00 ns
         is missed by 1.45 ns, at fab_clk, core_clk by 0.90 ns, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_res_fifo.memory[6][32]$_DFFE_PP_/Q
         to u_fab_if.cut_reported[2]$_DFFE_PP0P_/D

With the bounds on the synchronizer inputs and on the FIFO words read across
(``set_max_delay -ignore_clock_latency 7.8`` with a hold false path) both
clocks are met by the estimate. The figures below are from the latest RTL,
with the partition's views at one butterfly (run 010):

.. code-block:: text

   Note: [FLOW-040] 22685 cells, 3981 of them registers, area 6010816.0; the clock of 7.81 ns
         is met with 0.14 ns to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_deconv.a_gim[7]$_DFF_P_/Q to u_deconv.b_ir_low[25]$_DFF_P_/D
   Note: [SEQ-011] module xta_top: 64 clock gates for 288 bits, of which 16 keep a multiplexer

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - standard cells
     - 22,677
     - 369,027
   * - registers (``sg13g2_dfrbpq_1`` and ``_2``)
     - 3,981
     - 195,048
   * - clock gates (``sg13g2_slgcp_1``)
     - 74
     - 2,283
   * - SRAMs (``u_ref0``, ``u_ref1``, ``u_res0``, ``u_res1``)
     - 4
     - 318,880

Size
----

The top holds 22,677 cells against the plan's estimate of 20,000 and the
locked ceiling of 40,000. With four partitions of 22,498 cells the block
comes to about 112,700 cells (135,600 at two butterflies), against the
120,000 that the plan aims at.

The deconvolution's complex multiply is the latest register-to-register
path. The latest port path runs from a converter pin through the remote
role's trigger logic (which half of the sample interval the crossing lies
in) to its register, with 3.5 ns of input budget and about 3.7 ns of logic.

Not checked
-----------

* The first runs used a placeholder abstract of the partition, sized from the
  plan, until the partition's own views appeared.
* Equivalence of this netlist with the RTL was not run.
