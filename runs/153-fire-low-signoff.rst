153 Sign-off of the changed top
===============================

The changed top of run 151 was run through its own sign-off configuration
as a whole, in the work build, with the partition's whole run of the
release run of release 1.3 (run 142) copied beside it, since the partition
and its GDS are the same:

.. code-block:: text

   signoff run signoff/xta_top_fire_low.toml -j 8 --out build/signoff/xta_top_fire_low
   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc, lvs, decks, gatesim 24 of 24, power, ir, slack, electrical ...
   OPEN  mutants      1 of 2 items passed, 1637 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL xta_top_fire_low (not signed off): 30 passed; failed: record; open: mutants

The record check failed because ``runs/signoff.csv`` had no row for the new
configuration. A run of the record groups with ``--record`` wrote its 21
figures, which are committed. The mutant draw is release 1.3's, with survivor
11 kept where the command had set it aside on release 1.3's top (runs 140 and
152); the pending list gives it as a fault of the command.

In the same build, ``make handoff`` gave HANDOFF PASS with 40 checks for the
changed top, and ``make check-fire-low-lef`` found the 313 pins and 497
shapes of the abstract identical to release 1.3's, with both faulty copies
of the abstract failing the comparison. The timing views differ in the arcs
to ``pulse_fire``:

.. list-table:: Clock-to-output of the views at the smallest slew and load, rising output
   :header-rows: 1

   * - Arc
     - Release 1.3, slow
     - Release 1.4, slow
     - Release 1.3, fast
     - Release 1.4, fast
   * - ``core_clk`` to ``pulse_fire[0]``
     - 3.348 ns
     - 3.765 ns
     - 1.400 ns
     - 1.568 ns
   * - ``core_clk`` to ``pulse_fire[3]``
     - 3.265 ns
     - 3.966 ns
     - 1.366 ns
     - 1.638 ns
   * - ``core_clk`` to ``pulse_phase``
     - 3.040 ns
     - 3.047 ns
     - 1.295 ns
     - 1.298 ns

``make check-fire-low-slack`` compared every endpoint's slack with release
1.3's in both modes at both corners and failed on the 12 endpoints of run
151 (the listed miss). The script passed on release 1.3's slacks compared
with themselves, failed when given no changed nets, and failed on a report
without slack lines.
