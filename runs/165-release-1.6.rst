165 Release run of release 1.6
=============================

A clean clone of commit ``1274743`` built everything into an empty build
folder and ran:

.. code-block:: text

   make -k THREADS=4 signoff SIGNOFF_FLAGS=--release
   make THREADS=4 handoff
   make check-lef-pins

Beside it, ``.ci/run`` ran with an empty ``HOME`` in a second clean clone of
the same commit and passed in 48 minutes (24 minutes alone in release 1.5),
while the project checks of run 164 were still running on the machine. The
release commit differs from ``1274743`` only in documents and run records.

The build gave the partition's GDS of release 1.3 (``2998e41e``) and the
top's GDS of run 163 (``66d6418e``), byte for byte. The whole run took 157
minutes.

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1369 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL xta_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The release bars leave nothing open, so the mutants, which the pending list
gives as a fault of the command, fail the top. The draw kept the same seven
survivors as run 164. Every project check passed with run 164's figures:

.. code-block:: text

   check_floorplan xta_top: PASS (0 failed, 0 open)
   SCAN PASS  20 chains of 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 1125, 1125, 1126, 689 flops
   power     idle          5.426 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   func  slow_1p08V_125C setup   0.350 hold   0.318
   shift slow_1p08V_125C setup   3.484 hold   0.318
   MUTANT PROOFS PASS
   PASS  front end equal to release 1.4's on every edge after a reset (successful proof by k-induction)
   PASS  sequencer equal to release 1.4's (Of those cells 358 are proven and 0 are unproven)
   PASS fabric reset across a CONTROL write
   PASS stream cases
   PASS density xta_top: every maximum met, 10 minimums left to the chip's fill
   PASS antenna_strict: 0 markers, 0 gates: 0 stand (worst ratio 0.0), 0 fail
   slow  slow_1p08V_125C cmd_ready      earliest   1.177 latest   1.303 ns  1 clear arcs, last u_core_alive_sync.q$_DFF_PN0_  (limit 2.0)
   fast  fast_1p32V_m40C cmd_ready      earliest   0.434 latest   0.480 ns  1 clear arcs, last u_core_alive_sync.q$_DFF_PN0_  (limit 2.0)

``make handoff`` gave HANDOFF PASS with 40 checks in 11 minutes, and
``make check-lef-pins`` found the top's abstract pins identical to release
1.4's, and failed on the faulty copies:

.. code-block:: text

   HANDOFF PASS: 40 checks
   pins  313 pins of xta_top with 497 shapes, identical in both LEF files
   moved: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ
   missing: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ

CI's ``make ci`` ran the stream cases on the tree's RTL and on release 1.5's:

.. code-block:: text

   PASS stream cases
   FAIL case abort_idle: mask 0011 n 0: RESULT packet of channel 1 never came after the ABORT at idle, stream RESULT ch0 (514 words), STATUS (and 5 more) (0 s)
   FAIL case core_reset_cmd: 16 words taken after core_rst_n fell (per reset: 2 2 2 2 2 2 2 2), 16 of them with core_rst_n low, the last 19.201 ns after the fall (0 s)
   PASS stream cases fail on release 1.5's RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 158)
     - Release 1.6 (this run)
   * - partition verdict, release bars
     - PASS, 30 checks
     - PASS, 30 checks
   * - top verdict, release bars
     - FAIL, mutants only (30 passed), 24 of 30
     - FAIL, mutants only (30 passed), 23 of 30
   * - top setup / hold / shift setup (sign-off)
     - +0.702 / +0.156 / +3.823 ns
     - +0.691 / +0.139 / +4.026 ns
   * - ``core_rst_n`` to ``cmd_ready``, latest, slow
     - up to three fabric cycles
     - 1.303 ns
   * - abstract pins
     - release 1.4's (313 pins, 497 shapes)
     - release 1.4's (313 pins, 497 shapes)
