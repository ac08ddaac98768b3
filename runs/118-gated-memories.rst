118 Gated memories and port registers: both levels laid out, idle at 6.6%
========================================================================

Run 117 showed that the idle clock load was structural. The SRAMs, the
registers at their pins and the port registers on both sides of the
partition ports hung on the ungated trees. The RTL now gives the partition a
memory gate over its five SRAMs and their pin and read-data registers, and
gates of their own to the configuration and bin-index registers at both
levels and to the window fields at the top, each opened by its strobe
(specification, section Clock structure; design review C1 to C11). We laid
out both levels again from the RTL and measured::

    make layout-channel final-top        # build/xta_channel, build/xta_top
    make power-ratios                    # build/sim_checks/power
    make power-idle-inputs               # build/power_inputs
    make clock-report                    # build/power_work/clocks

Synthesis of the partition gives the same 22,500 cells and 2,987 registers
as before, with three more gates written in the RTL. The ungated part of
each tree now reaches:

.. code-block:: text

   xta_channel  clock core_clk: 36 sinks on the ungated tree, 41 tree buffers and inverters
                      14 gates of synthesis, 6 gates written in the RTL, 16 registers
   xta_top      clock core_clk: 173 sinks on the ungated tree, 91 tree buffers and inverters
                       4 block clock pins, 32 gates of synthesis, 23 gates written in the RTL, 114 registers

against 233 sinks and 93 buffers in the partition and 389 sinks and 128
buffers in the top's ``core_clk`` tree of release 1.0. The partition's
ungated tree keeps more buffers than sinks because the tree builder delays
the port registers to the insertion delay of the gated branches.

Power
-----

.. code-block:: text

   power     idle          5.886 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       19.301 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    89.718 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated
   PASS  idle / full load = 6.6% (at most 15%)
   PASS  single / full load = 21.5% (at most 35%)

.. list-table:: Idle power by group, whole block (mW, typical corner)
   :header-rows: 1

   * - Group
     - Release 1.0 (run 116)
     - This run
   * - clock network, ``core_clk``
     - 7.225
     - 3.505
   * - clock network, ``fab_clk``
     - 0.485
     - 0.439
   * - registers, ``core_clk``
     - 4.101
     - 1.132
   * - registers, ``fab_clk``
     - 0.622
     - 0.692
   * - combinational logic
     - 0.291
     - 0.091
   * - leakage
     - 0.026
     - 0.027
   * - standard cells
     - 12.750
     - 5.886

.. list-table:: Targets
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - This run
   * - idle / full load
     - at most 10%
     - 14.1% (12.750 mW)
     - 6.6% (5.886 mW)
   * - single pair / full load
     - at most 27.7%
     - 27.7%
     - 21.5%
   * - full load
     - within 2% of 90.189 mW
     - 90.189 mW
     - 89.718 mW (-0.5%)

Each partition draws 0.618 mW at idle against 1.962 mW, and the top's own
cells 3.413 mW against 4.904 mW. The full load falls by 0.47 mW, because the
configuration and bin-index registers at both levels were clocked in every
window before.

With the converter inputs switching at idle, which the bench does not do,
the idle figure rises to 6.928 mW (7.7%) with the four low bits of each lane
toggling and to 10.048 mW (11.2%) with every bit at density 0.5. More than
half of the rise is in the remote trigger's comparators, which compare every
raw sample with the threshold ahead of the top's input registers and are
not gated:

.. code-block:: text

   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-11 of every lane
     idle 10.048 mW against the bench's 5.886 mW, +4.162 mW (+70.7%), idle / full load 11.2% against 6.6%
   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-3 of every lane
     idle 6.928 mW against the bench's 5.886 mW, +1.042 mW (+17.7%), idle / full load 7.7% against 6.6%
       comparators                                   2629 cells    0.582 mW   55.8%

Clocks and timing
-----------------

The early SRAM clocks stay inside 0.25 to 0.75 ns of their read-data flops
(0.458 to 0.472 ns in the partition's tree step), and the partition's port
flops stay within 0.1 ns of the mean arrival. The flow's own figures after
the repair on routes are setup +0.499 ns and hold +0.111 ns in the partition
and setup +0.446 ns and hold +0.130 ns in the top. Sign-off's timing checks
on the partition (``signoff run ... --only slack,electrical,clocks,sdc,
constrained,exceptions``) passed with setup +0.408 ns and hold +0.093 ns,
against +0.455 and +0.093 ns in release 1.0.

Flat, at the slow corner, the gating checks of the new gates all pass
(``make clock-report``). The tightest are the partition's memory gates,
+0.720 ns of setup, whose enable runs from the units' request registers
through the crossbar's selection. The configuration and bin gates of the
partitions keep +4.4 ns or more, and the top's window gates +1.7 ns.

.. code-block:: text

   slow  core_clk flops  top          3300  min  2.148  mean  2.214  max  2.345  skew  0.197
   slow  core_clk flops  partitions  11948  min  1.974  mean  2.076  max  2.174  skew  0.200
   slow  gating u_channel0/u_gate_memory.u_cell              setup  0.720  hold  2.265
   slow  gating u_channel0/u_gate_config.u_cell              setup  5.764  hold  1.334

Flat timing of this layout (``make flat-timing``) then read the slow corner
at +0.223 ns of setup slack, on a multiplier path of the top's
deconvolution (``u_deconv.a_rre[8]`` to ``u_deconv.b_rr_high[25]``), against
+0.394 ns in release 1.0, while the flow's own extraction gave the top
+0.446 ns. That is more than the 0.1 ns that this release may lose, so the
top was laid out again with a higher repair target on routes (run 119).

Not checked here: sign-off's whole runs and the IR drop on the new feed
points (run 119), and the mutant draw, which sign-off's runs record.
