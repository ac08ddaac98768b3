132 Spare cells in the partition
================================

The partition now carries 28 islands of spare cells (specification,
section Spare cells). ``flow/spares.tcl`` runs in placement after the scan
chains are stitched. It cuts the free rows into a grid of tiles, puts one
island at the free row point nearest the centroid of each tile's free rows,
and leaves the islands to detailed placement. The layout was rebuilt from
placement with ``make layout-channel THREADS=4`` in ``build`` (a copy of
release 1.2's layouts), and sign-off's layout and logic groups ran on it
with ``signoff run signoff/xta_channel.toml -j 4 --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,slack,clocks,electrical,constrained
--out build/signoff_spares_channel``.

The first layout had 29 islands. The escape channel above the twiddle table
had rows, so its tile got an island, but the channel's partial blockage
keeps legalization out and it holds no cell at all. Detailed placement moved
that island's cells about 150 um east into the spine, where they spread
over 75 x 57 um. Partial blockages now count as keep-outs, so the grid
starts at the spine's west edge:

.. code-block:: text

   spares: free rows span 665.28 x 1534.68 um, 4 columns of 166.32 um and 9 rows of 170.52 um
   spares: island r0c0 at (313.08 164.43) um, 3143 um2 of free rows in its tile
   spares: 28 islands of 19 cells, 532 cells in all
   spares: 448 gates and ties set dont_touch
   unloaded: every driver of repair on routes has a load, 532 spare cells left open

The floorplan check (``make check-floorplan-channel`` on ``6_final.def``):

.. code-block:: text

   PASS  utilization  63.1% (cells 436066 um2 over core 1366479 um2 less 675244 um2 of macros and 5.0 um halos; band 57 to 67%)
   PASS  scan         2987 of 2987 scan flops on the chains, 56 spare flops left off by name; chains by clock 4 core_clk (planned 4 core_clk)
   PASS  spares       28 islands, 532 spare cells (19 an island with ties); inputs tied within the island, outputs open, so flops and gates stand off the chains and trees
   PASS  spares       27551 standard cells within 119.0 um of an island centre (limit 150 um, farthest _27029_)

Every sign-off group that ran passed, and no spare needed an entry in the
configuration:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  slack        42 of 42 items passed, 149 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  rtl          7 of 7 items passed, 355 s
   figures: ... setup_slack_ns=0.45075 hold_slack_ns=0.10348 timed_endpoints=14016
   SIGNOFF PARTIAL xta_channel (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, gatesim, frozen, power, ir, drc, lvs, ...

.. list-table:: Partition against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 124 and 126)
     - With spares
   * - standard cells (final netlist)
     - 27,547
     - 28,083 (532 spares and ties)
   * - cell area, utilization (project script)
     - 428,013 um2, 61.9%
     - 436,066 um2, 63.1%
   * - setup / hold, flow's final report
     - +0.525 / +0.122 ns
     - +0.501 / +0.107 ns
   * - setup / hold, sign-off
     - +0.419 / +0.108 ns
     - +0.451 / +0.103 ns
   * - shift setup, sign-off
     - +20.798 ns
     - +20.782 ns

Sign-off hold is 5 ps below release 1.2, within the 0.05 ns that the
release may lose. Setup gained 0.032 ns.

The spare check also passed on the DEF of every later stage (placement,
clock tree, detailed route, repair on routes and fill, ``CHECKS=spares``),
so repair, the tree and the ECO stage kept every spare, tied and open. It
was seen failing on three faulty copies of the placed layout
(``tests/cases/checks/run_bad_inputs.sh``, every case shown):

.. code-block:: text

   spare_island_removed   spares       source PASS, case FAIL
                           FAIL  spares       514 cells farther than 150.0 um from every island: _21998_ at 152.3 um, ...
   spare_cell_removed     spares       source PASS, case FAIL
                           FAIL  spares       1 faults: r4c1 holds 0 mux2 of 1
   spare_input_cut        spares       source PASS, case FAIL
                           FAIL  spares       1 faults: spare_r4c1_nand2_1/B is not tied by a tielo of r4c1 (undriven)

The project's own checks passed with the spares in place. Only the scan
counts and the sweep of unloaded cells had to leave spares out. The routed netlist is equivalent to
the RTL (``make equivalence-channel``, EQUIVALENT, exit 0, with the spare
flops taken as free registers that no output shows), and the scan shift
simulation (``make check-scan-channel``) reads
``xta_channel: 2987 scan flops, 56 spare flops left off the chains`` and
passes on four chains of 746, 747, 747 and 747 flops. Power and flat timing
are those of the whole block, in run 133. The four partitions' spares leak
0.38 uW at the typical corner (0.094 uW each).

Sign-off's decks then ran on the same layout (``--only drc,lvs --out
build/signoff_spares_channel_decks``), so the spares and their tie nets are
checked in the GDS too:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 453 s
   PASS  drc          3 of 3 items passed, 836 s
           note: density was not checked

Not run on this layout: sign-off's bench, gate simulation, coverage,
mutants, power and IR drop, and a whole sign-off run.
