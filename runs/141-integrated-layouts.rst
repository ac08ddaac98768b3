141 Layouts of release 1.3 and sign-off before the release run
===============================================================

The spare cells (runs 132 and 133), the core trunk and the partition's
inverting tree (runs 129 to 131) and the held-open gates of synthesis (runs
135 and 136) were merged and both levels were built again from synthesis
with four threads (``make THREADS=4 layout-channel final-top``, 3 min 41 s).
On these layouts we ran the partition's whole sign-off and the top's groups
that give the record's figures, both with ``--record``, then ``make
THREADS=4 project-checks``, ``make clock-report``, ``make ci-early
ci-routed`` and the floorplan checks.

.. code-block:: text

   SIGNOFF PASS xta_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 16 of 20 in control logic)
   check_floorplan xta_channel: PASS (0 failed, 0 open)
   check_floorplan xta_top: PASS (0 failed, 0 open)
   PASS  spares       28010 standard cells within 119.0 um of an island centre (limit 150 um)
   PASS  spares       30054 standard cells within 115.9 um of an island centre (limit 150 um)
   func  slow_1p08V_125C setup   0.350 hold   0.318
   func  fast_1p32V_m40C setup   2.666 hold   0.091
   shift slow_1p08V_125C setup   3.756 hold   0.318
   slow  core_clk flops  all         15253  min  2.014  mean  2.125  max  2.299  skew  0.285
   slow  fab_clk  flops  all           686  min  0.925  mean  0.946  max  1.039  skew  0.115

The first whole run of the top was stopped after 62 minutes, because it
had been pointed at a partition run in a folder of its own, so its DRC and
LVS could not take the partitions as signed-off boxes and the kit's extra
rules were checking inside them. LVS had stopped on that with ``nothing
shows that this macro is clean``. Every other group of that run that had
finished passed: size, placement, structure, antenna, grid, equivalence,
parasitics, electrical, slack, routing, corners, crossings, constrained,
clocks, sdc and exceptions. The top's figures for the record came from a
second run of only the groups that give them.

.. list-table:: Against release 1.2 (runs 125 to 127)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 141
   * - partition sign-off setup / hold (ns)
     - +0.419 / +0.108
     - +0.436 / +0.088
   * - top sign-off setup / hold (ns)
     - +0.477 / +0.164
     - +0.555 / +0.114
   * - flat func setup / fast hold / shift setup (ns)
     - +0.378 / +0.108 / +3.364
     - +0.350 / +0.091 / +3.756
   * - ``core_clk`` mean insertion, skew, slow corner (ns)
     - 2.739, 0.442
     - 2.125, 0.285
   * - ``fab_clk`` min / mean / max, skew, slow corner (ns)
     - 1.003 / 1.019 / 1.064, 0.061
     - 0.925 / 0.946 / 1.039, 0.115
   * - idle / single / full load (mW)
     - 5.362 / 18.792 / 88.489
     - 5.400 / 18.826 / 88.815
   * - partition cell area, utilization
     - 428,013 um2, 61.9%
     - 437,911 um2, 63.4%
   * - top cell area, utilization
     - 494,631 um2, 64.9%
     - 501,760 um2, 65.9%
   * - static IR drop, project map (VDD)
     - 0.060% / 0.47%
     - 0.055% / 0.397%

The core clock misses its goal of 2.10 ns by 0.025 ns. Run 131 gave
2.086 ns with the trunk alone, and here the partitions' registers arrive at
2.104 ns (2.075 ns in run 131's merge with the spares) and the strip's at
2.204 ns. The held-open gates changed the partition's netlist and so its
placement and tree, and the strip is balanced against the partition's
timing view, so both moved together. The root stage, an ``sg13g2_inv_4``
kept at the pin for the chip's load of about 12 fF, drives about 500 um of
wire and takes 0.17 ns. We release this layout with the goal missed, after
the three recorded attempts of runs 129 to 131.

``fab_clk`` reaches every register earlier than in release 1.2, but its
skew is 0.115 ns against 0.061 ns. This was not analysed.

``make project-checks`` passed: floorplan, TopMetal2 spacing, scan shift
through every chain of both levels, both four-state simulations, the
random-start reset check, power ratios, IR maps, equivalence of both routed
netlists, flat timing and every mutant proof. ``make ci-early ci-routed``
passed at both levels. The top's DRC, LVS, gate simulation, power check and
IR check of sign-off were left to the release run.
