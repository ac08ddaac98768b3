Verification
============

The design is checked against a bit-exact reference model at three levels:
unit benches for each hard unit, the self-checking top-level testbench that
the sign-off command runs on RTL and netlists, and the sign-off command's own
coverage, mutant, equivalence and gate-simulation checks. The testbench was
written from the specification, not from the RTL.

Reference model
---------------

``model/xta_model.py`` follows the specification's integer arithmetic stage
by stage (capture and averaging, normalization, load pass, passes 3 to 10,
readout split, deconvolution, dB code, packets) and predicts the result
stream of a scenario from its commands and converter words. Its own tests
(``python3 -m pytest model``, 30 tests) hold it to:

* a floating-point real FFT of the record, within a bound derived from the
  rounding of every stage, and bins 0, 1 and 1024;
* the bank map (four lanes in four banks, the butterflies of a cycle in four
  banks on every pass) and the load pass's write-after-read rule;
* the shift thresholds at 11,584, 11,585, 23,169 and 23,170, and the R4
  full-scale case without wrap;
* the interleaving direction with an analytic pulse and pure tones at 128 and
  255.5 MHz, and the remote role's half rule;
* dB codes against ``10 log10`` within the piecewise-linear error (-2.9 to
  +1.1 codes), and the committed vectors.

Each test was run once against a deliberately broken copy of the model and
failed. ``tests/cases/gen_vectors.py`` writes the nine scenarios that the
testbench replays (see ``tests/cases/README.rst``).

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
   * - ``tb/unit/run_transform.sh``
     - every bank word and the exponent after a transform, against a bit-exact model, for 27 cases at one and two butterflies; each bank port's use and each slot's read-before-write order; 179,200 butterfly vectors
   * - ``tb/unit/run_channel.sh``
     - every averaging write at its cycle and port over 10 windows in all lanes and both phases; 1,439 readout bins including 0, 1, 511, 512, 513, 1023 and 1024; a whole-channel smoke run
   * - ``tb/unit/run_streams.sh``
     - every command and error code, back-pressure with status and abort, each reset alone and together in mid-traffic, 64 minimum-length resets during traffic (21 tests)
   * - ``tb/unit/run_datapath.sh``
     - 9,784 deconvolution and dB codes against a model; sequencer timing in both roles, shot spacing, triggers in every lane and half, the trigger limit

Top-level testbench
-------------------

``tb/xta_tb.sv`` has eleven runs, which take about 35 s together in Verilator.
Every RESULT packet is compared word by word with the model's.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - four channels averaging and then transforming at once, main role; prints the transform cycles and the idle, single-pair and full-load windows for power
   * - ``remote``
     - remote role with crossings in every lane and both halves and skipped shots for a full half; a run that ends INCOMPLETE; the threshold at and one step above, in every lane of every pair
   * - ``backpressure``
     - ``res_ready`` held low through results, then STATUS and ABORT; ABORT during the transforms and a new START at once
   * - ``commands``
     - unknown, short and over-long commands, unknown registers, commands during a measurement, START when not ready, error merging, status contents; the core clock held while the fabric offers commands
   * - ``limits``
     - minimum pulse interval, one shot, 256 shots, the interleaving direction, packet length and bins 0, 1 and 1024
   * - ``fullscale``
     - full-scale and alternating-sign records; analytic pulse and tones; partial sums above the final sums
   * - ``abort_restart``
     - ABORT while results stream, at three points of the readout, with a twiddle load, a reference load or a START directly behind it, streamed and back to back; the new tables and the new measurement's results must be whole
   * - ``reset_core``, ``reset_fab``, ``reset_both``, ``reset_sweep``
     - each reset alone mid-command, mid-table-load, mid-result, mid-window and mid-transform; both together from a random start; minimum-length resets swept over the cycles of a command word's crossing; the first access after each reset

Sign-off's checks
-----------------

Both levels' configurations run the testbench, coverage and mutants. The
figures of release 1.1 come from the whole sign-off runs of both levels on
the final layouts (run 119) and the release run (run 121).

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - lines covered
     - 98.8%
     - 99.2%
   * - branches covered
     - 97.8%
     - 97.5%
   * - mutants caught, all
     - 93.3% (28 of 30)
     - 83.3% (25 of 30, against 26)
   * - mutants caught, control logic
     - 80.0% (16 of 20)
     - 95.0% (19 of 20)
   * - gate simulation, synthesized and final netlists
     - 22 of 22
     - 14 of 22 (random start 1 on the synthesized netlist, a limit of the simulator)

The top's RTL comparison pairs every register with the RTL. It once found
counterexamples for the window flags that the top registers for each
partition (``first_q``, ``phase_q``, ``abort_q``), because synthesis numbered
the four copies of each unpacked array from the other end than sign-off's
RTL reader, so copy k met copy 3-k. Synthesis now reads arrays as bits named
the way the reader names them, and the comparison passes with no register
set aside (run 112).

Surviving mutants
-----------------

The memory clock of this release brought new survivors into both draws. In
the sign-off runs of run 119 the partition's mutants check passes (28 of 30,
and 16 of 20 in control logic), and the top's catches 25 of 30 of its draw
against the 26 it needs (19 of 20 in control logic), which stands in the
pending list. We answer a survivor with a testbench check where a port of
the top can show it, and otherwise with a proof that no port of its unit
can. The testbench is locked in this release, so no check was added to it.
Sign-off now proves top 13 itself and sets top 17 aside as an unused read,
so both were redrawn, and our answers to them stand for the record.

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 36

   * - Mutant
     - Change
     - Answer
     - Result
   * - top 13
     - ``xta_capture``: ``sample_phase`` never reset
     - proof ``capture_phase_reset``
     - equivalent at the ports of capture and averaging together
   * - top 107
     - ``xta_transform``: bit 15 of bank 3's write data taken from slot 0 whenever slot 0 writes
     - proof ``transform_write_select``
     - equivalent at the transform's ports as the banks see them
   * - top 18
     - ``xta_sram_1p256x32``: bit 21 of ``rdata`` set in every cycle that holds it
     - read check ``twiddle_hold_bit``
     - no reader takes a different word under the partition interface's rules
   * - partition 102
     - ``xta_sram_1p256x32``: ``rdata`` loaded in every cycle
     - read check ``twiddle_load_always``
     - no reader takes a different word under the partition interface's rules
   * - top 17
     - ``xta_sram_2p512x32`` of bank 1: ``b_read_done`` left out of ``read_due``
     - check ``bank1_read_due``
     - the memory gate's enable never changes under the partition interface's rules
   * - top 11
     - ``xta_channel_ctrl``: ``owner_transform`` never reset
     - proof ``owner_transform_reset``
     - equivalent at the partition's ports
   * - top 28
     - ``xta_channel``: ``bank_b_en`` never reset
     - proof ``bank_b_en_reset``
     - open, differs at the memory model's read input
   * - partition 111
     - ``xta_channel``: ``bank_a_en`` left out of the memory gate's enable
     - none
     - open, can be shown at the partition's ports
   * - partition 109
     - ``xta_sram_2p512x32`` of bank 1: ``a_rdata`` loaded in every cycle
     - read check ``bank1_load_always``
     - open, no answer within 15 minutes with the window spacing as a rule
   * - top 20
     - ``xta_fill``: load condition of ``fill_wr_addr`` inverted
     - none
     - open
   * - top 29, partition 24 and 27
     - extra reads of a bank (``xta_average`` port A enable, ``xta_readout`` bank select and same-word test)
     - none
     - open
   * - partition 112
     - ``xta_average``: abort term of ``write_valid`` stuck at 1
     - none
     - open, can be shown at the partition's ports

Sign-off's own prover proved top 11 equivalent in release 1.0 and no
longer decides it within its budget, now that ``owner_transform`` also
reaches the memory gate's enable through the crossbar.

Proofs
~~~~~~

``make mutant-proofs`` applies each patch under ``tests/cases/mutants`` to a
copy of the RTL and compares the copy with the original at the ports of a
unit, from a start of zeros with the reset free in every cycle. The units are
the transform, with a word on the data pins counted only with a write, and the
capture front end with the averaging engine, which share one clock. The
equivalence tool runs first. Where it gives no answer within its budget,
Yosys's induction on signals matched by name stands in. A signal that a round
cannot prove equal is left unmatched in the next round, so no round rests on
an unproven match, and a port is never left out. ``MUTANT_PROOFS=bad_write_data``
runs a patch that changes a written word. The equivalence tool reports a
difference, and the induction alone (``MUTANT_EQCHECK=0``) ends with a
difference at ``a_wdata``, so the target fails either way.

The equivalence tool takes the reset as ending after the clock edge at which it
is released (``race: hold``), because the reset leaves its synchronizer on an
edge and is timed by recovery and removal checks. Without that setting it
reports a difference for mutant 13 in which the reset ends exactly at an edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Proof
     - Result of ``make mutant-proofs`` (run 119)
   * - ``capture_phase_reset``
     - the equivalence tool proves it in mode reset with registers free, and its checker accepts the certificate
   * - ``transform_write_select``
     - the equivalence tool gives no answer within its 120 s budget; the induction proves it in 3 rounds with ``write_data_next`` and ``write_data`` unmatched
   * - ``twiddle_hold_bit``
     - the read check is proved by PDR in about 40 s
   * - ``twiddle_load_always``
     - the read check is proved by PDR in about 240 s (11 s in release 1.0)
   * - ``bank1_read_due``
     - the enable check is proved by PDR in about 11 s
   * - ``owner_transform_reset``
     - the equivalence tool runs out of its 120 s budget; the induction proves it in 4 rounds with 6 signals unmatched (``owner_transform``, ``owner_average``, ``next_tw_addr``, ``next_a_addr``, ``next_a_wdata``, ``next_b_addr``)
   * - ``bad_write_data``
     - the equivalence tool reports a difference, and the target fails
   * - ``bad_twiddle_read``
     - the read check fails, and the target fails
   * - ``bad_bank1_read_due``
     - holds bank 1's ``read_due`` at 1; the enable check fails, and the target fails

With one butterfly the transform's slots 0 and 1 always write together and
into different banks, so whenever bank 3 is written its word comes from the
slot that targets it. The mutant changes bank 3's data pins only in cycles
without a write, which the proof confirms for every schedule.

For the read-data mutants the SRAM macros are replaced by a model in which a
port's output holds between accesses, a write puts the written word on it and
a read a stored word. The stored word comes from a box that the proofs cut
out, so it is free in every cycle and the same in both designs, and the box's
inputs are compared, so both designs must make the same accesses. The kit's
clock gate is modelled by its latch, and the partition runs on a clock that
toggles at every step of the induction.

Where the mutant sits in a memory wrapper, a read check replaces the
comparison at the ports. A copy of the mutated wrapper stands beside the
original on the same pins and the same macro, and a bounded model checker
(sby with PDR) proves that every register that reads the wrapper's output
takes the same word from both. Until a reader takes a different word the
two designs hold the same state, so the check covers every port of the
partition. The partition's inputs are held to what the top's sequencer can
drive (``tests/cases/mutants/channel_rules.sv``): strobes low in reset,
configuration writes only between measurements, windows only while armed,
``ctl_transform`` only after ``ctl_busy`` has been low for three cycles and
16 cycles after the last ``bin_req``, ``bin_req`` only once ``ctl_busy`` has
been seen low 10 cycles after ``ctl_transform``, and ``ctl_abort`` in any
cycle. These rules allow more than the top does. They are read from the
top's RTL and not proved against it.

The memory gate opens for an access only when it is requested, held at the
pins or due in a read-data register. Mutant 17 drops bank 1's port B read
from that list. Every port B read of bank 1 comes with another read in the
same cycle: the averaging engine reads all four banks together, and every
read of the readout and the transform comes with a twiddle read. So the gate
opens at the same edges. The check keeps the original partition, adds the
mutated wrapper on bank 1's pins and asserts in every step that both
enables agree. It would also fail on a harmless change such as a gate held
open longer.

Mutant 11 keeps the transform's ownership of the banks through a reset.
Every unit's requests are zero in reset, and the flag reloads at the first
edge after it, so the crossbar passes the same enables.

What stays open
~~~~~~~~~~~~~~~

* Mutant 111 holds a port A access on the bank pins, with the gate closed,
  until the next access. Order is kept, but a core reset in between drops
  the write. In a simulation of the partition alone, an ABORT with
  ``ctl_arm`` low, three cycles long and 256 to 258 cycles after a window's
  strobe, left the four last sums on the pins, and a core reset, a window
  without ``ctl_first``, a transform and a readout then gave up to 1,025
  different bins. Without the reset none differed. The top marks the first
  shot of each phase, which rewrites every sum, so no test at the top can
  show it. The unmutated memory gate stays open while an access is held, so
  the design writes the held sums at once.
* Mutant 28 keeps a port B enable through a reset, so the bank makes an
  extra read in reset. The memory model counts every access, so the
  comparison reports that read as a difference. No reader takes a port B
  word that was not read after the reset, so we expect it to be
  unobservable, but no check shows that.
* Mutant 109 changes bank 1's port A read-data register after a write. Its
  read check fails only when windows come closer together than the top's
  268 cycles. With that spacing as a rule no answer came within 15 minutes.
* With every input free, mutants 18 and 102 differ at ``bin_im``: a
  ``bin_req`` in the cycle of ``ctl_transform`` with ``ctl_abort`` two
  cycles later lets the readout take a stale twiddle word. The top never
  drives this.
* Mutants 29, 24 and 27 add bank reads that no output uses. An extra read
  also reloads the port's read-data register, so a proof must show that no
  reader takes it before the next read. This was not tried.
* Mutant 20 loads ``fill_wr_addr`` one cycle early. It shows only if a gap
  falls between the bins of a pair, and the sequencer requests bins 0 to
  1024 in consecutive cycles. A proof would need the top, which was not
  attempted.
* Mutant 112 lets one more averaging write through after ABORT. A readout of
  the aborted record at the partition's ports would show it. The top never
  reads the bins of an aborted measurement, and the next measurement's first
  shots rewrite every sum.

What was not run
----------------

* Scan shift is simulated by ``scripts/check_scan.py`` without cell delays,
  so shift timing rests on static timing alone.
* Gate simulation has no cell delays, so glitches and hold at the ports are
  left to static timing.
* No formal proof covers the clock-domain crossings beyond sign-off's
  structural crossing check; Gray coding and the reset hand-offs rest on the
  bench's reset sweeps.
