Sandomierz-XTA power and IR drop
================================

The block's power is measured at the typical corner (typ_1p20V_25C) on the
routed netlists of both levels, analysed flat with the extracted parasitics
of each level, and with the activity of the testbench's workload run. The
run marks three windows, and each window's activity is simulated on the
routed netlists and read by the static power analysis as SAIF. Every figure
in the first three tables comes from one run::

    make power-work            # scripts/power_ratios.py, build/power_work/power

which reads ``build/xta_top/6_final.v``, ``build/xta_channel/6_final.v`` and
their SPEF files, and reaches 98.4% of the pins with activity. The targets of
the requirements count standard cells only, so the SRAMs are listed apart.

.. list-table::
   :header-rows: 1

   * - Window
     - Workload run (ns)
     - What runs
   * - idle
     - 14,407 to 36,407
     - both clocks, the block configured and no measurement
   * - single pair
     - 135,792 to 155,322
     - ``u_channel0`` averages, the other three channels idle
   * - full load
     - 57,469 to 97,477
     - all four channels transform at once

Power by window
---------------

.. list-table:: Standard-cell power (mW)
   :header-rows: 1

   * - Window
     - One partition (``u_channel0``)
     - Top's own cells
     - Whole block
   * - idle
     - 1.962
     - 4.904
     - 12.750
   * - single pair
     - 10.308
     - 8.768
     - 24.963
   * - full load
     - 20.829
     - 7.256
     - 90.189
   * - idle / full load (at most 15% for the block)
     - 9.4%
     - \-
     - 14.1%
   * - single pair / full load (at most 35% for the block)
     - 49.5%
     - \-
     - 27.7%

Both targets of the requirements hold for the whole block. The partition's
ratios are given for the chip's own budgets. Its single-pair ratio compares
the channel that averages with its own transform and is not a target.

With the SRAMs the block draws 14.23 mW at idle, 67.73 mW with a single pair
and 178.88 mW at full load (SRAMs 1.48, 42.76 and 88.69 mW). Sign-off's power
check gives 179.26 mW for the full-load window of its own bench run (run 115).

Idle power
----------

The idle ratio is 14.1% against 15%, which leaves 0.78 mW. Idle would reach
the target at 13.53 mW, or if the full load fell by 5.19 mW. The idle window
breaks down as follows, with each register, clock gate and clock buffer
assigned to the clock port that its tree comes from. Clock network means the
buffers and inverters of the tree, their wires and the clock pins of the
clock gates. At idle the register figures are almost entirely the clock-pin
power of the flops.

.. list-table:: Idle power by group (mW)
   :header-rows: 1

   * - Group
     - Top's own cells
     - Four partitions
     - Whole block
     - Share of idle
   * - clock network, ``core_clk``
     - 1.755
     - 5.470
     - 7.225
     - 56.7%
   * - clock network, ``fab_clk``
     - 0.485
     - 0
     - 0.485
     - 3.8%
   * - registers, ``core_clk``
     - 1.923
     - 2.178
     - 4.101
     - 32.2%
   * - registers, ``fab_clk``
     - 0.622
     - 0
     - 0.622
     - 4.9%
   * - combinational logic
     - 0.113
     - 0.178
     - 0.291
     - 2.3%
   * - leakage
     - 0.006
     - 0.020
     - 0.026
     - 0.2%
   * - standard cells
     - 4.904
     - 7.846
     - 12.750
     - 100%
   * - SRAMs (not counted)
     - 0
     - 1.484
     - 1.484
     - \-

Two things hold the figure:

* The converter clock runs at idle. Every unit's clock is gated at its root,
  so below the gates nothing toggles, but the tree from each clock pin down
  to the gates runs every cycle. In the four partitions that is 4.40 mW of
  tree buffers and wires and 1.08 mW in the clock pins of 1,952 clock gates.
  The top's ``core_clk`` tree takes 1.76 mW.
* Registers without a clock gate load every cycle. The largest group is the
  configuration and bin-request registers on both sides of the partition
  ports (``cfg_data_q``, ``cfg_addr_q`` and ``bin_index_q``, 0.72, 0.18 and
  0.25 mW on each side), about 2.3 mW or 18% of idle. The rest are other
  port and configuration registers, and in the fabric domain the FIFO
  pointers, their synchronizers and the framing counters, which with the
  ``fab_clk`` tree take 1.11 mW.

Little data toggles at idle. Combinational logic takes 2.3% of the figure
and leakage, at 25 C, 0.2%.

What the figure leaves out:

* Glitch power, since the activity comes from a simulation without cell
  delays. Most of it would fall in the full-load window, where the
  butterflies' multipliers switch (25.4 mW of combinational logic against
  0.29 mW at idle).
* Converter noise at idle. The testbench holds the converter words constant
  in the idle window, while real converters keep delivering samples. The
  top's sample registers and the partitions' sample registers are gated at
  idle, so a changing word reaches only the input pins' wires and buffers
  and the trigger comparators ahead of the top's input registers. That power
  was not measured.
* Other corners. Only the typical corner was analysed.

IR drop
-------

The static drop is computed at each level on its own grid with the instance
power of the full-load window (``scripts/ir_map.py``, ``scripts/ir_map.tcl``).
The partition carries the power of its busiest instance (``u_channel0``,
43.0 mW with its SRAMs) and is fed over its own supply pins. The top is fed
at the six feed points of each rail, and each partition draws its own
instance's power through its abstract's supply pins, so the top's figure is
the drop of the top's grid alone. The drops of the two levels add.

Static drop is linear in the load, so the 2% that the requirements allow at
1.25 times the full load is 1.6% at the full load itself, shared as 0.8% for
each level (1.0% each at 1.25 times the load). The project's map was run at
the full load and at 1.25 times it::

    make ir-work               # build/power_work/ir_1 and build/power_work/ir_1.25

.. list-table:: Worst static drop at 1.25 times the full load
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Both levels
     - Limit
   * - ``VDD``
     - 0.93 mV, 0.077%
     - 6.15 mV, 0.512%
     - 0.589%
     - 2%, 1.0% a level
   * - ``VSS``
     - 0.71 mV, 0.059%
     - 6.82 mV, 0.568%
     - 0.627%
     - 2%, 1.0% a level

At the full load itself the map gives 0.062% (``VDD``) and 0.047% (``VSS``) in
the partition and 0.410% and 0.454% in the top. The partition's worst point
lies in the spine beside the pin edge of ``u_bank1``. The top's lies over
``u_channel0``, over which no feed point stands.

Sign-off's IR check runs at the full load only. It gives 0.061% for the
partition (run 012) and 0.419% (``VDD``) and 0.505% (``VSS``) for the top
(run 115), which at 1.25 times the load become 0.076%, 0.524% and 0.631%.
Taking the higher figure of the two methods at each level, 0.631% in the
top (sign-off, ``VSS``) and 0.077% in the partition (the project's map,
``VDD``), the block itself uses 0.71% of the 2%, and 1.29% is left to the
chip on each rail.

.. image:: ir_top.png
   :width: 600
   :alt: Static drop of the top at the full-load window, VDD above VSS, partitions in a row above the strip

.. image:: ir_channel.png
   :width: 300
   :alt: Static drop of the partition at the full-load window, VDD above VSS, banks at the sides of the spine

The pictures show ``VDD`` above ``VSS``, each coloured from blue (no drop) to
red (its own worst drop), at the full-load window. They are made by ``make
doc-pictures`` from ``make ir-map`` (``build/ir``) on the final layouts. At
1.25 times the load the pictures are the same, with every drop 1.25 times
larger.
