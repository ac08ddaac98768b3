152 Top mutants of release 1.3 with the command's new version
=============================================================

The sign-off command on the machine is now version 1.6d, and its notes ask
for every ``tool:`` row to be tried again. We ran the mutants check of
release 1.3's top alone, at the configuration's patience of 4, with four
jobs and the FIRE_LOW layout runs beside it:

.. code-block:: text

   signoff run signoff/xta_top.toml -j 4 --only mutants --out build/so_mutants13
   OPEN  mutants      1 of 2 items passed, 700 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
         note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's
         idle pins, unused reads or order of words, or scan mode

The survivors are the six of release 1.3 (17, 18, 20, 23, 29, 30), and the
control draw again catches 19 of 20 with 108 surviving. Mutant 11
(``owner_transform`` of a partition's control never reset) was set aside
here, as in run 140. The proofs and set-aside analyses of the six survivors
still end without an answer, so the row of ``signoff/pending`` stays a
``tool:`` row, now naming this run as well.

Not run: the same check at a patience of 10 or 20 with this version.
