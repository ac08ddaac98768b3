146 Coverage and mutants of the FIRE_LOW design
===============================================

The function checks of the changed top ran once on the patched RTL and
bench of run 145:

.. code-block:: text

   signoff run signoff/xta_top_fire_low.toml -j 4 --only design,bench,coverage,mutants --out build/so_function

   PASS  bench        16 of 16 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 243 s
   FAIL  mutants      1 of 2 items passed, 847 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
        note: control: set aside by rule, without proof, and redrawn: 98, 106.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 top (run 140)
     - FIRE_LOW design (this run)
   * - lines covered
     - 99.7%
     - 99.66% (1,750 of 1,756)
   * - branches covered
     - 98.0%
     - 97.96% (673 of 687)
   * - mutants caught, all
     - 24 of 30
     - 23 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20

No mutant of the draw lies in the FIRE_LOW register, its status bit or the
inversion at the pins, so the draw says nothing of the new logic. The
survivors in the draw over all modules are 17, 18, 20, 23, 29 and 30, those
of release 1.3 (Verification, section Surviving mutants), and 11, a lost
reset of ``owner_transform`` in a partition's control. Mutant 11 was set
aside in run 140 after 20.4 s of its 27 s CPU limit. This time its set-aside
analysis ended at that limit with an empty log, and the mutant was counted
as a survivor. In control logic 108 survives as before.

The bench was 241 s here against about 80 s alone, because coverage and the
mutants' first runs shared the four jobs.

Not run: gate simulation, the mutants with another seed to reach the new
logic, and the mutant proofs.
