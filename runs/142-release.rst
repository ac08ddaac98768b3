142 Release run of release 1.3
==============================

``make -k THREADS=4 signoff SIGNOFF_FLAGS=--release`` and then ``make
THREADS=4 handoff`` ran in a clean clone whose build folder started empty.
The clone was taken at ``2f3dd68``, whose tree (``bee79d9``) is that of
commit ``4a513b0`` on main, where only commit messages were reworded. Both
levels were built from synthesis to GDS, and the GDS of both levels came
out byte for byte the same as those of run 141, on which the metal-only
trial of run 143 was made:

.. code-block:: text

   2998e41e9140cd4c9e42...  xta_channel/6_final.gds
   d6209c3488e7d713f9aa...  xta_top/6_final.gds

Sign-off with the release bars:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 906 s
   FAIL  mutants      1 of 2 items passed, 1197 s
        fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside) [open: tool: ...]
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL xta_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Release 1.2 (run 127), partition / top
   * - setup, slow corner (ns)
     - +0.436
     - +0.555
     - +0.419 / +0.477
   * - shift setup, slow corner (ns)
     - +20.900
     - +3.786
     - +20.798 / +3.764
   * - hold, worst corner (ns)
     - +0.088
     - +0.114
     - +0.108 / +0.164
   * - synthesized cells
     - 22,548
     - 22,494
     - 22,542 / 22,488
   * - die (um)
     - 899.52 x 1,542.24
     - 3,697.92 x 1,882.44
     - 900.00 x 1,542.24 / 3,699.84 x 1,882.44
   * - power, full-load window (mW)
     - 43.10
     - 177.62
     - 43.06 / 177.54
   * - static IR drop
     - 0.055%
     - 0.47%
     - 0.060% / 0.47%
   * - lines / branches covered
     - 100% / 99.1%
     - 99.7% / 98.0%
     - the same
   * - mutants caught, all / control
     - 90.0% / 80.0%
     - 80.0% / 95.0%
     - the same
   * - gate simulation
     - 24 of 24
     - 24 of 24
     - the same
   * - router violations, DRC with the extra rules, LVS
     - 0, PASS, PASS
     - 0, PASS, PASS
     - the same

Top hold is 0.0504 ns below release 1.2's, 0.4 ps more than the 0.05 ns
that this release may lose. Its worst path is the converter input
``adc_pair0[26]`` into ``g_pair[0].word[26]`` at the fast corner, whose
clock arrives late against the mean arrival that the input budget counts
from, since the strip's registers arrive 0.10 ns after the partitions'
(run 141). The repair on routes keeps 0.106 ns there in the flow's own
figures, because more hold would cost setup at those ends. Partition hold
lost 0.020 ns and flat functional setup 0.028 ns, within the band.

Every project script of ``make signoff`` passed in the same run: the
floorplan checks of both levels with the spare-cell rules, TopMetal2
spacing, scan shift through all 4 and 20 chains, both four-state
simulations, the random-start reset check (3 seeds on each netlist), power
ratios (idle 5.400 mW, 6.1% of the full load; single pair 18.826 mW, 21.2%;
full load 88.815 mW), the IR maps (0.055% and 0.452%), the equivalence of
both routed netlists with the RTL, flat timing (func setup +0.350 ns, fast
hold +0.091 ns, shift setup +3.756 ns) and every mutant proof. make exited
with 2 because ``signoff-top`` failed on mutants alone.

``make handoff`` then gave HANDOFF PASS with 40 checks. The hand-off GDS of
each level is the final GDS above, and its netlists hold the spare cells
(1,232 lines naming ``spare_`` in the partition's, 1,155 in the top's). The
top's views load ``core_clk`` with 11.4, 12.1 and 12.8 fF and ``fab_clk``
with 11.5, 12.2 and 12.9 fF at the slow, typical and fast corners. The
whole run took 101 minutes with four threads a stage and eight sign-off
jobs, with the metal-only trial of run 143 beside it for its first ten
minutes.

Not run here: the kit's density rules, and sign-off on the changed layouts
of the metal-only trial.
