Sandomierz-XTA power and IR drop
================================

The block's power is measured at the typical corner (typ_1p20V_25C) on the
routed netlists of both levels, analysed flat with the extracted parasitics
of each level, and with the activity of the testbench's workload run. The
run marks three windows, and each window's activity is simulated on the
routed netlists and read by the static power analysis as SAIF. The figures
of release 1.2 come from one run on the layouts of run 125, and those of
release 1.1 from the layouts of run 119::

    make power-ratios          # scripts/power_ratios.py, build/sim_checks/power

which reads ``build/xta_top/6_final.v``, ``build/xta_channel/6_final.v`` and
their SPEF files, and reaches 98.5% of the pins with activity. The release
1.0 figures beside them come from the same analysis of the release build
(run 116). The targets of the requirements count standard cells only, so the
SRAMs are listed apart.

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

Release 1.4's changed top gives the same figures to the microwatt in all
three windows as release 1.3 (``make checks-fire-low``, run 151): idle
5.400 mW, single pair 18.826 mW and full load 88.815 mW. Release 1.5 lays
the top out again with the trigger's comparisons behind the input registers
and release 1.3's partition (run 157), release 1.6 lays it out again
with the stream mends (run 164), and release 1.7 with the result port's
last-word flag (run 168).

Power by window
---------------

.. list-table:: Standard-cell power, release 1.7 (mW)
   :header-rows: 1

   * - Window
     - One partition (``u_channel0``)
     - Top's own cells
     - Whole block
     - Whole block, release 1.6
   * - idle
     - 0.544
     - 3.230
     - 5.407
     - 5.426
   * - single pair
     - 10.076
     - 6.715
     - 18.425
     - 18.489
   * - full load
     - 20.932
     - 5.375
     - 88.706
     - 88.876
   * - idle / full load (at most 15% for the block)
     - 2.6%
     - \-
     - 6.1%
     - 6.1%
   * - single pair / full load (at most 35% for the block)
     - 48.1%
     - \-
     - 20.8%
     - 20.8%

The release 1.7 figures come from ``make power-ratios`` on the layouts of
run 168. The partition's figures are release 1.3's within a microwatt. The
top's own cells draw 0.018 mW less at idle, 0.063 mW less with a single
pair and 0.175 mW less at full load than in release 1.6's layout. We did
not split the difference by group. The single-pair window is 2.1% below
release 1.4's 18.826 mW, outside the 1% band that release 1.5 was asked to
keep, on the low side, for the reason given under release 1.5 below.

.. list-table:: Standard-cell power, release 1.6 (mW)
   :header-rows: 1

   * - Window
     - One partition (``u_channel0``)
     - Top's own cells
     - Whole block
     - Whole block, release 1.5
   * - idle
     - 0.544
     - 3.248
     - 5.426
     - 5.382
   * - single pair
     - 10.076
     - 6.778
     - 18.489
     - 18.420
   * - full load
     - 20.931
     - 5.550
     - 88.876
     - 88.743
   * - idle / full load (at most 15% for the block)
     - 2.6%
     - \-
     - 6.1%
     - 6.1%
   * - single pair / full load (at most 35% for the block)
     - 48.1%
     - \-
     - 20.8%
     - 20.8%

The release 1.6 figures come from ``make power-ratios`` on the layouts of
run 164. The partition's figures are release 1.3's within a microwatt. The
top's own cells draw 0.044 mW more at idle, 0.069 mW more with a single
pair and 0.142 mW more at full load than in release 1.5's layout. We did
not split the difference by group.

.. list-table:: Standard-cell power, release 1.5 (mW)
   :header-rows: 1

   * - Window
     - One partition (``u_channel0``)
     - Top's own cells
     - Whole block
     - Whole block, release 1.4
   * - idle
     - 0.544
     - 3.204
     - 5.382
     - 5.400
   * - single pair
     - 10.076
     - 6.709
     - 18.420
     - 18.826
   * - full load
     - 20.932
     - 5.408
     - 88.743
     - 88.815
   * - idle / full load (at most 15% for the block)
     - 2.6%
     - \-
     - 6.1%
     - 6.1%
   * - single pair / full load (at most 35% for the block)
     - 48.1%
     - \-
     - 20.8%
     - 21.2%

The release 1.5 figures come from ``make power-ratios`` on the layouts of
run 157. The partition's figures are release 1.3's to the microwatt. At the
top, idle fell by 0.018 mW, mostly in the clock network of ``fab_clk``
(0.379 mW against 0.395 mW), whose tree the fabric reset synchronizer's
new place shortened (run 160). The single-pair window fell by 0.406 mW
(2.2%): in release 1.4 the comparisons of all four pairs switched with the
converter words at their pins, and now only those of the pairs whose
registers are clocked do. This lies outside the 1% band that the release
asked of the single-pair window, on the low side. The full load moved by
0.08%.

.. list-table:: Standard-cell power, release 1.3 (mW)
   :header-rows: 1

   * - Window
     - One partition (``u_channel0``)
     - Top's own cells
     - Whole block
     - Whole block, release 1.2
   * - idle
     - 0.544
     - 3.222
     - 5.400
     - 5.362
   * - single pair
     - 10.076
     - 7.114
     - 18.826
     - 18.792
   * - full load
     - 20.932
     - 5.483
     - 88.815
     - 88.489
   * - idle / full load (at most 15% for the block)
     - 2.6%
     - \-
     - 6.1%
     - 6.1%
   * - single pair / full load (at most 35% for the block)
     - 48.1%
     - \-
     - 21.2%
     - 21.2%

The release 1.3 figures come from ``make power-ratios`` on the layouts of
run 141, with the same windows and script as release 1.2. Idle is 0.7%,
the single pair 0.2% and the full load 0.4% above release 1.2, within the
2% that this release allows. The clock networks draw 3.590 mW of the idle
window (3.195 mW on ``core_clk``, 0.395 mW on ``fab_clk``), 66.5% of it,
against 63.2% in release 1.2. The three changes of this release were also
measured apart, each on its own layouts with the same script:

.. list-table:: Idle power by change (mW)
   :header-rows: 1

   * - Layouts
     - Idle
     - Against release 1.2
   * - release 1.2 (run 125)
     - 5.362
     - \-
   * - core trunk, inverters in the partition's tree, fabric stem (run 131)
     - 5.173
     - -3.5%, clock networks 65.0% of idle
   * - spare cells alone (run 133)
     - 5.555
     - +3.6%, from the partitions' ungated tree (31 active buffers against 23)
   * - held-open gates of synthesis alone (run 136)
     - 5.247
     - -2.1%
   * - all three (run 141)
     - 5.400
     - +0.7%

The spare cells never switch and leak 0.47 uW in all (0.38 uW in the four
partitions, 0.09 uW at the top), so their share is their placement's effect
on the partitions' tree above the clock gates, which runs at idle. The trunk
lowers the top's core clock network, and the spares and the held-open gates
move the cells that the partitions' ungated tree reaches.

With the SRAMs the block draws 5.41 mW at idle, 60.48 mW with a single pair
and 177.46 mW at full load. Sign-off's power check gives 177.62 mW for the
full-load window of its own bench run (run 141).

.. list-table:: Standard-cell power, release 1.2 (mW)
   :header-rows: 1

   * - Window
     - One partition (``u_channel0``)
     - Top's own cells
     - Whole block
     - Whole block, release 1.1
   * - idle
     - 0.514
     - 3.306
     - 5.362
     - 5.854
   * - single pair
     - 10.159
     - 7.090
     - 18.792
     - 19.230
   * - full load
     - 20.848
     - 5.473
     - 88.489
     - 89.738
   * - idle / full load (at most 15% for the block)
     - 2.5%
     - \-
     - 6.1%
     - 6.5%
   * - single pair / full load (at most 35% for the block)
     - 48.7%
     - \-
     - 21.2%
     - 21.4%

The release 1.2 figures come from ``make power-ratios`` on the final layouts
of run 125, with the same windows and script as release 1.1 (run 119).
Both targets of the requirements hold for the whole block, idle with 7.91 mW
to spare. The partition's ratios are given for the chip's own budgets. Its
single-pair ratio compares the channel that averages with its own transform
and is not a target.

Against release 1.1 the full load is 1.4% lower, the single pair 2.3% lower
and idle 8.4% lower. At idle the core clock network of the block draws
0.503 mW less (2.909 against 3.412 mW, of which 0.104 mW in each partition
and 0.084 mW at the top), the fabric registers 0.070 mW less now that the
command framing counter has its own gate, and the combinational logic
0.065 mW more. The causes of the clock network's fall were not analysed
beyond this breakdown. The clock gates are held open only while a reset is
asserted, which none of the windows contains.

With the SRAMs the block draws 5.37 mW at idle, 60.45 mW with a single pair
and 177.13 mW at full load (SRAMs 0.006, 41.66 and 88.64 mW). Sign-off's
power check gives 177.54 mW for the full-load window of its own bench run
(run 125), against 178.56 mW in release 1.1 (run 121).

Idle power
----------

The idle window breaks down as follows, with each register, clock gate and
clock buffer assigned to the clock port that its tree comes from. Clock
network means the buffers and inverters of the tree, their wires and the
clock pins of the clock gates. At idle the register figures are almost
entirely the clock-pin power of the flops.

.. list-table:: Idle power by group (mW)
   :header-rows: 1

   * - Group
     - Top, 1.0
     - Top, 1.1
     - Four partitions, 1.0
     - Four partitions, 1.1
     - Block, 1.0
     - Block, 1.1
     - Share of idle, 1.1
   * - clock network, ``core_clk``
     - 1.755
     - 1.451
     - 5.470
     - 1.960
     - 7.225
     - 3.412
     - 58.3%
   * - clock network, ``fab_clk``
     - 0.485
     - 0.493
     - 0
     - 0
     - 0.485
     - 0.493
     - 8.4%
   * - registers, ``core_clk``
     - 1.923
     - 0.640
     - 2.178
     - 0.492
     - 4.101
     - 1.132
     - 19.3%
   * - registers, ``fab_clk``
     - 0.622
     - 0.692
     - 0
     - 0
     - 0.622
     - 0.692
     - 11.8%
   * - combinational logic
     - 0.113
     - 0.099
     - 0.178
     - 0
     - 0.291
     - 0.099
     - 1.7%
   * - leakage
     - 0.006
     - 0.006
     - 0.020
     - 0.021
     - 0.026
     - 0.027
     - 0.5%
   * - standard cells
     - 4.904
     - 3.381
     - 7.846
     - 2.474
     - 12.750
     - 5.854
     - 100%
   * - SRAMs (not counted)
     - 0.001
     - 0.001
     - 1.483
     - 0.005
     - 1.484
     - 0.006
     - \-

What changed
~~~~~~~~~~~~

In release 1.0 the SRAMs, every register at their pins and the port
registers on both sides of the partition ports hung on the ungated part of
the ``core_clk`` trees (run 117). Release 1.1 gates them (specification,
section Clock structure):

* In each partition, ``u_gate_memory`` clocks the four banks, the twiddle
  table and their pin and read-data registers, and ``u_gate_config`` and
  ``u_gate_bin`` clock the configuration and bin-index registers.
* At the top, each partition port has three gates of its own
  (``g_channel[i].u_config_gate``, ``u_bin_gate`` and ``u_window_gate``),
  opened by the strobes that load those registers.

Synthesis still makes 485 gates in the partition, but 471 of them now hang
below the gates of the RTL, against 355 before, because the registers that
they serve take a gated clock in the RTL. The sinks on the ungated part of
each tree, counted by ``scripts/clock_sinks.py`` on the synthesized
netlists (``1_synth.v``) and, for the tree buffers, on the final ones:

.. list-table::
   :header-rows: 1

   * - Tree
     - Release
     - Sinks
     - SRAM clock pins
     - Gates of synthesis
     - Gates of the RTL
     - Registers
     - Tree buffers and inverters
   * - partition, ``core_clk``
     - 1.0
     - 233
     - 9
     - 130
     - 3
     - 91
     - 93
   * - partition, ``core_clk``
     - 1.1
     - 36
     - 0
     - 14
     - 6
     - 16
     - 41
   * - top, ``core_clk``
     - 1.0
     - 389
     - 0
     - 32
     - 11
     - 342
     - 128
   * - top, ``core_clk``
     - 1.1
     - 173
     - 0
     - 32
     - 23
     - 114
     - 92

The top's ``core_clk`` tree also drives the four partitions' clock pins in
both releases. The partition's ungated tree keeps more buffers than sinks,
because the tree builder delays the port registers to the insertion delay
of the gated branches.

Each partition's clock network fell from 1.367 to 0.490 mW and its
registers from 0.544 to 0.123 mW. The top's core registers fell from 1.923
to 0.640 mW. With the SRAM pins and read-data registers no longer clocked,
no net in an idle partition switches outside the clock network.

The fabric domain went the other way, by 0.070 mW in its registers and
0.008 mW in its tree. Synthesis no longer gates the command framing counter
(``u_fab_if.cmd_remaining``, 16 bits), which it placed under four gates of
its own in release 1.0, so the counter now loads in every cycle. We have not
looked into why.

What still holds idle
~~~~~~~~~~~~~~~~~~~~~

* The top's ``core_clk`` tree, 1.451 mW. Its 92 ungated buffers drive the
  four partition clock pins, 55 gates and 114 registers in every cycle.
* The partitions' own trees, 0.490 mW each. In each partition 41 buffers
  drive 20 gates and 16 registers on the ungated part, and the four
  partitions draw 1.782 mW in tree buffers and wires and 0.180 mW in the
  clock pins of their 1,964 gates.
* The fabric domain, 1.185 mW (tree 0.493 mW, registers 0.692 mW). It holds
  the FIFO pointers and their synchronizers, the four framing counters
  (``cmd_remaining``, ``res_remaining``, ``cut_count`` and ``cut_reported``,
  0.070 mW each) and the result word register (``u_fab_if.res_data``, 32
  bits, 0.140 mW).
* The exponent registers. The partitions' ``u_ctrl.exponent`` loads in
  every cycle in which no transform runs (0.134 mW in four partitions), and
  the top's ``exponent_in`` copies it in every cycle (24 bits, 0.134 mW).
* The remaining core registers that must run: the strobes and returns at
  both sides of the partition ports (0.150 mW at the top, 0.291 mW in the
  partitions), the core side of the FIFO pointers and synchronizers, and
  the reset synchronizers.

Combinational logic takes 1.7% of the idle figure and leakage, at 25 C,
0.5%.

Converter inputs at idle
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench holds the converter words constant in the idle window, while
real converters keep delivering samples. ``make power-idle-inputs``
(``scripts/power_inputs.py``, build folder ``build/power_inputs``) analyses
the idle window of the power run again with the converter inputs switching.
It releases the bench's activity on the cells between the ``adc_pair`` ports
and the data pins of the first registers, sets a toggle density on the ports
and lets the analysis propagate it through that cone. The rest of the block
keeps the bench's activity. The top's input registers are gated at idle, so
a changing word goes no further than their data pins. Two activities are
analysed:

* every bit of every lane at 0.5 toggles per ``core_clk`` cycle, which bounds
  full-scale noise,
* the four low bits of each lane at 0.5, for a quiet converter.

Up to release 1.4 the remote trigger compared every raw sample of all four
pairs with the threshold ahead of the input registers, so the comparators
switched with the converter at idle. Release 1.5 compares behind the
registers (specification, section Trigger pipeline), and the cone ends at
the 192 data pins of the input registers after 256 buffers and delay cells.

.. list-table:: Rise of idle with the converter inputs switching, by group (mW, standard cells)
   :header-rows: 1

   * - Activity, release
     - Idle
     - Rise
     - Idle / full load
     - Input wires and buffers
     - Trigger comparators
     - Data pins of the first registers
   * - none (bench), 1.4 / 1.5
     - 5.400 / 5.382
     - \-
     - 6.1% / 6.1%
     - \-
     - \-
     - \-
   * - four low bits, 1.4 (run 155)
     - 6.374
     - 0.974
     - 7.2%
     - 0.290 (29.7%)
     - 0.518 (53.2%)
     - 0.167 (17.1%)
   * - four low bits, 1.5 (run 157)
     - 5.702
     - 0.320
     - 6.4%
     - 0.154 (48.1%)
     - \-
     - 0.166 (51.9%)
   * - every bit, 1.4 (run 155)
     - 9.890
     - 4.489
     - 11.1%
     - 0.882 (19.7%)
     - 3.032 (67.5%)
     - 0.575 (12.8%)
   * - every bit, 1.5 (run 157)
     - 6.339
     - 0.957
     - 7.1%
     - 0.459 (47.9%)
     - \-
     - 0.498 (52.1%)

The rise falls to 21% of release 1.4's with every bit switching and to 33%
with the four low bits, within the half that release 1.5 aimed at. What is
left is the input wires and buffers, which the converters' edges charge up
to the registers, and the registers' data pins, which Liberty books for the
scan multiplexer and the master latch that stay transparent while the clock
is held low. Release 1.4's 228 data pins also held the 36 flag registers
beside the words. The port wires, which the converters' drivers charge, take
another 0.058 and 0.021 mW outside the block in release 1.5 (0.094 and
0.030 mW in release 1.4) and are not counted. Release 1.1's layouts gave
+3.708 mW and +1.019 mW (run 119).

These figures carry three caveats:

* The activity is propagated without delays, so glitches are not counted.
* Every input bit switches independently of the others, while real samples
  are correlated between bits and lanes.
* Only the typical corner was analysed.

What the figures leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Glitch power, since the activity comes from a simulation without cell
  delays. Most of it would fall in the full-load window, where the
  butterflies' multipliers switch (25.5 mW of combinational logic against
  0.10 mW at idle).
* Converter activity in the bench figures. The ratios above hold the
  converter words constant, and the section above gives its cost.
* Other corners. Only the typical corner was analysed.

IR drop
-------

The static drop is computed at each level on its own grid with the instance
power of the full-load window (``scripts/ir_map.py``, ``scripts/ir_map.tcl``).
The partition carries the power of its busiest instance (``u_channel0``,
43.29 mW with its SRAMs) and is fed over its own supply pins. The top is fed
at the six feed points of each rail, and each partition draws its own
instance's power through its abstract's supply pins, so the top's figure is
the drop of the top's grid alone. The drops of the two levels add.

The feed points are those of the top's sign-off configuration
(``power.sources``), which the floorplan reads and checks against the grid
that it has just built. It stops when a point lies on no TopMetal2 strap of
its own rail or outside its sixth of the die's length. Each point stands
within 2 um of the middle of its sixth of the die (3,697.92 um long in
release 1.3, 3,699.84 um before), 5 to 60 um west of where release 1.0 had
it. The integration notes list the points (section Supply).

Static drop is linear in the load, so the 2% that the requirements allow at
1.25 times the full load is 1.6% at the full load itself, shared as 0.8% for
each level (1.0% each at 1.25 times the load). The project's map was run on
the layouts of run 119 at the full load and at 1.25 times it::

    make ir-work INTEGRATION_POWER=build/sim_checks/power/full_load.instances.tsv
                               # build/power_work/ir_1 and build/power_work/ir_1.25

.. list-table:: Worst static drop at 1.25 times the full load
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Both levels, 1.1
     - Both levels, 1.0
     - Limit
   * - ``VDD``
     - 0.90 mV, 0.075%
     - 5.98 mV, 0.498%
     - 0.573%
     - 0.589%
     - 2%, 1.0% a level
   * - ``VSS``
     - 0.67 mV, 0.056%
     - 6.82 mV, 0.568%
     - 0.624%
     - 0.627%
     - 2%, 1.0% a level

At the full load itself the map gives 0.060% (``VDD``) and 0.045% (``VSS``) in
the partition and 0.399% and 0.454% in the top (``make ir-map``, build folder
``build/ir``, the same figures). The partition's worst ``VDD`` point lies in
the spine beside the pin edge of ``u_bank1``, and its worst ``VSS`` point in
the middle of the spine, level with the gap between the south and north
banks. The top's lies in the middle of ``u_channel0``, over which no feed
point stands.

Sign-off's IR check runs at the full load only. On the layouts of run 119
it gives 0.060% (``VDD``) and 0.043% (``VSS``) for the partition, which at
1.25 times the load become 0.075% and 0.054%. For the top's grid its release
run (run 121) gives 0.413% (``VDD``) and 0.474% (``VSS``), which become
0.517% and 0.592% at 1.25 times the load, about 4% above the project's map.
Its whole run of run 119 started before the partition's own run had ended,
gave the partitions no power and is not used here.

Taking the higher figure of the two methods at each level, the block itself
uses 0.592% of the 2% on ``VDD`` (0.517% in the top and 0.075% in the
partition) and 0.648% on ``VSS`` (0.592% and 0.056%). That leaves at least
1.35% to the chip on each rail, against 1.29% in release 1.0.

.. image:: ir_top.png
   :width: 600
   :alt: Static drop of the top at the full-load window, VDD above VSS, partitions in a row above the strip

.. image:: ir_channel.png
   :width: 300
   :alt: Static drop of the partition at the full-load window, VDD above VSS, banks at the sides of the spine

The pictures show ``VDD`` above ``VSS``, each coloured from blue (no drop) to
red (its own worst drop), at the full-load window. They are made by ``make
doc-pictures`` from ``make ir-map`` (``build/ir``) on the layouts of run
119, with the feed points of the sign-off configuration. At 1.25 times the
load the pictures are the same, with every drop 1.25 times larger.
