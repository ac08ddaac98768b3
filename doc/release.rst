Sandomierz-XTA release 1.0
==========================

Release 1.0 delivers the Sandomierz-XTA block, ``xta_top``, with its four
copies of the hardened channel partition ``xta_channel``. The design is the
RTL frozen at commit ``75e171e`` with one change since, the command
decoder's hold after ABORT. The layouts, views and figures come from the
release run (run 116): ``make signoff SIGNOFF_FLAGS=--release``, ``make
handoff`` and ``make handoff-cases`` from a clean checkout of commit
``6f90e25``, with the run records of commit ``2e1e7f1``. The release commit
differs from those only in run records and documents.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with the release bars
     - Main figures
   * - ``xta_channel``
     - SIGNOFF PASS, 30 checks
     - setup +0.455 ns, hold +0.093 ns, 22,493 cells, 900.00 x 1,542.24 um
   * - ``xta_top``
     - SIGNOFF PASS, 31 checks
     - setup +0.391 ns, hold +0.115 ns, 23,188 cells, 3,699.84 x 1,886.22 um

The pending list is empty, and every project script passed in the same run:
floorplan, scan and TopMetal2 checks, scan shift and four-state
simulations, power ratios (idle 14.1%, single pair 27.7% of the full
load), IR maps, equivalence of both routed netlists, flat timing (setup
+0.394 ns, hold +0.103 ns) and the mutant proofs. The README gives every
target with its figure, and ``runs/`` the record of each run.

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/xta_top``
and ``build/handoff/xta_channel`` and reads each one back with the tool that
will use it (20 checks).

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing models, functional mode, one session a corner
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
   * - routed netlist without fill cells
     - ``LEVEL.v``
   * - parasitics, one file a corner
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``, ``LEVEL_fast_1p32V_m40C.spef``
   * - constraints by mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``

The integration notes give the pin map, supply hook-up, clocks, resets,
scan, keep-outs and what the chip must time flat. The power notes give the
power at idle, single pair and full load and the IR drop of each level.

Known limits
------------

* Idle power is 14.1% of the full load against 15%, and glitch power is not
  counted.
* The kit's density rules were not run, and the GDS has no metal fill. The
  release bars leave the kit's extra DRC rules out at this size. They passed
  in the top's whole run of run 115.
* Six mutant survivors have neither a test nor a proof (verification
  document, section Surviving mutants).
* The timing models carry the functional mode only. Shift mode across the
  partition boundary must be timed flat.
* The three SPEF files of a level hold the same nominal parasitics, since the
  kit gives one set of extraction rules.
* A command behind an ABORT is decoded 17 cycles later than it would
  otherwise be (interface document, section Where requests meet).
