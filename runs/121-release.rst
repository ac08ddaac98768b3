121 Release run of 1.1: make signoff with the release bars from a clean checkout
==============================================================================

We cloned commit ``4448bbf`` beside the project, with ``build`` as a link to
an empty folder, and ran::

    make -k signoff SIGNOFF_FLAGS=--release THREADS=4 && make handoff THREADS=4

``-k`` lets the project's scripts run after the top's sign-off fails. Both
levels were rebuilt from the RTL. The partition passed the release bars.
The top failed on its two pending items and on its record, because the
checkout held release 1.0's figures for the top, and the synthesized cell
count moved by more than 2% (run 119 committed its record afterwards):

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 704 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 644 s
   PASS  power        4 of 4 items passed, 595 s
   PASS  ir           2 of 2 items passed, 698 s
   FAIL  gatesim      14 of 22 items passed, 879 s
         fail synth/test=workload: fails from seed1: ... xta_transform.sv:576 ... [open: tool: ...]
   FAIL  mutants      1 of 2 items passed, 1074 s
         fail all: 83.333 % (at least 85), 25 of 30 caught ... [open: 25 of 30 caught against 26 ...]
   FAIL  record       23 of 24 items passed, 0 s
         fail synth_cells: 22589, recorded as 23188 (within 464)
   SIGNOFF FAIL xta_top (not signed off): 28 passed; failed: mutants, gatesim, record; not applicable: frozen, rebuilt, faults

The release bars show pending rows as failures with their reason. Both
rows matched their items, so outside a release the top reads SIGNOFF OPEN
apart from the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func / shift, slow corner (ns)
     - +0.408 / +20.506
     - +0.409 / +2.671
   * - hold, worst corner (ns)
     - +0.093
     - +0.090
   * - power at the full-load window (mW)
     - 43.29
     - 178.56 with the partitions
   * - IR drop, ``VDD`` / ``VSS``
     - 0.060% / 0.043%
     - 0.413% / 0.474%
   * - synthesized cells
     - 22,495
     - 22,589

The project's scripts and the hand-off:

.. code-block:: text

   PASS  utilization  62.6% (cells 432604 um2 over core 1366479 um2 ...)
   PASS  utilization  62.7% (cells 477619 um2 over core 1143827 um2 ...)
   PASS  tm2_spacing  0 places under 5 um over more than 50 um of run, 62 TopMetal2 shapes ...
   SCAN PASS  20 chains of 746, 747, 747, 747, ..., 1100, 1100, 1100, 686 flops
   FOURSTATE PASS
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

The whole run took 77 minutes 43 seconds, and ``make -k signoff`` ended
with status 2 for the top's sign-off. Every figure equals that of run 119
on the same design files.

Not run: the kit's extra DRC rules and its density rules.
