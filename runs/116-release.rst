116 Release run: make signoff with the release bars from a clean checkout
========================================================================

We cloned commit ``6f90e25`` (the decoder hold of run 115) beside the
project and ran::

    make signoff SIGNOFF_FLAGS=--release && make handoff && make handoff-cases

Both levels were rebuilt from the RTL, with the same GDS, DEF and netlists
as the main build. The partition passed the release bars. The top failed
only its record, because ``runs/signoff.csv`` still held run 112's figures:

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       23 of 24 items passed, 0 s
         fail excepted_endpoints: 3090, recorded as 3080 (within 0.02)
   SIGNOFF FAIL xta_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

A release may not write the record, so both levels' whole runs were made
again with ``--record`` in the main build (run 115) and the figures were
committed (``2e1e7f1``, which changes only records and documents). The
clone took that commit, and the rest ran in it::

    signoff run signoff/xta_top.toml -j 8 --release --out build/signoff/xta_top
    make project-checks && make handoff && make handoff-cases

.. code-block:: text

   PASS  drc          3 of 3 items passed, 474 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 737 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS xta_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's release run took 12 minutes 22 seconds. The project's scripts
passed:

.. code-block:: text

   PASS  utilization  61.4% (cells 424078 um2 over core 1366479 um2 ...)
   PASS  utilization  62.4% (cells 484334 um2 over core 1157776 um2 ...)
   PASS  tm2_spacing  0 places under 5 um over more than 50 um of run, 62 TopMetal2 shapes ...
   SCAN PASS  20 chains of 746, 747, 747, 747, ..., 1100, 1100, 1100, 686 flops
   FOURSTATE PASS
   PASS  idle / full load = 14.1% (at most 15%)
   PASS  single / full load = 27.7% (at most 35%)
   IR MAP DONE  xta_channel worst 0.062%
   IR MAP DONE  xta_top worst 0.454%
   Verdict: EQUIVALENT (exit 0) ... (partition and top)
   func  slow_1p08V_125C setup   0.394 hold   0.249
   func  fast_1p32V_m40C setup   2.594 hold   0.103
   shift slow_1p08V_125C setup   2.503 hold   0.249
   shift fast_1p32V_m40C setup   5.749 hold   0.103
   MUTANT PROOFS PASS: capture_phase_reset transform_write_select twiddle_hold_bit twiddle_load_always
   HANDOFF PASS: 20 checks

``make handoff-cases`` showed every hand-off check failing on its bad input.
The kit's extra DRC rules, which the release bars leave out at this size,
passed in the top's whole run of run 115. The transform's write-select proof
ended in the induction after the equivalence tool's budget ran out, as
before.
