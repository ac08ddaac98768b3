133 Spare cells at the top
==========================

The top now carries 35 islands of the lighter top mix along the whole strip
(specification, section Spare cells), inserted by the same placement step
as the partition's (run 132). The top was rebuilt from synthesis, because
its synthesis reads the partition's new timing views, with ``make final-top
THREADS=4`` in ``build``. Sign-off's layout and logic groups ran with
``signoff run signoff/xta_top.toml -j 4 --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,slack,clocks,electrical,constrained
--out build/signoff_spares_top``.

.. code-block:: text

   spares: free rows span 3690.24 x 309.96 um, 21 columns of 175.73 um and 2 rows of 154.98 um
   spares: island r1c9 at (1602.93 236.25) um, 5144 um2 of free rows in its tile
   spares: 35 islands of 15 cells, 525 cells in all
   spares: 455 gates and ties set dont_touch
   unloaded: every driver of repair on routes has a load, 525 spare cells left open

The four SRAMs and their halos leave 7 tiles of the north row without rows,
as the plan derived. The narrowest tiles that still take an island (r1c9 and
r1c11) hold 33 to 37 um of rows beside an SRAM halo. The floorplan check
(``make check-floorplan-top`` on ``6_final.def``):

.. code-block:: text

   PASS  utilization  65.9% (cells 502529 um2 over core 1143827 um2 less 381751 um2 of macros and 20.0 um halos; band 57 to 67%)
   PASS  scan         3991 of 3991 scan flops on the chains, 35 spare flops left off by name; chains by clock 3 core_clk, 1 fab_clk (planned 3 core_clk, 1 fab_clk)
   PASS  spares       35 islands, 525 spare cells (15 an island with ties); inputs tied within the island, outputs open, so flops and gates stand off the chains and trees
   PASS  spares       30761 standard cells within 117.8 um of an island centre (limit 150 um, farthest input6594)

The same check passed on the DEF of placement, the clock tree, detailed
route and repair on routes with fill (``CHECKS=spares``). Every sign-off
group that ran passed, with no entry for a spare:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  crossings    7 of 7 items passed, 57 s
   PASS  slack        45 of 45 items passed, 172 s
   PASS  clocks       16 of 16 items passed, 302 s
   PASS  rtl          7 of 7 items passed, 499 s
   figures: ... setup_slack_ns=0.45436 hold_slack_ns=0.15734 timed_endpoints=19952
   SIGNOFF PARTIAL xta_top (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, frozen, power, ir, drc, lvs, ...

Flat timing (``make -j4 flat-timing``, build folder ``build/flat``):

.. code-block:: text

   func  slow_1p08V_125C setup   0.346 hold   0.317
   shift slow_1p08V_125C setup   3.708 hold   0.317
   func  fast_1p32V_m40C setup   2.671 hold   0.090

Power (``make power-ratios``, the release's windows and script, build folder
``build/sim_checks/power``):

.. code-block:: text

   power     idle          5.555 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       18.972 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    88.577 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated
   PASS  idle / full load = 6.3% (at most 15%)
   PASS  single / full load = 21.4% (at most 35%)

.. list-table:: Top and the whole block against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 125 to 127)
     - With spares
   * - top's own standard cells (final netlist)
     - 30,375
     - 31,286 (525 spares and ties)
   * - top cell area, utilization (project script)
     - 494,631 um2, 64.9%
     - 502,529 um2, 65.9%
   * - setup / hold, flow's final report
     - +0.498 / +0.166 ns
     - +0.484 / +0.168 ns
   * - setup / hold, sign-off
     - +0.477 / +0.164 ns
     - +0.454 / +0.157 ns
   * - shift setup, sign-off
     - +3.764 ns
     - +3.851 ns
   * - flat func setup / fast hold / shift setup
     - +0.378 / +0.108 / +3.364 ns
     - +0.346 / +0.090 / +3.708 ns
   * - idle / single pair / full load (typical, flat)
     - 5.362 / 18.792 / 88.489 mW
     - 5.555 / 18.972 / 88.577 mW (+3.6%, +1.0%, +0.1%)
   * - spare leakage (typical)
     - \-
     - 0.47 uW (0.38 in the four partitions, 0.09 at the top)

Every timing figure stays within 0.05 ns of release 1.2. Sign-off setup at
the top lost 0.023 ns and flat setup 0.032 ns, on the command-decoder and
comparator paths whose slack moved by up to 0.15 ns between earlier
placements (runs 124 and 125). The top's own cells beyond the spares grew by
386 and about 600 um2. Its synthesis against the partition's new views
estimated 0.009 ns of slack where release 1.2's estimated 0.05 ns, and
repair then spent more buffers (5,394 against 4,881). Utilization is 65.9%,
1.1 points under the band's top.

Idle power is 3.6% above release 1.2, outside the 2% this release aims
at, and single pair and full load are within it. The spares are not the
cause: all 2,653 spare cells of the block leak 0.47 uW and never switch.
The rise is in the partitions' clock tree above the clock gates, which runs
at idle. Its active buffers per partition went from 23 (0.338 mW) to 31
(0.384 mW), with a tree of 10 levels in place of 9 over the same 2,996
sinks, so 0.185 mW of the 0.193 mW comes from the four partitions' trees.
The partition's unit clock gates stand within 35 um of their release 1.2 places, so the
tree builder's clustering changed with the placement around them. No fix
was tried in the time of this run.

Also passed with spares in place: ``make equivalence-top`` (EQUIVALENT,
exit 0), ``make check-scan-top`` (``xta_top: 15939 scan flops, 259 spare
flops left off the chains``, 20 chains passed) and ``make
check-fourstate-netlist`` (FOURSTATE PASS). Not run: sign-off's bench, gate
simulation, coverage, mutants, power, IR drop, DRC and LVS, the hand-off
views, the IR map and the mutant proofs.

Sign-off's decks ran on the same layout (``--only drc,lvs --out
build/signoff_spares_top_decks``), with the partition taken from its own run
of run 132, so the spares and their ties of both levels are checked in the
GDS:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 804 s
   PASS  drc          3 of 3 items passed, 1757 s
           note: density was not checked
