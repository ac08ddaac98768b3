137 Window rules proved at the top, and the proofs of top mutants 23 and 30
===========================================================================

Top mutants 23 (partition 3's reset stage bypassed) and 30 (port A enable
of bank 1 stuck at 1 in the averaging engine) survive sign-off's draw, and
neither changes what the top's ports show, so the answer has to be a proof.
Both depend on how soon and how often the top sends a window. We split the
proofs in two. A check on the top's RTL, with the partitions and the stream
FIFOs cut out as free boxes, proves the window rules at every partition
input. The partition proofs then take those rules as given. The design, the
draw and the testbench are unchanged, so sign-off's mutant figure stays at
24 of 30 and its mutants check was not run again.

Window rules at the top
-----------------------

``top_window_rules`` asserts, at the port registers of every partition,
that ``ctl_arm`` was high in the two cycles before a window and that neither
cycle held another window. PDR proves both. ``bad_top_window``, which also
raises the window strobe while the command stream's fabric side is in reset,
fails:

.. code-block:: text

   top_window_rules: read check PASS (2 assertions, 0 input rules)
   bad_top_window: read check FAIL (2 assertions, 0 input rules)
   MUTANT PROOFS FAIL: bad_top_window
   real    1m22.473s

A measurement can start only after the twiddle and reference loads, so the
first window reaches a partition about 1,300 cycles after a reset. No cover
of a window was proved. A bounded search found none in 107 cycles, as
expected, and the bad input shows that the check sees the port registers.

The same top, with every rule of ``channel_rules.sv`` turned into an
assertion (``top_channel_rules``), had proved 7 of its 29 assertions after
12 minutes of PDR, with no counterexample, when we stopped it. It cannot
pass as it stands: ``ctl_busy`` is free at the partition box, and three of
the rules count cycles of ``ctl_busy`` low.

Mutant 23
---------

With every input of the release view free, the equivalence tool finds a
difference at a bank's write data in frame 24. In its trace ``ctl_arm`` and
``ctl_window`` reach the partition in the same cycle, the first after the
top's release. The mutant's capture gate was shut at the release edge, where
the original's was held open by the reset, so the capture's history word,
which has no reset, holds an older sample and enters the first sum. The top
arms a channel three cycles before its first window.

The release view now passes a window to the partition only after two cycles
of ``ctl_arm``, the first of the rules above. No other rule was added.

.. list-table:: ``partition_release_early``, 2 threads
   :header-rows: 1

   * - Release view
     - Equivalence tool
   * - every input free (release 1.2)
     - NOT-EQUIVALENT, frame 24, 8 s
   * - window after two cycles of ``ctl_arm``
     - INCONCLUSIVE after 1,411 s of a 1,500 s budget, no run found in which the designs part

The tool's note reads ``no relation between the registers was found; the
reset leaves registers unset``. A miter of the two views, 13,045 flops, was
still in ABC's signal correspondence after 8 minutes and was stopped. The
induction that the target runs after the tool had made 6 rounds in about 28
minutes at 120 s of tool budget, and was stopped. Mutant 23 stays open.

Mutant 30
---------

The read check of release 1.2 (``average_extra_check.sv``) tracks the address
of each port's last read and gave no answer within 15 minutes. The new check
(``average_take_check.sv``) keeps the copy of the mutated averaging engine
and its port A pins, and asserts instead that every reader takes its port A
word in the cycle after a read of the original. The mutant makes that read
too, with the same pins, so a word that only an extra read has loaded is
never taken. The first form failed within a minute on the original:
windows in consecutive cycles, which the rules then allowed, restart the
averaging of cycle 0 after its read ahead. The rules now also keep the two
cycles before a window free of windows, the second rule above. A sum counts
only while the averaging engine owns the banks, since no other cycle writes
it.

.. list-table:: ``average_bank1_enable`` under ``average_take_check.sv``, PDR, one thread
   :header-rows: 1

   * - Assertion
     - Result
   * - accesses of the mutant
     - proved in 21 s with the model's build (frame 0)
   * - readout's words
     - proved in 25 s (frame 16)
   * - transform's load pass operands
     - proved in 2 min 10 s (frame 91)
   * - averaging sums of phase 1
     - no answer within 15 minutes, with and without the ownership term; no failure in 52 cycles of a bounded search

.. code-block:: text

   average_take_30: read check TIMEOUT (4 assertions, 7 input rules)
   bad_average_slot: read check FAIL (4 assertions, 7 input rules)
   real    0m32.276s

PDR proves each assertion apart from the others, so the three proved
assertions stand. Mutant 30 stays open on the averaging sums.
``bad_average_slot`` now runs under the new check and fails in 32 s, and the
check of release 1.2 was removed.

Rules of the other read checks
------------------------------

The window rule narrows what ``channel_rules.sv`` admits, so the read checks
that take the rules were run again (``tools/mutant_proofs.sh`` with
``THREADS=1``):

.. code-block:: text

   twiddle_hold_bit: read check PASS (1 assertions, 7 input rules)
   twiddle_load_always: read check PASS (1 assertions, 7 input rules)
   bank1_read_due: read check PASS (1 assertions, 7 input rules)
   bank_b_en_reset: read check PASS (2 assertions, 7 input rules)
   MUTANT PROOFS PASS: twiddle_hold_bit twiddle_load_always bank1_read_due bank_b_en_reset
   real    8m48.054s

``top_window_rules`` joins the list of ``make mutant-proofs``.

Before and after
----------------

.. list-table:: Proofs of the top's open survivors (``tools/mutant_proofs.sh``, build folder ``build/mutant_proofs``)
   :header-rows: 1

   * - Proof
     - Release 1.2
     - Run 137
   * - ``top_window_rules``
     - \-
     - PASS, about 45 s
   * - ``bad_top_window``
     - \-
     - FAIL as it must, about 35 s
   * - ``partition_release_early`` (top 23)
     - differs, frame 24
     - no answer within 1,411 s
   * - ``average_bank1_enable`` (top 30)
     - no answer within 15 minutes
     - 3 of 4 assertions proved, the averaging sums without an answer within 15 minutes
   * - ``bad_average_slot``
     - FAIL within a minute
     - FAIL in 32 s
   * - ``top_channel_rules``
     - \-
     - 7 of 29 assertions proved in 12 minutes, stopped

Sign-off's mutants check of the top was not run, because neither the bench
nor the RTL changed. Its figure stays 24 of 30 against the 26 needed.

What the proofs rest on
-----------------------

* The partition proofs still take every other rule of ``channel_rules.sv``
  as read from the top's RTL. Only the two window rules are proved against
  it.
* The top's check takes the stream FIFOs, the partitions and the top's SRAMs
  as free, and the fabric clock as the core clock, which drives nothing that
  the check judges once the FIFOs are cut out.
* The release view and the top's check copy the reset structure of the top
  (synchronizer, stage for the top's logic, a stage for each partition) and
  the kit's clock gate as ``clock_gate_model.sv`` models it, with the test
  enable high in reset. A change to ``xta_reset_sync``, ``xta_reset_stage``,
  ``xta_clock_gate`` or the stages in ``xta_top`` must be followed in
  ``release_view.sv`` and ``top_rules_check.sv`` (the port registers' reset
  ``core_rst_top_n``).
* ``average_take_check.sv`` names the partition's memory gate terms, the
  read-done flags of ``xta_sram_2p512x32`` and readers inside
  ``xta_average``, ``xta_transform`` and ``xta_readout``.
