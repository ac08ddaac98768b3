127 Release run of release 1.2
==============================

``make -k signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran
with four threads in a clean clone of commit ``a387d20``, whose build folder
started empty. Both levels were built from synthesis to GDS, and the GDS of
both levels came out byte for byte the same as the GDS of run 126 on which
the kit's extra DRC rules and density rules were run:

.. code-block:: text

   58f14166a0a69e5fd0ef2af563d3f3ba1ce63444cfdd1c3581998f4d3d7b0943  xta_top/6_final.gds
   720f3deba08694689536ada72345d2b925e40b65f6597e91ce00baab54be596a  xta_channel/6_final.gds

Sign-off with the release bars:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1145 s
        fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL xta_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Release 1.1 (run 121), partition / top
   * - setup, slow corner (ns)
     - +0.419
     - +0.477
     - +0.408 / +0.409
   * - shift setup, slow corner (ns)
     - +20.798
     - +3.764
     - +20.506 / +2.671
   * - hold, worst corner (ns)
     - +0.108
     - +0.164
     - +0.093 / +0.090
   * - synthesized cells
     - 22,542
     - 22,488
     - 22,495 / 22,589
   * - power, full-load window (mW)
     - 43.06
     - 177.54
     - 43.29 / 178.56
   * - lines / branches covered
     - 100% / 99.1%
     - 99.7% / 98.0%
     - 98.8% / 97.8%, 99.2% / 97.5%
   * - mutants caught, all / control
     - 90.0% / 80.0%
     - 80.0% / 95.0%
     - 93.3% / 80.0%, 83.3% / 95.0%
   * - gate simulation
     - 24 of 24
     - 24 of 24
     - 22 of 22 / 14 of 22

The top's only failure is its mutant score, which stands in the pending list
with its answers (verification notes, section Surviving mutants). The
release bars fail any check that is open, so the top stays not signed off.

The project's scripts that ``make signoff`` runs after the sign-off command
all passed: the floorplan, scan and TopMetal2 checks, scan shift through all
20 chains, the four-state simulations of the RTL and both netlists, power
ratios (idle 6.1%, single pair 21.2%), the IR maps, equivalence of both
routed netlists with the RTL, flat timing in both modes at both corners (the
figures of run 125: func +0.378 / +0.108 ns, shift +3.364 / +0.108 ns), and
the eight mutant proofs:

.. code-block:: text

   MUTANT PROOFS PASS: capture_phase_reset transform_write_select owner_transform_reset twiddle_hold_bit twiddle_load_always bank1_read_due fill_pair_address bank_b_en_reset

The sign-off part took 84 minutes with four threads.

``make handoff`` then wrote and read back every view of both levels:

.. code-block:: text

   sdc   xta_top     fast_1p32V_m40C shift setup   6.317 hold   0.166  18702 endpoints as with the project's SDC, within 0.000000 ns, no source line
   HANDOFF PASS: 40 checks
