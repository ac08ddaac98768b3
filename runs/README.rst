Runs
====

Each row is one run of the flow at one level. Slack is setup at the slow
corner (slow_1p08V_125C) with 5% OCV and the clock's setup uncertainty, hold
is at the worse of the slow and fast corners, and area is standard-cell area
with the utilization as the project defines it (cells over the core less
macros and their halos). Figures before the clock tree use ideal clocks and
estimated wires. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `001 <001-channel-first-synthesis.rst>`_
     - channel
     - synthesis
     - 0.006 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 412,040 um2, 28,423 cells
   * - `002 <002-channel-floorplan.rst>`_
     - channel
     - floorplan and grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - 61.9% of 665,453 um2
   * - `003 <003-channel-placement.rst>`_
     - channel
     - detailed placement
     - 0.478
     - 0
     - -0.785 (no hold repair yet)
     - \-
     - \-
     - 430,994 um2, 64.8%
   * - `004 <004-channel-first-clock-tree.rst>`_
     - channel
     - clock tree and repair
     - 0.379
     - 0
     - 0.100
     - \-
     - \-
     - 446,221 um2, 67.1%
   * - `005 <005-channel-scan-and-outline.rst>`_
     - channel
     - scan stitching and detailed placement on the widened outline
     - 0.229
     - 0
     - -0.671 (no hold repair yet)
     - \-
     - \-
     - 478,624 um2, 59.2%
   * - `006 <006-channel-clock-tree.rst>`_
     - channel
     - clock tree with early SRAMs, repair
     - 0.505
     - 0
     - 0.100
     - \-
     - \-
     - 490,302 um2, 60.6%
   * - `007 <007-channel-first-route.rst>`_
     - channel
     - routed, filled, streamed, views
     - 0.491 (sign-off)
     - 0
     - 0.092 (sign-off)
     - 25 tracks over the cut capacity, none over the tracks
     - 0
     - 425,896 um2, 61.6%
   * - `101 <101-top-first-synthesis.rst>`_
     - top
     - synthesis
     - 0.14 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 369,027 um2, 22,677 cells
   * - `102 <102-top-outline.rst>`_
     - top
     - floorplan and grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7.073 mm2 die, 3,765.12 x 1,878.66 um
   * - `103 <103-top-first-route.rst>`_
     - top
     - placement
     - 0.007 (core_clk), 1.204 (fab_clk)
     - 0
     - -0.397 (no hold repair yet)
     - \-
     - \-
     - 458,921 um2, 59.7%
   * - `103 <103-top-first-route.rst>`_
     - top
     - routed, repaired on routes, filled, streamed
     - 0.156 (sign-off)
     - 0
     - 0.107 (sign-off)
     - 4,469 tracks over the cut capacity, none over the tracks
     - 0
     - 491,196 um2, 63.9%
   * - `010 <010-butterflies.rst>`_
     - channel
     - synthesis at one and two butterflies
     - 0.04 and 0.01 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 22,498 and 28,228 cells
   * - `104 <104-top-outline-under-7.rst>`_
     - top
     - routed, repaired on routes, filled, streamed
     - 0.319 (flow)
     - 0
     - 0.139 (flow)
     - \-
     - 0
     - 6.965 mm2 die, 64.2%
   * - `011 <011-channel-signoff.rst>`_
     - channel
     - whole sign-off, SIGNOFF PASS
     - 0.455 (sign-off)
     - 0
     - 0.093 (sign-off)
     - \-
     - 0
     - 424,078 um2, 61.4%
   * - `012 <012-channel-signoff-bench.rst>`_
     - channel
     - whole sign-off with the extended bench, SIGNOFF PASS
     - 0.455 (sign-off)
     - 0
     - 0.093 (sign-off)
     - \-
     - 0
     - 424,078 um2, 61.4%
   * - `105 <105-idle-power.rst>`_
     - top
     - routed, power at the bench's windows
     - 0.379 (flow)
     - 0
     - 0.133 (flow)
     - \-
     - 0
     - idle 14.1%, single pair 27.5% of full load
   * - `106 <106-top-signoff.rst>`_
     - top
     - whole sign-off, stopped before its last checks
     - met (sign-off slack check)
     - 0
     - met (sign-off slack check)
     - \-
     - 0 router violations; DRC not reached
     - 6.965 mm2 die
   * - `107 <107-top-signoff-stalled.rst>`_
     - top
     - whole sign-off, stalled in the DRC check's partition comparison; other checks run on their own
     - 0.370 (sign-off)
     - 0
     - 0.123 (sign-off)
     - \-
     - 0 router violations; 0 kit DRC markers (stand-in); LVS not run
     - 6.965 mm2 die
   * - `108 <108-top-drc-alone.rst>`_
     - top
     - DRC check alone on the router-streamed GDS, stopped after 38 minutes in its view of the GDS
     - \-
     - \-
     - \-
     - \-
     - not reached
     - 6.965 mm2 die
   * - `109 <109-top-gds-structure.rst>`_
     - top
     - partition cell of the top's GDS against the partition's GDS: every shared kit cell merged two or three times
     - \-
     - \-
     - \-
     - \-
     - \-
     - 412 million flattened references
   * - `110 <110-top-klayout-stream.rst>`_
     - both
     - both levels streamed by KLayout; partition's whole run SIGNOFF PASS, top's DRC and LVS PASS in 7 minutes
     - 0.455 (sign-off, partition)
     - 0
     - 0.093 (sign-off, partition)
     - \-
     - DRC and LVS PASS at both levels
     - 7.0 million flattened references at the top
   * - `111 <111-top-signoff-12-minutes.rst>`_
     - top
     - whole sign-off on the KLayout stream, every check passed but the record (no row yet)
     - 0.370 (sign-off)
     - 0
     - 0.123 (sign-off)
     - \-
     - 0 router violations; DRC and LVS PASS
     - 483,880 um2 cells, 6.965 mm2 die
   * - `112 <112-top-array-naming.rst>`_
     - top
     - array bits named as the RTL reader names them, laid out again; whole sign-off with --record, SIGNOFF PASS
     - 0.299 (sign-off)
     - 0
     - 0.082 (sign-off)
     - \-
     - 0 router violations; DRC and LVS PASS
     - 485,778 um2 cells, 6.965 mm2 die
   * - `113 <113-release-bars.rst>`_
     - both
     - whole runs with the release bars, SIGNOFF PASS at both levels
     - 0.299 (sign-off, top)
     - 0
     - 0.082 (sign-off, top)
     - \-
     - DRC and LVS PASS at both levels
     - as run 112
   * - `114 <114-closing-run.rst>`_
     - both
     - make signoff from a clean checkout: both levels rebuilt, SIGNOFF PASS at both, project scripts passed
     - 0.299 (sign-off, top); 0.224 (flat)
     - 0
     - 0.082 (sign-off, top)
     - \-
     - DRC (extra rules included) and LVS PASS at both levels
     - 485,778 um2 cells at the top, 63.7%
   * - `115 <115-abort-restart.rst>`_
     - top
     - abort_restart fails on the frozen RTL; decoder hold after ABORT; whole runs with --record, SIGNOFF PASS at both levels
     - 0.391 (sign-off)
     - 0
     - 0.115 (sign-off)
     - \-
     - DRC (extra rules included) and LVS PASS at both levels
     - 484,334 um2 cells, 6.979 mm2 die
   * - `116 <116-release.rst>`_
     - both
     - make signoff with the release bars from a clean checkout of 6f90e25, make handoff: SIGNOFF PASS at both levels, project scripts and hand-off passed
     - 0.391 (sign-off, top); 0.394 (flat)
     - 0
     - 0.115 (sign-off, top)
     - \-
     - DRC and LVS PASS at both levels
     - 484,334 um2 cells at the top, 62.4%
   * - `117 <117-idle-clock-sinks.rst>`_
     - both
     - release 1.0's netlists read for the sinks of the ungated clock trees; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `118 <118-gated-memories.rst>`_
     - both
     - gated memories and port registers laid out at both levels; power, clock report; idle 6.6% of the full load
     - 0.408 (sign-off, partition); 0.223 (flat)
     - 0
     - 0.093 (sign-off, partition)
     - \-
     - not run
     - 432,604 um2 cells in the partition
   * - `119 <119-final-layouts.rst>`_
     - both
     - final layouts of release 1.1: whole runs with --record, project scripts, hand-off; partition SIGNOFF PASS, top FAIL (gate simulation, and checks started before the partition's run ended), mutants open; idle 6.5%
     - 0.408 (sign-off, partition); 0.409 (sign-off, top); 0.413 (flat)
     - 0
     - 0.093 (sign-off, partition); 0.090 (sign-off, top)
     - \-
     - partition DRC and LVS PASS; top not judged (see record)
     - 477,619 um2 cells at the top, 62.7%
   * - `120 <120-top-reset-net.rst>`_
     - top
     - core reset net held out of timing-driven placement: shift-mode setup worse, not taken
     - 0.451 (router's repair); 0.353 (flat)
     - 0
     - 0.119 (router's repair)
     - \-
     - not run
     - \-
   * - `121 <121-release.rst>`_
     - both
     - make -k signoff with the release bars from a clean checkout of 4448bbf, make handoff: partition SIGNOFF PASS, top FAIL on mutants, gate simulation and record
     - 0.409 (sign-off, top); 0.413 (flat)
     - 0
     - 0.090 (sign-off, top)
     - \-
     - DRC and LVS PASS at both levels
     - 477,619 um2 cells at the top, 62.7%
   * - `122 <122-clock-roots.rst>`_
     - top
     - clock tree: roots of both clock trees at their pins, load of each clock pin 11 to 13 fF
     - 0.434 (clock tree)
     - 0
     - 0.096 (clock tree)
     - \-
     - not run
     - \-
   * - `123 <123-reset-stages.rst>`_
     - both
     - clock gates open in reset, reset release stages: inside the partition synthesis gated 288 bits instead of 2,302; at the top, gate simulation 22 of 22
     - 0.382 (flat)
     - 0
     - 0.310 (flat)
     - \-
     - not run
     - \-
   * - `124 <124-reset-trees.rst>`_
     - both
     - reset nets of 64 clears and more built as trees: flat shift setup +3.791 ns
     - 0.377 (flat)
     - 0
     - 0.046 (flat, fast)
     - \-
     - not run
     - \-
   * - `125 <125-top-repair-margins.rst>`_
     - top
     - repair after the clock tree at 0.5 ns of setup and 0.15 ns of hold
     - 0.477 (sign-off); 0.378 (flat)
     - 0
     - 0.164 (sign-off); 0.108 (flat)
     - \-
     - not run
     - 494,631 um2 cells at the top, 64.9%
   * - `126 <126-drc-density-handoff.rst>`_
     - both
     - sign-off runs on the final layouts: partition SIGNOFF PASS, top every check but mutants (24 of 30); extra DRC rules 0 errors; density run once; HANDOFF PASS
     - 0.419 (sign-off, partition); 0.477 (sign-off, top)
     - 0
     - 0.108 (partition); 0.164 (top)
     - \-
     - DRC and LVS PASS at both levels, extra rules included
     - 428,013 um2 partition, 61.9%
   * - `127 <127-release.rst>`_
     - both
     - make -k signoff with the release bars from a clean checkout of a387d20, make handoff: partition SIGNOFF PASS, top FAIL on mutants only (24 of 30, pending)
     - 0.477 (sign-off, top); 0.378 (flat)
     - 0
     - 0.164 (sign-off, top); 0.108 (flat)
     - \-
     - DRC and LVS PASS at both levels; GDS the same as run 126
     - 494,631 um2 cells at the top, 64.9%
   * - `128 <128-core-clock-insertion.rst>`_
     - both
     - analysis of the routed layouts of runs 119 and 125: the core clock's insertion delay level by level
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `129 <129-core-trunk.rst>`_
     - top
     - clock tree with the own core trunk on the placement of run 125, not routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `130 <130-partition-tree-inverters.rst>`_
     - both
     - partition from the clock tree with inverters in its tree, top from synthesis with the core trunk, routed; ``fab_clk`` 0.28 ns late
     - 0.707 (flow, top); 0.501 (sign-off, partition)
     - 0
     - 0.168 (flow, top); 0.108 (sign-off, partition)
     - \-
     - 0 router violations
     - \-
   * - `131 <131-fabric-stem.rst>`_
     - top
     - clock tree with the fabric stem and inverters, routed; ``core_clk`` 2.086 ns mean at the slow corner
     - 0.621 (sign-off); 0.490 (flat)
     - 0
     - 0.148 (sign-off); 0.105 (flat)
     - \-
     - 0 router violations
     - 495,986 um2 cells at the top, 65.1%
   * - `132 <132-channel-spares.rst>`_
     - channel
     - 28 spare islands, rebuilt from placement to views; sign-off layout and logic groups (14 checks), DRC and LVS PASS
     - 0.451 (sign-off)
     - 0
     - 0.103 (sign-off)
     - \-
     - 0 (sign-off routing); DRC and LVS PASS
     - 436,066 um2, 63.1%
   * - `133 <133-top-spares.rst>`_
     - top
     - 35 spare islands, rebuilt from synthesis to GDS; sign-off layout and logic groups (14 checks), DRC and LVS PASS; flat timing, power ratios (idle 3.6% above release 1.2)
     - 0.454 (sign-off); 0.346 (flat)
     - 0
     - 0.157 (sign-off); 0.090 (flat)
     - \-
     - 0 (sign-off routing); DRC and LVS PASS
     - 502,529 um2 cells at the top, 65.9%
   * - `135 <135-reset-held-gates.rst>`_
     - both
     - synthesis to final layout with synthesis's gates over cleared registers held open in reset through one shared term; random-start reset check PASS (FAIL on release 1.2); sign-off gatesim, equiv, rtl, structure, crossings, size PASS at both levels; idle power 4.8% over release 1.2
     - 0.497 (flow, partition); 0.662 (flow, top)
     - 0
     - 0.115 (flow, partition); 0.167 (flow, top)
     - \-
     - 0 router violations at both levels
     - \-
   * - `136 <136-forced-open-terms.rst>`_
     - both
     - synthesis to final layout with a forced-open term beside each gate; partition's ungated tree 22 buffers; power within 2% of release 1.2 (idle 5.247 mW); random-start reset check, equivalence, four-state and scan checks PASS
     - 0.494 (flow, partition); 0.579 (flow, top)
     - 0
     - 0.106 (flow, partition); 0.167 (flow, top)
     - \-
     - 0 router violations at both levels
     - \-
   * - `137 <137-top-window-rules.rst>`_
     - both
     - mutant proofs only: window rules proved at the top with the partitions as boxes; top 23 undecided after 1,411 s; top 30 proved under the input rules with a new rule on bin requests (undecided at the top), its access check only once
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `138 <138-channel-metal-only-trial.rst>`_
     - channel
     - metal-only change on a copy of the spares branch's final layout (trial): two spare inverters for one buffer, 4 nets routed again, no other net moved, base layers the same, netlist proved equal to the start
     - 0.451 (sign-off, as the start)
     - 0
     - 0.103 (sign-off, as the start)
     - \-
     - 0; DRC (extra rules included) and LVS PASS
     - cells as in the start, none added, removed or moved
   * - `139 <139-top-metal-only-trial.rst>`_
     - top
     - metal-only change on a copy of the spares branch's final layout (trial): two spare inverters for one buffer, 4 nets routed again, no other net moved, base layers the same, netlist proved equal to the start
     - 0.454 (sign-off, as the start)
     - 0
     - 0.157 (sign-off, as the start)
     - \-
     - 0 (router); DRC and LVS fail only inside the partitions, which the trial's configuration had no sign-off of
     - cells as in the start, none added, removed or moved
   * - `140 <140-top-mutants-patience.rst>`_
     - top
     - sign-off mutants alone at a patience of 20: 24 of 30 as at 4 and 10, the proofs and set-aside analyses of the survivors held at the same CPU limits
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `141 <141-integrated-layouts.rst>`_
     - both
     - release 1.3 layouts from synthesis with spares, core trunk and held-open gates; partition whole sign-off PASS, top record groups, project checks; ``core_clk`` 2.125 ns mean
     - 0.436 (sign-off, partition); 0.555 (sign-off, top); 0.350 (flat)
     - 0
     - 0.088 (sign-off, partition); 0.114 (sign-off, top); 0.091 (flat)
     - \-
     - 0 router violations; partition DRC and LVS PASS
     - 437,911 um2, 63.4%; 501,760 um2 at the top, 65.9%
   * - `142 <142-release.rst>`_
     - both
     - make -k signoff with the release bars from a clean checkout of 4a513b0's tree, make handoff: partition SIGNOFF PASS, top FAIL on mutants only (24 of 30, pending as a fault of the command), HANDOFF PASS
     - 0.436 (sign-off, partition); 0.555 (sign-off, top); 0.350 (flat)
     - 0
     - 0.088 (sign-off, partition); 0.114 (sign-off, top); 0.091 (flat)
     - \-
     - DRC with the extra rules and LVS PASS at both levels; GDS the same as run 141
     - 501,760 um2 cells at the top, 65.9%
   * - `143 <143-metal-only-trial-release13.rst>`_
     - both
     - metal-only change on scratch copies of release 1.3's layouts: two spare inverters for one buffer at each level, 4 nets routed again, no other net moved, base layers the same, netlists proved equal to their starts
     - 0.532 (flow, partition); 0.547 (flow, top), as the start
     - 0
     - 0.114 (flow, partition); 0.142 (flow, top), as the start
     - \-
     - 0 router violations
     - cells as in the start, none added, removed or moved
   * - `144 <144-fire-low-first-route.rst>`_
     - top
     - FIRE_LOW from spares on release 1.3's top, first route: 30 nets routed again, the router moved four neighbours and the second antenna pass cured one of them; frozen layers misread
     - 0.547 (flow)
     - 0
     - 0.142 (flow)
     - \-
     - 0 router violations
     - cells as in release 1.3, none added, removed, moved or resized
   * - `145 <145-fire-low-bench.rst>`_
     - top
     - FIRE_LOW testbench patch: 12 of 12 runs pass on the patched RTL; the four changed runs fail on release 1.3's RTL and release 1.3's bench passes on the patched RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `146 <146-fire-low-function.rst>`_
     - top
     - coverage and mutants of the FIRE_LOW design: lines 99.66%, branches 97.96%, mutants 23 of 30 and 19 of 20, none drawn in the new logic
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `147 <147-fire-low-held-route.rst>`_
     - top
     - the same change with untouched wiring held: no neighbour moved, payload bit 3 paths 0.9 ns slower
     - +0.133 (sign-off)
     - 0
     - +0.114 (sign-off)
     - \-
     - 0 router violations
     - as in release 1.3
   * - `148 <148-fire-low-by-the-buffers.rst>`_
     - top
     - buffers on payload bit 3 and FIRE_LOW, exclusive ORs by the output buffers: 714 unchanged endpoints moved by coupling to the core trunk
     - +0.553 (sign-off)
     - 0
     - +0.115 (sign-off)
     - \-
     - 0 router violations
     - as in release 1.3
   * - `149 <149-fire-low-below-the-trunk.rst>`_
     - top
     - changed nets on Metal2 to Metal4: 76 unchanged endpoints moved, by the old route of a fire flop's net
     - +0.555 (sign-off)
     - 0
     - +0.114 (sign-off)
     - \-
     - 0 router violations
     - as in release 1.3
   * - `150 <150-fire-low-after-the-buffers.rst>`_
     - top
     - exclusive ORs after the output buffers: 12 unchanged endpoints moved, ports without a buffer
     - +0.555 (sign-off)
     - 0
     - +0.114 (sign-off)
     - \-
     - 0 router violations
     - as in release 1.3
   * - `151 <151-fire-low-final-change.rst>`_
     - top
     - release 1.4's change: 16 spares, 36 nets routed on Metal2 to Metal4, no other net moved, base layers the same, equal to the patched RTL; 12 unchanged endpoints moved by coupling
     - +0.555 (sign-off)
     - 0
     - +0.114 (sign-off)
     - \-
     - 0 router violations
     - as in release 1.3, none added, removed, moved or resized
   * - `152 <152-top-mutants-command-1.6d.rst>`_
     - top
     - release 1.3's top mutants with the command's version 1.6d: 24 of 30 again, the same survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `153 <153-fire-low-signoff.rst>`_
     - top
     - whole sign-off of the changed top: 30 checks pass, mutants 23 of 30 open as a fault of the command, record row added; HANDOFF PASS with 40 checks; abstract pins identical to release 1.3's
     - +0.555 (sign-off)
     - 0
     - +0.114 (sign-off)
     - \-
     - 0, DRC and LVS PASS
     - 501,760 um2 of cells, as in release 1.3
   * - `154 <154-release-1.4.rst>`_
     - both
     - release run of release 1.4 from a clean clone: partition SIGNOFF PASS (30 checks), changed top FAIL on mutants only (31 passed, after the record row was completed), every project check but the listed slack miss, HANDOFF PASS with 40 checks, abstract pins identical to release 1.3's
     - +0.436 (partition); +0.555 (top), sign-off
     - 0
     - +0.088 (partition); +0.114 (top), sign-off
     - \-
     - 0, DRC and LVS PASS at both levels
     - partition as release 1.3; top cells as release 1.3, 16 spares used
   * - `155 <155-idle-inputs-release14.rst>`_
     - top
     - release 1.4's layout, idle with the converter inputs switching: +4.489 mW with every bit, +0.974 mW with the four low bits, two thirds in the trigger's comparators ahead of the input registers
     - \-
     - \-
     - \-
     - \-
     - \-
     - as release 1.4
   * - `156 <156-trigger-behind-registers.rst>`_
     - top
     - trigger behind the input registers, two layouts to the final stage: the first lost an SRAM read path whose clock lead the tree builder left out, the second leads each top SRAM by at least 0.30 ns; idle rise 0.965 / 0.323 mW
     - +0.777 (sign-off, second layout; +0.461 first)
     - 0
     - +0.154 (sign-off)
     - \-
     - 0 router violations
     - 21,829 cells synthesized
   * - `157 <157-release15-layouts.rst>`_
     - both
     - release 1.5's layouts with run 160's fabric synchronizer and tree estimates: partition SIGNOFF PASS, top OPEN on mutants only (24 of 30), every project check passes, HANDOFF PASS, abstract pins as release 1.4's
     - +0.702 (top, sign-off)
     - 0
     - +0.156 (top, sign-off)
     - \-
     - 0, DRC and LVS PASS
     - 482,108 um2 of top cells, 21,832 synthesized
   * - `158 <158-release-1.5.rst>`_
     - both
     - release runs of release 1.5 from clean clones of 35c21d8 and of the release commit: partition SIGNOFF PASS (30 checks), top FAIL on mutants only (30 passed, 24 of 30), every project check, HANDOFF PASS with 40 checks, abstract pins identical to release 1.4's
     - +0.436 (partition); +0.702 (top), sign-off
     - 0
     - +0.088 (partition); +0.156 (top), sign-off
     - \-
     - 0, DRC and LVS PASS at both levels
     - partition as release 1.3; top 482,108 um2 of cells
   * - `160 <160-fabric-clock-skew.rst>`_
     - top
     - from synthesis with the folded RTL, the fabric reset synchronizer placed among its clears and the clock tree built on the extraction rules' estimates; ``fab_clk`` skew 0.051 ns at the slow corner against 0.072 ns with the flow unchanged (0.115 ns in release 1.3)
     - +0.410 (sign-off)
     - 0
     - +0.149 (sign-off)
     - \-
     - 0 router violations
     - 496,525 um2 of cells at the top, 65.2%
   * - `161 <161-density-antenna-reset-release13.rst>`_
     - both
     - checks of release 1.3's final layouts: density PASS at both levels, every maximum met and 9 (partition) and 10 (top) minimums left to the chip's fill; stricter antenna copy PASS with no marker at the top; core_rst_n to pulse_fire 3.824 to 4.562 ns slow, 1.437 to 1.713 ns fast
     - \-
     - \-
     - \-
     - \-
     - 0 density maximums missed, 0 antenna markers
     - \-
   * - `162 <162-fabric-reset-write.rst>`_
     - top
     - fabric reset after each fabric cycle of a CONTROL write that changes FIRE_LOW, at 25 core phases: 900 cases as the specification's rule decides, six faulty inputs fail
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `163 <163-stream-mends-layout.rst>`_
     - top
     - the three stream mends laid out twice to the final stage: the first flag took the reset synchronizer's bypass, failed shift setup at ``cmd_ready`` by 3.887 ns and reached it 3.613 ns after ``core_rst_n``; the second, without the bypass and placed at the pin, 1.303 ns
     - +0.691 (sign-off, second layout)
     - 0
     - +0.139 (sign-off)
     - \-
     - 0 router violations
     - 21,795 cells synthesized
   * - `164 <164-stream-mends-signoff.rst>`_
     - both
     - whole sign-off of the partition (SIGNOFF PASS) and twice of the top (record and mutants, then OPEN on mutants only with the new record row, 23 of 30 in both), every project check, the stream cases, HANDOFF PASS, abstract pins as release 1.4's
     - +0.691 (top, sign-off)
     - 0
     - +0.139 (top, sign-off)
     - \-
     - 0, DRC and LVS PASS
     - 485,350 um2 of top cells, 21,787 synthesized
   * - `165 <165-release-1.6.rst>`_
     - both
     - release run of release 1.6 from a clean clone of 1274743: partition SIGNOFF PASS (30 checks), top FAIL on mutants only (30 passed, 23 of 30), every project check with the stream cases, HANDOFF PASS with 40 checks, abstract pins identical to release 1.4's; CI passed beside it in 48 minutes
     - +0.436 (partition); +0.691 (top), sign-off
     - 0
     - +0.088 (partition); +0.139 (top), sign-off
     - \-
     - 0, DRC and LVS PASS at both levels
     - partition as release 1.3; top 485,350 um2 of cells
   * - `166 <166-result-taken-layout.rst>`_
     - top
     - the last-word flag laid out three times: wired straight to the command port flag, ``cmd_ready`` fell 2.152 ns after ``core_rst_n``; a buffer for the far loads at placement moved ``core_clk``'s mean to 2.145 ns; put in after the tree, 1.535 ns and a mean of 2.132 ns; a repair-on-routes step then turned two far converter ports' delay cells into buffers (worst input setup +1.929 to +2.128 ns)
     - +0.753 (flow, after repair on routes)
     - 0
     - +0.150 (flow)
     - \-
     - 0 router violations
     - 21,818 cells synthesized
   * - `167 <167-result-taken-signoff.rst>`_
     - top
     - whole sign-off of the new top for the record: mutants 23 of 30 open as a fault of the command, levels failed on a copied partition report from before the RTL change, record row renewed
     - +0.751 (sign-off)
     - 0
     - +0.130 (sign-off)
     - \-
     - 0, DRC and LVS PASS
     - 485,274 um2 of top cells
   * - `168 <168-release-1.7.rst>`_
     - both
     - release run of release 1.7 from clean clones of 138661c, 2eb0b78 and ba8f350: partition SIGNOFF PASS (30 checks), top FAIL on mutants only (30 passed, 23 of 30), every project check with the stream cases, ``core_clk`` mean 2.132 ns, HANDOFF PASS with 40 checks, abstract pins identical to release 1.4's; CI passed beside it in 51 minutes
     - +0.436 (partition); +0.751 (top), sign-off
     - 0
     - +0.088 (partition); +0.130 (top), sign-off
     - \-
     - 0, DRC and LVS PASS at both levels
     - partition as release 1.3; top 485,274 um2 of cells
