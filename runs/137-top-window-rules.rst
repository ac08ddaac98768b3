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
12 minutes of PDR, with no counterexample, when we stopped it. The committed
form (``top_channel_rules``, 28 assertions) ran to its 120 s limit in the
target's script. It cannot pass as it stands: ``ctl_busy`` is free at the partition box, and three of
the rules count cycles of ``ctl_busy`` low.

Mutant 23
---------

With every input of the release view free, the equivalence tool finds a
difference at a bank's write data in frame 24. In its trace ``ctl_arm`` and
``ctl_window`` reach the partition in the same cycle, the first after the
top's release. The mutant's capture gate was shut at the release edge, where
the original's was held open by the reset, so the capture's history word,
which has no reset, holds an older sample and enters the first sum. As we
read the sequencer, a channel is armed three cycles before its first window
reaches it.

The release view now passes a window to the partition only after two cycles
of ``ctl_arm``, the first of the rules above. No other rule was added.

.. list-table:: ``partition_release_early``
   :header-rows: 1

   * - Release view
     - Equivalence tool
   * - every input free (release 1.2)
     - NOT-EQUIVALENT, frame 24, 8 s with 4 threads
   * - window after two cycles of ``ctl_arm``
     - INCONCLUSIVE after 1,411 s of a 1,500 s budget with 2 threads, no run found in which the designs part

The tool's note reads ``no relation between the registers was found; the
reset leaves registers unset``. A miter of the two views, 13,045 flops, was
still in ABC's signal correspondence after 8 minutes and was stopped. The
induction that the target runs after the tool had made 6 rounds in about 28
minutes at 120 s of tool budget, and was stopped. Mutant 23 stays open.

Mutant 30
---------

The read check of release 1.2 (``average_extra_check.sv``) tracks the address
of each port's last read and gave no answer within 15 minutes. We replaced
it by two kinds of check. ``average_access_check.sv`` keeps the copy of the
mutated averaging engine and its port A pins, and asserts that the mutant
makes every port A access of the original with the same pins, so a read of
the original loads the same word in both. The take checks assert on the RTL
as it stands that every reader of port A takes its word in the cycle after
a read of the original. Together they show that no reader takes a word that
only an extra read has loaded.

The first take check failed within a minute on the original. Windows in
consecutive cycles, which the rules then allowed, restart the averaging of
cycle 0 after its read ahead, so the rules now keep the two cycles before a
window free of windows. With that rule the averaging sums still gave no
answer within 15 minutes. We took the likely cause to be the readout, which
owns the banks for nine cycles after the last bin request, while the rules
let a window follow a request after two cycles, so the read ahead could go
to the readout's pins. With a window held 16 cycles after the last request,
as the transform strobe is, the averaging sums were proved in 45 s. A sum
counts only while the averaging engine owns the banks, since no other cycle
writes it.

.. list-table:: Proofs of top 30 under the final rules, PDR, one thread each (``tools/mutant_proofs.sh``)
   :header-rows: 1

   * - Proof
     - Result
   * - ``average_bank1_enable`` (accesses)
     - proved in 25 s (frame 17) beside the take assertions; no answer within 15 minutes on its own
   * - ``take_average``
     - PASS, 62 s
   * - ``take_transform``
     - PASS, 40 s
   * - ``take_readout``
     - PASS, 26 s
   * - ``bad_average_slot`` (under the access check)
     - FAIL as it must, 36 s
   * - ``bad_take_average`` (bank 1 never read ahead)
     - FAIL as it must, 45 s

Before the request rule the averaging sums gave no answer within 15 minutes
in two runs, while the accesses, the transform's operands and the readout's
words were proved in 21 s, 2 min 10 s and 25 s.

The request rule is checked at the top by ``top_request_rule``. It assumes
that each partition box returns a bin only ten cycles after its request,
which ``bin_valid_latency`` proves of the partition in 27 s
(``bad_bin_valid`` fails in 43 s). The top's side gave no answer within
15 minutes, with the two window rules proved in the same run, so the
request rule is read from the RTL like the older rules. Mutant 30 is
therefore proved under the input rules, as mutants 17, 18, 20 and 29 are.

Rules of the other read checks
------------------------------

The new rules narrow what ``channel_rules.sv`` admits, so the read checks
that take the rules were run again with the final rules
(``tools/mutant_proofs.sh`` with ``THREADS=1``, beside other proofs):

.. code-block:: text

   twiddle_hold_bit: read check PASS (1 assertions, 7 input rules)
   twiddle_load_always: read check PASS (1 assertions, 7 input rules)
   bank1_read_due: read check PASS (1 assertions, 7 input rules)
   bank_b_en_reset: read check PASS (2 assertions, 7 input rules)
   MUTANT PROOFS PASS: twiddle_hold_bit twiddle_load_always bank1_read_due bank_b_en_reset
   real    11m53.067s

``top_window_rules``, ``bin_valid_latency`` and the three take checks join
the list of ``make mutant-proofs``. The target run on those five alone
passed:

.. code-block:: text

   make mutant-proofs THREADS=4 MUTANT_PROOF_DIR=build/mutant_proofs/make \
     MUTANT_PROOFS="top_window_rules bin_valid_latency take_average take_transform take_readout"
   MUTANT PROOFS PASS: top_window_rules bin_valid_latency take_average take_transform take_readout
   real    3m12.058s

The whole list was not run end to end in one command. Its other proofs
are unchanged, and those that take the input rules passed above. ``average_bank1_enable`` stays out,
because on its own PDR gave no answer within 15 minutes. Split into its
request and pin halves, the pins were proved in 20 s and the requests,
which need the copy's state to equal the original's, had no answer within
10 minutes.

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
   * - ``average_bank1_enable`` and the take checks (top 30)
     - no answer within 15 minutes
     - take checks proved in 26 to 62 s, the access check once in 25 s and not within 15 minutes on its own
   * - ``top_request_rule``
     - \-
     - no answer within 15 minutes
   * - ``bad_average_slot``, ``bad_take_average``, ``bad_bin_valid``
     - FAIL within a minute (the first)
     - FAIL within a minute
   * - ``top_channel_rules``
     - \-
     - 7 of 29 assertions proved in 12 minutes, stopped

Sign-off's mutants check of the top was not run, because neither the bench
nor the RTL changed. Its figure stays 24 of 30 against the 26 needed.

What the proofs rest on
-----------------------

* The partition proofs still take every other rule of ``channel_rules.sv``
  as read from the top's RTL, the new request rule among them. Only the two
  window rules are proved against it.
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
* ``average_access_check.sv`` and the take checks name the partition's
  memory gate terms, the read-done flags of ``xta_sram_2p512x32`` and
  readers inside ``xta_average``, ``xta_transform`` and ``xta_readout``.
