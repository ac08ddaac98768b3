131 Fabric stem, inverters in the top's tree, and the trunk's parasitics
========================================================================

Run 130 left the fabric clock 0.28 ns later than release 1.2. The top's
clock-tree step now roots ``fab_clk`` in an ``sg13g2_inv_4`` at its pin with
an ``sg13g2_inv_16`` two rows above it that drives the tree, and the tree
builder takes inverters as well as buffers for both clocks (run 130's table).
The layout was built again from the clock tree on run 130's placement and
routed with no router violation.

The first layout of this run read 1.605 ns of mean ``core_clk`` insertion,
but the clock report's annotation check showed four of the trunk's drivers
partially unannotated. The trunk's nets carried the names of their driving
cells, and the static timer did not tie their SPEF loads to the cells' pins.
The nets are now named apart (``core_clock_center`` and so on), every driver
is annotated at all three corners, and the layout was built and measured
again. Only the second layout's figures count below.

Trunk stage by stage, slow corner, routed, arrival at each output (ns):

.. code-block:: text

   core_trunk_root/Y             fall 0.201  slew 0.185   497 um, 100 fF of wire at the corner
   core_trunk_center/Y           rise 0.439  slew 0.201   1,900 um, 360 fF
   core_trunk_west/Y             fall 0.647  slew 0.169   1,300 um, 244 fF
   core_trunk_leaf_u_channel0/Y  rise 0.728  slew 0.050
   partitions' pins 0.728 to 0.735, pin to registers 1.344 to 1.347 on average

Extraction gives the wide Metal5 about 0.17 fF/um, against the 0.1 fF/um of
the plan's first estimate, so the pins are reached at 0.73 ns and not
0.51 ns (specification, section Core trunk). The root's ``inv_4`` on 497 um
of wire (0.17 ns) is the stage that a later change could shorten most.

.. list-table:: ``make clock-report``, slow corner (ns)
   :header-rows: 1

   * - Figure
     - Run 119
     - Run 125
     - Run 131
   * - ``core_clk``, all 15,253 registers, min / mean / max
     - 1.895 / 2.021 / 2.264
     - 2.617 / 2.739 / 3.059
     - 2.001 / 2.086 / 2.248
   * - ``core_clk`` skew
     - 0.369
     - 0.442
     - 0.247
   * - partitions' / top's registers, mean
     - 1.984 / 2.156
     - 2.707 / 2.855
     - 2.078 / 2.114
   * - ``fab_clk``, 686 registers, min / mean / max
     - 1.118 / 1.137 / 1.158
     - 1.003 / 1.019 / 1.064
     - 0.911 / 0.971 / 0.989
   * - ``fab_clk`` skew
     - 0.040
     - 0.061
     - 0.078

The ``fab_clk`` registers arrive earlier than in run 125 at min, mean and
max, but spread 0.017 ns wider.

Timing of the layout, against release 1.2 (run 125, run 127 for sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Run 131
   * - top sign-off, setup / hold / shift setup (``signoff run signoff/xta_top.toml -j 2 --only slack,clocks,electrical --out build/signoff_clock_top``)
     - +0.477 / +0.164 / +3.764
     - +0.621 / +0.148 / +3.993, slack, clocks and electrical PASS
   * - partition sign-off, setup / hold (``make signoff-timing-channel``, ``build/signoff_channel_timing``, layout of run 130)
     - +0.419 / +0.108
     - +0.501 / +0.108, slack, clocks and electrical PASS
   * - flat, func setup / fast hold / shift setup (``make flat-timing``, ``build/flat``)
     - +0.378 / +0.108 / +3.364
     - +0.490 / +0.105 / +3.923
   * - clock pin loads in the top's views, ``core_clk`` / ``fab_clk`` (``make views-top``)
     - 11.5-12.8 / 12.0-13.4 fF
     - 11.4-12.8 / 11.8-13.2 fF

Sign-off's worst setup path is still the remote trigger's comparator from a
converter input (``adc_pair0[40]`` to ``g_pair[0].crossing_q[3]``). Its port
registers stand within 0.034 ns of the mean arrival of 2.095 ns at the slow
corner. Hold at the fast corner is 0.016 ns below release 1.2 at the top
(``g_pair[1].word[40]`` to ``u_cmd_decode.reg_threshold[5]``) and 0.003 ns
below it flat, within the 0.05 ns that this release may lose.

Power at the typical corner (``make power-ratios``, same windows and script
as release 1.2). The clock network is what the script counts as such: every
buffer and inverter walked back from a register's or gate's clock pin, and
the clock gates, by clock domain.

.. list-table:: mW
   :header-rows: 1

   * - Figure
     - Run 125
     - Run 131
   * - idle / single pair / full load, standard cells
     - 5.362 / 18.792 / 88.489
     - 5.173 / 18.702 / 88.497
   * - idle, clock network of ``core_clk``, top / one partition / block
     - 1.367 / 0.386 / 2.909
     - 1.480 / 0.363 / 2.931
   * - idle, clock network of ``fab_clk``
     - 0.479
     - 0.432
   * - idle, clock networks' share of idle power
     - 63.2%
     - 65.0%
   * - idle, clock tree cells alone, top / partitions
     - 1.736 / 1.353
     - 1.803 / 1.275
   * - full load, clock network of ``core_clk``, block
     - 22.545
     - 23.157

Total power stays within the 2% above release 1.2 that this release allows
(idle 3.5% and single pair 0.5% below it, full load 0.01% above). The
partition's tree has 5,196 cells against 3,012, which costs 0.5 mW at full
load. At idle the top's ``core_clk`` network draws 0.11 mW more and its
``fab_clk`` network 0.05 mW less.

Not run on this layout: the whole sign-off, the partition's and top's
gate simulation, equivalence, DRC and LVS, the hand-off and the IR map.
The ``shift`` mode's insertion delay was not measured.
