006 Channel, clock tree with early SRAMs
========================================

The tree of run 004 spent up to 0.5 ns of skew wherever a path gained, with
no bound on the whole. It put the flops at the ports up to 0.8 ns before the
mean arrival, where sign-off allows 0.5 ns. This run looked for a tree that
clocks every SRAM about 0.5 ns ahead of its read-data flops and keeps the
port flops at the mean.

Balanced tree, SRAM pins moved by script
----------------------------------------

The first try built a balanced tree (``-max_skew 0.3``, no useful skew) and
then moved each SRAM clock pin up its branch to the net whose arrival came
nearest 0.5 ns before its read-data flops. The tree builder had put all nine
SRAM clock pins on a few shared nets that cross the die, so a move changed
the arrival of the next, and the nets one level up were often full.

.. code-block:: text

   early clock: u_bank0.u_macro/A_CLK arrives at 1.594 ns      (read-data flops at 1.668 ns)
   early clock: u_bank3.u_macro/B_CLK arrives at 0.895 ns      (read-data flops at 1.655 ns)
   clkbuf_3_2__f_core_clk/X                  8      9     -1 (VIOLATED)

Trying each candidate net in turn and skipping full ones left the leads
between 0.17 and 0.76 ns. The approach was dropped.

Useful skew with a bound
------------------------

The tree builder's own useful skew with a bound on all skew
(``-useful_skew 0.5 -max_skew 0.5``) spends the skew on the SRAM read paths,
which are the only paths that gain from it, and keeps every other register
within the bound.

.. code-block:: text

   [INFO CTS-0901]  Latency 1249.5 - 1749.6 ps, skew 500.1 ps, largest slew at a register 103.2 ps
   early clock: u_bank0.u_macro/B_CLK at 1.312 ns, 0.494 ns ahead of 32 read-data flops
   early clock: u_twiddle.u_macro/A_CLK at 1.353 ns, 0.435 ns ahead of 32 read-data flops
   port flops: 157 from 1.766 to 1.833 ns, mean arrival of all registers 1.791 ns

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Run 004
     - Balanced, pins moved
     - Bounded useful skew
   * - SRAM lead over read-data flops (ns)
     - up to 0.82
     - 0.17 to 0.76
     - 0.435 to 0.494
   * - port flops against the mean (ns)
     - up to -0.8
     - not measured
     - -0.025 to +0.042
   * - clock nets over the fanout limit
     - 0
     - 2
     - 0
   * - worst setup slack after repair (ns)
     - 0.379
     - 0.304
     - 0.505

The clock step prints the lead of every SRAM port and the spread of the port
flops, and stops on a lead outside 0.25 to 0.75 ns. On the netlist of run 007
the leads were 0.439 to 0.505 ns and the port flops lay between 1.542 and
1.645 ns around a mean of 1.588 ns. Sign-off of that routed layout found a
port skew of 91 ps and a clock skew of 153 ps.

Not checked
-----------

* The shift mode was timed only by sign-off (run 007), not in the flow's own
  reports.
