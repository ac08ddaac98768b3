114 Closing run: make signoff from a clean checkout, SIGNOFF PASS at both levels
================================================================================

We cloned commit ``f180f26`` beside the project and ran the sign-off target
with an empty build folder::

    git clone /work/main xta-close && cd xta-close && make signoff

It rebuilt both levels from the RTL to GDS, ran the sign-off command at the
partition and then at the top, and ran the project's own scripts. It took
63 minutes 15 seconds, and both GDS files came out byte for byte equal to
those of runs 110 and 112.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after (min)
     - Result
   * - partition, synthesis to GDS and views
     - 1
     - \-
   * - partition sign-off
     - 12.5
     - SIGNOFF PASS, 30 checks
   * - top, synthesis to GDS
     - 13.5
     - \-
   * - top sign-off, the kit's extra DRC rules included
     - 37
     - SIGNOFF PASS, 31 checks
   * - project scripts
     - 63
     - all passed

.. code-block:: text

   PASS  drc          3 of 3 items passed, 703 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  lvs          11 of 11 items passed, 454 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS xta_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's scripts, in the order they ran:

.. code-block:: text

   PASS  utilization  61.4% (cells 424078 um2 over core 1366479 um2 ...; band 57 to 67%)
   PASS  utilization  63.7% (cells 485778 um2 over core 1143827 um2 ...; band 57 to 67%)
   PASS  tm2_spacing  0 places under 5 um over more than 50 um of run, 62 TopMetal2 shapes ...
   SCAN PASS  20 chains of 746, 747, 747, 747, 746, ..., 1098, 1098, 1099, 686 flops
   FOURSTATE PASS
   PASS  idle / full load = 14.1% (at most 15%)
   PASS  single / full load = 27.7% (at most 35%)
   IR MAP DONE  xta_channel worst 0.062%
   IR MAP DONE  xta_top worst 0.441%
   Verdict: EQUIVALENT (exit 0) ... (partition and top)
   func  slow_1p08V_125C setup   0.224 hold   0.249
   func  fast_1p32V_m40C setup   2.607 hold   0.103
   shift slow_1p08V_125C setup   1.395 hold   0.249
   shift fast_1p32V_m40C setup   5.365 hold   0.103
   MUTANT PROOFS PASS: capture_phase_reset transform_write_select

The lock check compared the configurations with the locked limits and
passed at both levels. ``signoff/pending`` was empty. The mutant proofs of
this run are the first two; the read checks of survivors 16 and 102 joined
the target after it (commit ``a5b5d49``) and passed on their own. What the
run leaves open is listed in the README.
