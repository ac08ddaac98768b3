119 Final layouts of release 1.1: whole sign-off runs and project scripts
=======================================================================

After run 118 the top's configuration word became a register of its own in
each partition's block, without a reset (commit ``a9d0c72``), and the top's
repair on routes aims at 0.5 ns of setup slack. Both levels were laid out
again from that commit with four threads, and everything was measured on
those layouts::

    make layout-channel final-top THREADS=4
    signoff run signoff/xta_channel.toml -j 4 --record --out build/signoff/xta_channel
    signoff run signoff/xta_top.toml -j 6 --record --out build/signoff/xta_top
    make -j3 project-checks THREADS=4
    make clock-report power-idle-inputs
    make ir-work INTEGRATION_POWER=build/sim_checks/power/full_load.instances.tsv
    make handoff THREADS=4

The partition's layout is the one of run 118, stage for stage. The flow
gives the same result at four and six threads.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1729 s
   SIGNOFF PASS xta_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ERROR lvs          11 of 12 items passed, 593 s
           error inside/xta_channel: nothing shows that this macro is clean: ...
   FAIL  gatesim      14 of 22 items passed, 1613 s
   OPEN  mutants      1 of 2 items passed, 2373 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR drc          2 of 3 items passed, 13641 s
           error run: klayout exited with -9: no output; see .../drc/extra0.log
   SIGNOFF FAIL xta_top (not signed off): 25 passed; failed: gatesim, drc, lvs, levels; open: mutants; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
   * - setup, func (ns)
     - +0.455
     - +0.408
     - +0.391
     - +0.409
   * - setup, shift (ns)
     - +19.969
     - +20.506
     - +3.732
     - +2.671
   * - hold (ns)
     - +0.093
     - +0.093
     - +0.115
     - +0.090
   * - synthesized cells
     - 22,493
     - 22,495
     - 23,188
     - 22,589
   * - power at the full-load window (mW)
     - 43.06
     - 43.29
     - 179.26
     - 178.56 (run 121)
   * - mutants caught, all / control
     - 28 / 17 of 30 / 20
     - 28 / 16 of 30 / 20
     - 26 / 19 of 30 / 20
     - 25 / 19 of 30 / 20

The partition loses 0.047 ns of setup on the path from the ``bin_index``
port to ``bin_index_q``, whose clock now comes from the bin gate.

The top's whole run was started while the partition's own run was still
going, and it ran the kit's extra DRC rules beside other jobs. Three of its
failures come from that and not from the design. The LVS and level checks
found no finished run of the partition that had judged its GDS, and the
power and IR checks gave the partitions no power (5.40 mW for the whole
block). The machine ran out of memory with four extra-rule decks, the
regular deck and other runs at once, and killed one deck after 13,641 s.
The release run (run 121), in which the top follows the partition, passed
LVS, the level check, DRC with the release bars, power (178.56 mW) and IR
(0.474%). The kit's extra DRC rules were therefore not run to the end on
this layout; the five decks that ended found no error.

Two failures are the design's, and both are listed in ``signoff/pending``.

Mutants. The draw holds two survivors that release 1.0 did not have:
mutant 11 (``owner_transform`` never reset), which sign-off's prover
decided in release 1.0 and now leaves undecided, and mutant 28
(``bank_b_en`` never reset). Mutant 17 (bank 1's port B term of the memory
gate's enable) is set aside by sign-off's rule for unused reads. The
testbench is locked, so no test was added. A run of the mutants check alone
with ``patience`` raised from 4 to 10 and to 30 gave the same 25 of 30 in
590 s each, so the prover's budget does not follow that setting, and the
configuration keeps 4.

Gate simulation. From random start 1, and only on the synthesized top,
8 of the 11 bench runs stop on the transform's slot assertion in the second
partition, at 30.7 us, when that transform first starts. A trace of the
repeated run shows why:

.. code-block:: text

   0 ns        u_channel1 core_rst_n 0 (settled low at time zero, no falling edge)
   0-207 ns    u_gate_transform enable 0, gclk 0 (closed during the whole reset)
   207 ns      u_channel1 core_rst_n 1
   30,650 ns   u_transform token_valid 111110011011111, pass 0001 (the random start)

The reset reaches the partition through the top's reset synchronizer,
whose output starts at 0 in this start, so the simulator sees no falling
edge at the transform's registers. Their clock gate is closed while reset is
held, so no clock edge runs their reset either, and they leave reset with
their random values. The kit's flip-flop clears by level on ``RESET_B``,
as silicon does, so we take this as a limit of the simulation and list it
with a ``tool:`` reason. The other starts, and every start on the final
netlist, pass. The four-state simulations, in which every register starts
unknown and the reset's fall from X is an edge, pass on the RTL and on both
final netlists.

Project scripts
---------------

.. code-block:: text

   PASS  utilization  62.6% (cells 432604 um2 over core 1366479 um2 ...)
   PASS  utilization  62.7% (cells 477619 um2 over core 1143827 um2 ...)
   PASS  tm2_spacing  0 places under 5 um over more than 50 um of run, 62 TopMetal2 shapes ...
   PASS  scan         2987 of 2987 scan flops on the chains; chains by clock 4 core_clk
   FOURSTATE PASS
   PASS  idle / full load = 6.5% (at most 15%)
   PASS  single / full load = 21.4% (at most 35%)
   IR MAP DONE  xta_channel worst 0.060%
   IR MAP DONE  xta_top worst 0.454%
   Verdict: EQUIVALENT (exit 0) ... (partition and top)
   func  slow_1p08V_125C setup   0.413 hold   0.226
   func  fast_1p32V_m40C setup   2.652 hold   0.068
   shift slow_1p08V_125C setup   1.803 hold   0.226
   shift fast_1p32V_m40C setup   5.493 hold   0.068
   MUTANT PROOFS PASS: capture_phase_reset transform_write_select twiddle_hold_bit twiddle_load_always bank1_read_due owner_transform_reset
   HANDOFF PASS: 20 checks

Flat, the functional setup is 0.019 ns better than release 1.0 and hold
0.035 ns worse, within the 0.1 ns that this release may lose. Shift-mode
setup falls from +2.503 to +1.803 ns on the core reset's recovery path,
which run 120 looks into.

Power
-----

.. code-block:: text

   power     idle          5.854 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       19.230 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    89.738 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated

.. list-table:: Idle power by group, whole block (mW, typical corner)
   :header-rows: 1

   * - Group
     - Release 1.0 (run 116)
     - Run 118
     - This run
   * - clock network, ``core_clk``
     - 7.225
     - 3.505
     - 3.412
   * - clock network, ``fab_clk``
     - 0.485
     - 0.439
     - 0.493
   * - registers, ``core_clk``
     - 4.101
     - 1.132
     - 1.132
   * - registers, ``fab_clk``
     - 0.622
     - 0.692
     - 0.692
   * - combinational logic
     - 0.291
     - 0.091
     - 0.099
   * - leakage
     - 0.026
     - 0.027
     - 0.027
   * - standard cells
     - 12.750
     - 5.886
     - 5.854

.. list-table:: Targets
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - This run
   * - idle / full load
     - at most 10%
     - 14.1% (12.750 mW)
     - 6.5% (5.854 mW)
   * - single pair / full load
     - at most 27.7%
     - 27.7%
     - 21.4%
   * - full load
     - within 2% of 90.189 mW
     - 90.189 mW
     - 89.738 mW (-0.5%)

With the converter inputs switching at idle (``make power-idle-inputs``),
the idle figure rises to 6.873 mW (7.7%) with the four low bits of each lane
toggling and to 9.562 mW (10.7%) with every bit at 0.5 toggles a cycle. The
remote trigger's comparators take 57% and 64% of the rise:

.. code-block:: text

   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-11 of every lane
     idle 9.562 mW against the bench's 5.854 mW, +3.708 mW (+63.3%), idle / full load 10.7% against 6.5%
       comparators                                   2236 cells    2.389 mW   64.4%
   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-3 of every lane
     idle 6.873 mW against the bench's 5.854 mW, +1.019 mW (+17.4%), idle / full load 7.7% against 6.5%

Not run here: the kit's density rules, as in every run of this project.
