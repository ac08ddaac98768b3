158 Release runs of release 1.5
===============================

Two release runs built everything from clean clones into empty build
folders: one of commit ``35c21d8``, beside the CI run of ``.ci/run`` on the
same commit (which passed in 24 minutes with an empty ``HOME``), and one of
the release commit, which differs from ``35c21d8`` only in documents and run
records. Each ran:

.. code-block:: text

   make -k THREADS=4 signoff SIGNOFF_FLAGS=--release
   make THREADS=4 handoff
   make check-lef-pins

Both gave the partition's GDS of release 1.3 (``2998e41e``) and the top's GDS
of run 157 (``d7f68600``), byte for byte.

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 853 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL xta_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Both runs gave these lines, the second with the mutants check at 894 s. The
release bars leave nothing open, so the mutants, which the pending list
gives as a fault of the command, fail the top. Every project check passed,
with the figures of run 157:

.. code-block:: text

   check_floorplan xta_top: PASS (0 failed, 0 open)
   SCAN PASS  20 chains of 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 1124, 1125, 1125, 686 flops
   power     idle          5.382 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       18.420 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    88.743 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated
   IR MAP DONE  xta_top worst 0.452%
   func  slow_1p08V_125C setup   0.350 hold   0.318
   func  fast_1p32V_m40C setup   3.409 hold   0.091
   shift slow_1p08V_125C setup   3.767 hold   0.318
   PASS  front end equal to release 1.4's on every edge after a reset (successful proof by k-induction)
   PASS  sequencer equal to release 1.4's (Of those cells 358 are proven and 0 are unproven)
   PASS fabric reset across a CONTROL write
   PASS density xta_top: every maximum met, 10 minimums left to the chip's fill
   PASS antenna_strict: 0 markers, 0 gates: 0 stand (worst ratio 0.0), 0 fail
   PASS: reset_to_fire slow_1p08V_125C, every bit of pulse_fire has an earliest and a latest path

``make handoff`` gave HANDOFF PASS with 40 checks, and ``make
check-lef-pins`` found the top's abstract pins identical to release 1.4's,
and failed on the faulty copies:

.. code-block:: text

   HANDOFF PASS: 40 checks
   pins  313 pins of xta_top with 497 shapes, identical in both LEF files
   moved: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ
   missing: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ

The release commit's run gave the same lines for the hand-off, the pins,
every project check and both verdicts. Its only failure in ``make -k`` was
the top's sign-off on mutants, as in the first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 154)
     - Release 1.5 (this run)
   * - partition verdict, release bars
     - PASS, 30 checks
     - PASS, 30 checks
   * - top verdict, release bars
     - FAIL, mutants only (31 passed), 23 of 30
     - FAIL, mutants only (30 passed), 24 of 30
   * - top setup / hold / shift setup (sign-off)
     - +0.555 / +0.114 / +3.786 ns
     - +0.702 / +0.156 / +3.823 ns
   * - idle / single pair / full load (mW)
     - 5.400 / 18.826 / 88.815
     - 5.382 / 18.420 / 88.743
   * - abstract pins
     - release 1.3's
     - release 1.4's (313 pins, 497 shapes)

Release 1.4's top ran 31 checks, among them its frozen ones, which release
1.5's configuration does not have.
