140 Top mutants at a patience of 20
====================================

The top's mutants check was run by itself on the release 1.2 sources
(``8699455``), from a copy of ``signoff/xta_top.toml`` with ``patience = 20``
in place of 4, with twelve jobs and nothing else running on the machine:

.. code-block:: text

   signoff run build/xta_top.p20.toml --only mutants -j 12 --out build/signoff/top_mutants_p20

   FAIL  mutants      1 of 2 items passed, 370 s
        fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
        note: all: set aside by rule, without proof, and redrawn: 11.
   SIGNOFF FAIL xta_top.p20 (not signed off): 0 passed; failed: mutants

The draw, the verdicts and the survivors (17, 18, 20, 23, 29, 30, and 108 in
control logic) are those of the release run at a patience of 4 (run 127) and
of the earlier run at 10. The run took 370 s, against 468 s at 10 and
1,145 s inside the release run.

The command line of each analysis is kept beside its log. Every survivor has
two: a proof that the mutant changes no output (``dprove``), and the analysis
that would set it aside because it changes only reads that no output uses or
a memory's idle pins (``pdr`` on a reduced model). Their CPU limits are the
same at all three patience settings:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Patience 4 (run 127)
     - Patience 10
     - Patience 20 (this run)
   * - proof that no output changes
     - ``prlimit --cpu=20``
     - ``prlimit --cpu=20``
     - ``prlimit --cpu=20``
   * - set-aside analysis
     - ``prlimit --cpu=27``
     - ``prlimit --cpu=27``
     - ``prlimit --cpu=27``

Both logs of all six survivors are empty, so each analysis ended at its CPU
limit before it printed a line. The set-aside analysis of mutant 11, which
finished, took 20.4 s of its 27 s and was replaced. The command states that
``patience`` multiplies every tool's time-out on a large design and that the
set-aside analysis may not finish there. Its limits did not change with
``patience``, so no setting of the configuration gives the analysis more
time. Four survivors are of the kinds that it names: 17 and 18 change reads
that no reader takes, and 29 and 30 add memory reads in cycles without a
reader. Whether it would set them aside with more time is not known. The
pending row gives this as a fault of the command, and ``make mutant-proofs``
stands in for the missing analysis.

Not run: the analyses by hand with longer limits, since they are the
command's own.
