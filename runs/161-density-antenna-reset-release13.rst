161 Density, stricter antenna deck and reset-to-fire delay on release 1.3
=========================================================================

The three new checks of the final layouts were run in the checks build on
release 1.3's layouts, the partition's GDS ``2998e41e`` and the top's
``d6209c34`` as released (run 142), with the targets as committed in
``b196ebf``. The top's density run started before the time-out got its
minute of grace for a kill, which changes nothing in a run that ends.
Release 1.5 lays the top out again, so every figure here is release 1.3's
until the same targets run on release 1.5's top.

.. code-block:: text

   make -f scripts/checks.mk density-channel DENSITY_THREADS=3     3.5 minutes
   make -f scripts/checks.mk density-top DENSITY_THREADS=3         15.0 minutes
   make -f scripts/checks.mk antenna-strict-top                    17.3 minutes, one thread
   make -f scripts/checks.mk reset-to-fire                         45 seconds, both corners
   CHECKS_OUT=build/checks_all tests/cases/checks/run_bad_inputs.sh   4.3 minutes

Each of the three runs well under 25 minutes, so they join ``make
project-checks``. The density runs shared the machine with the antenna run,
three threads against one.

Density
-------

Both levels pass. Every maximum holds, and only the minimums that the
integration notes leave to the chip's fill are missed:

.. code-block:: text

   M5.j       Metal5     global min                   35.00%  7.71%                      missed, left to the chip's fill
   M5Fil.h    Metal5     800 um window min            25.00%  36 windows, lowest 2.79%   missed, left to the chip's fill
   TM2.c      TopMetal2  global min                   25.00%  32.94%                     pass
   PASS density xta_top: every maximum met, 10 minimums left to the chip's fill (M1.j M2.j M3.j M4.j M5.j M2Fil.h M3Fil.h M4Fil.h M5Fil.h TM1.c)
   PASS density xta_channel: every maximum met, 9 minimums left to the chip's fill (M1.j M2.j M3.j M4.j M5.j M2Fil.h M5Fil.h TM1.c TM2.c)

.. list-table:: Global density, release 1.2 (run 126) and release 1.3 (this run)
   :header-rows: 1

   * - Layer
     - Partition, 126
     - Partition, 161
     - Top, 126
     - Top, 161
   * - Metal1
     - 32.5%
     - 32.7%
     - 31.1%
     - 31.3%
   * - Metal2
     - 24.4%
     - 24.4%
     - 22.3%
     - 22.2%
   * - Metal5
     - 4.7%
     - 4.8%
     - 7.6%
     - 7.7%
   * - TopMetal1
     - 9.7%
     - 9.7%
     - 11.8%
     - 11.5%

The windows that miss 25% are the same in number as in run 126 at both
levels. A copy of 1,000 um of stripes with Metal3 at 94% fails on M3.k and
M3Fil.k, where the same layout with Metal3 at 45% passes every rule.

Stricter antenna deck
---------------------

The first run of the top was stopped after 9 minutes: KLayout resolves a
relative report path against the layout's own folder, which here has no
``build`` below it, so the report could not have been written. The target
now passes absolute paths, and the run was made again with the fourth
edit, which keeps the kit's diode flag.

.. code-block:: text

   PASS antenna_strict: 0 markers, 0 gates: 0 stand (worst ratio 0.0), 0 fail

No net of the top reaches ratio 200 under the stricter counting. To see how
close they come, the same copy was run once more by hand with the default
rule value of Ant.b set to 100 (``-rd drc_json_default``, a build-folder
copy of the kit's rule values). It marked 1,184 gate shapes, highest 199.5
in the top's strip and 198.7 inside the partition. The 34 shapes on nets
from the top into a partition reach 177.1, and the 67 on nets from the
block's input pins, which have no diode, reach 185.5. The breakdown is in
the integration notes, section Antennas at the partition edge. A gate on a
136 um Metal1 line (ratio 210) stands where a diode joins it through Metal2
and fails without one, and a 300 um line (ratio 462) fails.

Reset to the fire strobe
------------------------

.. code-block:: text

   slow  slow_1p08V_125C pulse_fire[1]  earliest   4.114 latest   4.562 ns  3 clear arcs, last u_sequencer.pulse_fire[1]$_DFF_PP0_
   fast  fast_1p32V_m40C pulse_fire[2]  earliest   1.437 latest   1.593 ns  3 clear arcs, last u_sequencer.pulse_fire[2]$_DFF_PP0_
   FAIL: reset_to_fire slow_1p08V_125C found no path for earliest pulse_fire[2], latest pulse_fire[2] (reports in build/checks_all/reset_fire_tied/slow)

Every path passes the synchronizer's second stage, the reset stage and the
fire flop by their clear arcs. With the constraints read as they stand the
timer found no earliest path, because the false hold path from
``core_rst_n`` prunes it, and it judged the latest against the reset's
bound of 7.8 ns less the 3.1 ns output budget. The script therefore takes
both exceptions off ``core_rst_n`` after the constraints are read.

.. list-table:: Delay from core_rst_n to pulse_fire, worst bit (ns)
   :header-rows: 1

   * - Layout
     - Earliest, slow
     - Latest, slow
     - Earliest, fast
     - Latest, fast
   * - release 1.4, run 151, flow's timer
     - not timed
     - 4.9
     - not timed
     - 2.0
   * - release 1.3, this run
     - 3.824
     - 4.562
     - 1.437
     - 1.713

Release 1.3 has no inversion between the fire flops and the pins, so its
latest figure lies below release 1.4's.

Not run or not shown
--------------------

* None of the three checks has run on release 1.5's top, which is not yet
  laid out.
* ``make project-checks`` was not run as a whole. Only the new targets and
  the bad-input script ran.
* The density deck gives a window's density only where the window misses
  its limit, so a window rule that passes has no figure.
* The reset delay was timed with the partition's timing views, not its
  netlist. Every path found lies in the top.
* The bad inputs show the density check failing on maximums, the antenna
  check on metal markers and the reset check on a bit without a path. The
  other branches of each (an unreadable report line or marker, a via
  marker, a deck that crashes or runs out of time, a rule that did not run)
  were not shown on a bad input. A missing layout, netlist or timing view
  was seen to fail each target by hand.
