154 Release run of release 1.4
==============================

The release run built everything from a clean clone of commit ``2630e8c``
into an empty build folder, beside the CI run of ``.ci/run`` on commit
``92d0d94`` (which passed in 35 minutes):

.. code-block:: text

   make -k THREADS=4 signoff SIGNOFF_FLAGS=--release
   make THREADS=4 handoff
   make THREADS=4 check-fire-low-lef

The partition's and release 1.3's top GDS came out byte-identical to release
1.3's (``2998e41e`` and ``d6209c34``), and the changed top's GDS identical to
that of the work build (``06356ee2``, run 151).

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL xta_top_fire_low (not signed off): 30 passed; failed: mutants, record
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The record row of the changed top, written in run 153 from the record
groups alone, lacked the count of timed endpoints, which the constraint
check gives. The row was completed (commit ``a5d8fa8``, no input of the
build changed) and the top's sign-off was run again with the release bars
on the release run's build:

.. code-block:: text

   signoff run signoff/xta_top_fire_low.toml -j 8 --release --out build/signoff/xta_top_fire_low
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       24 of 24 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL xta_top_fire_low (not signed off): 31 passed; failed: mutants

The project's checks of both releases (``make project-checks``) passed but
one. Release 1.3's: both floorplan checks, TopMetal2 spacing, scan shift
through every chain of both levels, both four-state runs, the random-start
reset check, power ratios, IR maps, equivalence of both routed netlists,
flat timing and every mutant proof. Release 1.4's: the model tests, the
bench cross-check (24 of 24 as expected), the XOR (every base layer the
same), the wire count (no other net moved), the equivalence with the
patched RTL and its faulty case, scan shift, four-state runs, the reset
check, power ratios (5.400, 18.826 and 88.815 mW), the IR map (0.452%) and
flat timing (func +0.350 / +0.091 ns, shift +3.755 ns). The one failure is
the listed miss of ``make check-fire-low-slack``, with the 12, 2, 14 and 2
endpoints of run 151:

.. code-block:: text

   func/slow_1p08V_125C: 19915 endpoints in both runs, 217 moved by more than 0.02 ns on paths
       that can touch a changed net, 12 moved without
   FAIL  max setup bin_im_in[2][7]$_DFFE_PP_/D: 5.949 -> 5.848 (-0.100) with no changed net on its paths

``make handoff`` gave HANDOFF PASS with 40 checks for release 1.4's top and
release 1.3's partition, and ``make check-fire-low-lef`` found the
abstract's 313 pins and 497 shapes identical to release 1.3's:

.. code-block:: text

   HANDOFF PASS: 40 checks
   pins  313 pins of xta_top with 497 shapes, identical in both LEF files
   moved: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ
   missing: failed as expected: FAIL  pins  1 of 313 pins of xta_top differ

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 142)
     - Release 1.4 (run 154)
   * - partition verdict, release bars
     - PASS, 30 checks
     - PASS, 30 checks
   * - top verdict, release bars
     - FAIL, mutants only (30 passed)
     - FAIL, mutants only (31 passed, frozen and goals among them)
   * - top setup / hold / shift setup
     - +0.555 / +0.114 / +3.786 ns
     - +0.555 / +0.114 / +3.786 ns
   * - top mutants, all / control
     - 24 of 30 / 19 of 20
     - 23 of 30 / 19 of 20
   * - top GDS
     - ``d6209c34``
     - ``06356ee2``, base layers as ``d6209c34``
   * - hand-off
     - HANDOFF PASS, 40 checks
     - HANDOFF PASS, 40 checks

Not run: the kit's density rules, the stricter antenna deck on the top's
GDS, and release 1.3's top configuration (``make signoff-top-release13``),
whose last whole run is run 142.
