168 Release run of release 1.7
==============================

A clean clone of commit ``138661c`` built both levels into an empty build
folder (``make THREADS=4 layout-channel final-top``) and gave the
partition's GDS of release 1.3 (``2998e41e``) and the top's GDS of run 166
before the converter step (``b246000c``) byte for byte. Pulled to commit
``2eb0b78``, the same clone ran the top's repair on routes and the stages
after it again and gave the top's GDS of run 166 (``7c3fcdc1``) byte for
byte. A clone of ``2eb0b78`` took over that build folder, found every
stage up to date, started the project checks, and was pulled to
``ba8f350``, which adds the top's record row (run 167) and no build input,
before the sign-off of both levels. In it we ran:

.. code-block:: text

   signoff run signoff/xta_channel.toml -j 7 --release --out build/signoff/xta_channel
   signoff run signoff/xta_top.toml -j 8 --release --out build/signoff/xta_top
   make -k THREADS=4 project-checks
   make THREADS=4 clock-report handoff
   make check-lef-pins
   make THREADS=4 power-idle-inputs
   make THREADS=4 doc-pictures

These are the recipes of ``make -k signoff SIGNOFF_FLAGS=--release``, run
one by one. Two earlier starts of the partition's sign-off were stopped: the
first ran in a clone with no locked files beside it, where the lock check
has nothing to compare, and the second emptied the partition's report
folder, which the top's levels check reads, so the partition was signed off
once more before the top. Beside them, ``.ci/run`` ran with an empty ``HOME`` in a second clean
clone of ``ba8f350`` and passed in 3,084 s (51 minutes), and once more in a
clean clone of ``b951a9d``, which adds the documents of the release, in
3,146 s. The release commit
differs from ``ba8f350`` only in documents and run records.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1429 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL xta_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The release bars leave nothing open, so the mutants, which the pending list
gives as a fault of the command, fail the top. The draw kept the same seven
survivors as runs 164 and 167.

Project checks
--------------

.. code-block:: text

   check_floorplan xta_top: PASS (0 failed, 0 open)
   PASS  utilization  63.7% (cells 485274 um2 over core 1143232 um2 less 381751 um2 of macros and 20.0 um halos; band 57 to 67%)
   PASS  spares       27598 standard cells within 117.6 um of an island centre (limit 150 um, farthest _35438_)
   SCAN PASS  20 chains of 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 1125, 1126, 1126, 691 flops
   power     idle          5.407 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       18.425 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    88.706 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated
   IR MAP DONE  xta_top worst 0.452%
   func  slow_1p08V_125C setup   0.350 hold   0.318
   func  fast_1p32V_m40C setup   3.345 hold   0.091
   shift slow_1p08V_125C setup   3.185 hold   0.318
   MUTANT PROOFS PASS
   PASS  front end equal to release 1.4's on every edge after a reset (successful proof by k-induction)
   PASS  sequencer equal to release 1.4's (Of those cells 358 are proven and 0 are unproven)
   PASS fabric reset across a CONTROL write
   PASS stream cases
   PASS density xta_channel: every maximum met, 9 minimums left to the chip's fill
   PASS density xta_top: every maximum met, 10 minimums left to the chip's fill
   PASS antenna_strict: 0 markers, 0 gates: 0 stand (worst ratio 0.0), 0 fail
   slow  slow_1p08V_125C pulse_fire[2]  earliest   5.286 latest   6.721 ns  3 clear arcs, last u_cmd_decode.reg_fire_low$_DFFE_PP0P_
   slow  slow_1p08V_125C cmd_ready      earliest   1.383 latest   1.535 ns  1 clear arcs, last u_core_alive_sync.q$_DFF_PN0_  (limit 2.0)
   fast  fast_1p32V_m40C pulse_fire[0]  earliest   1.934 latest   2.390 ns  3 clear arcs, last u_cmd_decode.reg_fire_low$_DFFE_PP0P_
   fast  fast_1p32V_m40C cmd_ready      earliest   0.495 latest   0.549 ns  1 clear arcs, last u_core_alive_sync.q$_DFF_PN0_  (limit 2.0)
   slow  core_clk flops  all         15325  min  2.030  mean  2.132  max  2.263  skew  0.233
   slow  fab_clk  flops  all           691  min  0.887  mean  0.914  max  0.932  skew  0.045
   HANDOFF PASS: 40 checks
   pins  313 pins of xta_top with 497 shapes, identical in both LEF files
   moved: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ
   missing: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ
   idle 6.513 mW against the bench's 5.407 mW, +1.106 mW (+20.4%)    (every converter bit)
   idle 5.777 mW against the bench's 5.407 mW, +0.370 mW (+6.8%)     (the four low bits)

The idle rise with the converter inputs switching is 25% and 38% of release
1.4's 4.489 and 0.974 mW, within the half that the target allows, and above
release 1.6's +0.942 and +0.315 mW. Not split by group. ``doc-pictures``
wrote the top's layout and IR pictures that the documents show; the
partition's pictures came out with other bytes for the same layout, and the
committed ones were kept.

CI's ``make ci`` ran the stream cases on the tree's RTL and on releases 1.5's
and 1.6's:

.. code-block:: text

   PASS stream cases
   FAIL case fab_reset_taken: mask 0001, take +0.25 ns: RESULT packet of channel 0 sent a second time after the fabric reset, stream RESULT ch0 (514 words), RESULT ch0 (514 words) (and 3 more) (1 s)
   FAIL case fab_reset_taken2: mask 0011, take +0.25 ns: RESULT packet of channel 0 sent a second time after the fabric reset, ...
   FAIL case fab_reset_taken4: mask 1111, take +0.25 ns: RESULT packet of channel 0 sent a second time after the fabric reset, ...
   PASS stream cases fail on release 1.5's RTL
   PASS stream cases of a fabric reset after the take fail on release 1.6's RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 165)
     - Release 1.7 (this run)
   * - partition verdict, release bars
     - PASS, 30 checks
     - PASS, 30 checks
   * - top verdict, release bars
     - FAIL, mutants only (30 passed), 23 of 30
     - FAIL, mutants only (30 passed), 23 of 30
   * - top setup / hold / shift setup (sign-off)
     - +0.691 / +0.139 / +4.026 ns
     - +0.751 / +0.130 / +3.234 ns
   * - ``core_clk`` mean insertion, skew (slow)
     - 2.174 / 0.241 ns
     - 2.132 / 0.233 ns
   * - ``core_rst_n`` to ``cmd_ready``, latest, slow
     - 1.303 ns
     - 1.535 ns
   * - single-pair window
     - 18.489 mW, 1.8% below release 1.4's
     - 18.425 mW, 2.1% below release 1.4's
   * - abstract pins
     - release 1.4's (313 pins, 497 shapes)
     - release 1.4's (313 pins, 497 shapes)
