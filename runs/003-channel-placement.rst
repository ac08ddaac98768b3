003 Channel, placement
======================

Timing-driven global placement at a density of 0.70, port buffers, design
repair and detailed placement ran on the floorplan of run 002 with the
functional constraints, in about 10 s on four threads.

.. code-block:: text

   [INFO RSZ-0027] Inserted 111 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 44 sg13g2_buf_1 output buffers.
   [INFO RSZ-0038] Inserted 239 buffers in 237 nets.
   worst slack max 0.478
   tns max 0.000
   worst slack min -0.785

The worst setup path at the slow corner is a bank's read port into its
read-data flop: 6.893 ns from ``B_CLK`` to ``B_DOUT[14]`` of ``u_bank3``
with the late derate, 0.207 ns of setup and 0.234 ns of uncertainty leave
0.478 ns. That is the margin the plan expects, before the SRAMs are clocked
early. The hold figure is with ideal clocks and no hold repair, so it says
nothing yet.

The reset
---------

The reset is the one port without a flop at its pin. At a budget of 75% of
the period outside, like the other ports, its tree to all 3,308 registers was
the worst path (recovery, 0.031 ns, on an earlier netlist). The constraints
now give it 60% outside and 40% inside, and its slack is 0.501 ns.

.. list-table::
   :header-rows: 1

   * - Reset input delay
     - Recovery slack (ns)
     - Worst setup slack (ns)
   * - 5.859 ns (75%)
     - 0.031
     - 0.031
   * - 4.688 ns (60%)
     - 0.501
     - 0.478

Area
----

Placement added port buffers, repair buffers and a tie cell for each tied
pin (RSZ-9912, 1,007 added), which brings the cells from 412,040 to
430,994 um2, 64.8% of the free core. Scan flops and the clock tree will add
more.

Early sign-off
--------------

``signoff run --early`` on ``3_place.def`` passed lock, sdc and constrained.
It failed exceptions, because the false path to ``scan_out`` matches no path
while the RTL ties ``scan_out`` low. That path appears with scan stitching.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 20 s
   FAIL  exceptions   2 of 3 items passed, 20 s
           fail paths: 1 of 5 exceptions match no path in any mode: set_false_path at constraints/xta_channel.func.sdc:52
   PASS  sdc          20 of 20 items passed, 20 s

Not checked
-----------

* No clock tree, hold repair, global route, overflow or router DRC yet.
* Setup at the slow corner only; timing with parasitics waits for routing.
