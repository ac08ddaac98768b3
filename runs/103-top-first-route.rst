103 Top, placement to a routed layout
=====================================

The top ran from the netlist of run 101 on the outline of run 102 to a
routed, filled and streamed layout, with the partition's views at one
butterfly. Each step is a stage of its own, and the whole flow takes about a
minute on four threads.

Scan
----

The floorplan swaps all 3,981 registers for their scan twins. After global
placement the core-domain flops are cut into three columns of equal count
and the fabric-domain flops form one chain, each snaking through its column
in 20 um strips. No chain ends on a synchronizer's first stage. The
partitions' chains are joined to ``scan_out[4i+j]`` in place of the tie that
the RTL puts there.

.. code-block:: text

   SCAN chains of 1098, 1098, 1099, 686 flops, and four partition chains each to its own scan_out

Layout reads ``constraints/xta_top.flow.sdc``, the functional constraints
with the scan controls free (bounded like an asynchronous input), so that
shift paths get hold repair. Sign-off reads the mode files alone.

Placement
---------

With ideal clocks and placement parasitics at the slow corner, 5% OCV and
the clocks' setup uncertainty:

.. code-block:: text

   core_clk   0.007 ns  adc_pair1[3] to g_pair[1].half_q[1]   (trigger logic ahead of the input register)
   fab_clk    1.204 ns  cmd_valid to u_cmd_fifo.memory[3][8]

The core path is the remote role's half decision behind a 3.5 ns input
budget, and the scan twin's setup (0.34 ns against 0.22 ns) takes 0.12 ns of
it. Depending on the draw it lands between -0.20 and +0.01 ns at placement,
and repair after the tree brings it above zero. It is the tightest port path
of the top. The RTL could shorten it by registering only the threshold
comparisons ahead of the input register and deciding the half one cycle
later.

``signoff run signoff/xta_top.toml --early build/xta_top/3_place.def`` gives
SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing.

Clock tree and repair
---------------------

The tree is built with ``-useful_skew 0.5 -max_skew 0.5``. All top registers
of ``core_clk`` arrive within about 0.1 ns of each other, and the partitions'
clock pins about 1.5 ns earlier, which the tree builder takes from their
views' insertion delay. The SRAMs are clocked 0.20 to 0.41 ns ahead of their
read-data flops.

The first routed layouts met setup in the flow and missed it at sign-off,
and one missed the slew limit on a 480 um net. Sign-off's extraction reads
long nets slower than the flow's, by up to 0.25 ns on the deconvolution's
multiplier paths. Four changes followed, each seen in the next sign-off run:

* Design repair keeps 20% of the slew and capacitance limits in hand.
* Setup repair after the tree and after global routing aims 0.25 ns above
  zero, and a repair on the extracted routes keeps the same margin.
* The nets at the ports are kept as ``buffer_ports`` leaves them, because
  repair had taken two port buffers out (``port_buffers`` failed).
* Design repair runs again after hold repair, because a hold buffer had
  taken nine loads (``fanout`` failed).

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final
   * - after the tree, core_clk / fab_clk (ns)
     - 0.167 / 2.012
     - 0.430 / 1.753
   * - routed, in the flow (ns)
     - 0.045 / 2.071
     - 0.298 (after repair on routes)
   * - sign-off setup, worst of modes and corners (ns)
     - -0.063
     - 0.156
   * - sign-off hold (ns)
     - 0.073
     - 0.107
   * - cells (um2), utilization
     - 475,701, 61.8%
     - 491,196, 63.9%

Routing
-------

Global routing on Metal2 to TopMetal1 leaves 4,469 tracks over the reduced
capacity and none over the real tracks. Antenna repair took 75 violations to
none, and detailed routing and the repair on routes end with no violation.

Sign-off
--------

On the final layout (``--only``, with the partition's views as given):

.. code-block:: text

   PASS  design, placement, structure, grid, antenna, crossings, electrical, slack, routing,
         macros, power, clocks, constrained, exceptions, sdc, ir
   figures: die_area_um2=7.0734e+06 cell_area_um2=4.912e+05 power_mw=14.652 period_ns=7.8125
            setup_slack_ns=0.15572 hold_slack_ns=0.10708

The project's floorplan check passes: 63.9% utilization, every port on the
south edge, converter pins under their partitions, partitions and SRAMs in
place, 40 um channels with no cells, routing up to TopMetal1 and four top
chains by clock.

Not checked
-----------

* Timing is by the partition's Liberty views, not flat.
* The bench, gate simulation, equivalence, DRC and LVS did not run at the
  top, and ``levels`` waits for the partition's own sign-off run. Power and
  IR drop leave out the partitions' current.
* The figures move by a few tens of picoseconds from run to run while the
  RTL is still being edited.
