004 Channel, first clock tree
=============================

The first tree was built on the placement of run 003 with the kit's fanout
limit of 8 at the leaves and up to 0.5 ns of useful skew. The constraints
were then read again, so that the port budgets count from the tree's mean
arrival, and setup and hold were repaired (hold with a 0.1 ns margin).

.. code-block:: text

   [INFO CTS-0901]  Latency 662.0 - 1704.2 ps, skew 1042.1 ps, largest slew at a register 102.8 ps, wire 83951 um
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 522 hold buffers.
   worst slack max 0.379
   tns max 0.000
   worst slack min 0.100

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 003)
     - Clock tree
   * - worst setup slack, slow (ns)
     - 0.478
     - 0.379
   * - worst hold slack (ns)
     - -0.785 (ideal clocks)
     - 0.100
   * - standard-cell area (um2)
     - 430,994
     - 446,221
   * - utilization
     - 64.8%
     - 67.1%

The useful skew went where the plan wants it. ``u_bank1`` is clocked at
0.62 ns and its read-data flops at 1.44 ns at the slow corner, so the read
path from ``B_CLK`` to ``b_rdata[5]`` kept 1.32 ns of slack against 0.46 ns
with ideal clocks. Hold on the bank address after repair was 0.17 ns at the
fast corner.

The worst setup path is now a port path (``ctl_last`` into ``last_q``),
because the port flops are clocked up to about 0.8 ns before the mean
arrival that the budgets count from. The spread of the tree (1.04 ns) is
mostly skew on purpose and the depth behind the units' clock gates.

Not checked
-----------

* The clock check of sign-off wants the registers on port paths within
  500 ps of the mean (3% of the period with macros). This tree was built with
  no bound on skew, so the port flops are probably outside it. The next tree
  needs them balanced to the mean, or a bound on skew.
* Timing is on placement parasitics. No global route yet.
* The shift mode was not timed in the flow.
