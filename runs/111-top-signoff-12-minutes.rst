111 Top, whole sign-off on the KLayout stream in 12 minutes
==========================================================

With both levels streamed by KLayout (run 110) and the partition's whole run
passing on its new GDS, the top's whole run was started at commit
``679e44c``, with the partition's DRC and LVS report in
``build/signoff/xta_channel``::

    signoff run signoff/xta_top.toml -j 8 --out build/signoff/xta_top

It ended after 11 minutes 54 seconds. Every check passed except the record,
since ``runs/signoff.csv`` had no row for the top yet:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 321 s
   PASS  drc          3 of 3 items passed, 458 s
   PASS  lvs          11 of 11 items passed, 478 s
   PASS  rtl          7 of 7 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 710 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for xta_top: run once with --record, and commit it
   SIGNOFF FAIL xta_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Time of each check
------------------

The checks run side by side, so each time is when its verdict came,
counted from the start of the run. A check listed at a few seconds had its
inputs ready from an earlier one.

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict after (s)
   * - lock, design, size, structure
     - 0 to 15
   * - placement, antenna, grid, crossings, bench
     - 39 to 54
   * - equiv, parasitics, corners, slack, electrical
     - 76 to 81
   * - macros, coverage, clocks, constrained, exceptions, sdc
     - 143 to 146
   * - routing
     - 283
   * - gatesim
     - 321
   * - power
     - 330
   * - ir
     - 441
   * - drc, lvs
     - 458, 478
   * - rtl
     - 700
   * - mutants
     - 710

Why gate simulation had taken four hours
----------------------------------------

In run 107 gate simulation gave its verdict after 4 hours 5 minutes, and
in a run of its own with power, IR, mutants and RTL beside it after 222 s.
Its bench runs and the simulator's mode are the same in all three runs.
The difference is the DRC check beside it: run 108 shows that check
spending its time in one long call into KLayout that holds Python's global
lock, and every other check's thread, gate simulation's included, waits for
that lock between the steps it starts. With the new stream that call takes
under four minutes, and gate simulation ends at 321 s.

The RTL comparison still had the three window-flag registers listed under
``[[retimed]]`` in this run; run 112 removes them.
