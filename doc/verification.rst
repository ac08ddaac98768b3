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

``tb/xta_tb.sv`` has twelve runs, which take about 20 s together in Verilator.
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
   * - ``reset_release``
     - a command word offered from the middle of each reset, alone and together, so that the port takes it in the first cycle it may, with the release at eight phases of the core clock; minimum-length fabric and combined resets swept from the cycle that takes a STATUS word to the last word of its reply, and combined resets over a command word's crossing; 20 fabric resets swept over a result word's crossing in one measurement, each packet then sent again in full; 10 core resets over a result word's crossing, each packet padded; ABORT in 16 steps around the end of the last window (248 to 264 cycles after the channel's window strobe, 256 and 257 among them), with a core reset behind every other one and a whole measurement after it

The stream monitor holds the ports in every run. While a domain is in reset
``cmd_ready`` is low and no new word is offered on ``res_data``. The core
logic stays in reset until the third ``core_clk`` edge after ``core_rst_n``
rises and the fabric logic until the second ``fab_clk`` edge after
``fab_rst_n`` rises, so the monitor holds both ports to that too.

Partition port rules
~~~~~~~~~~~~~~~~~~~~

``tb/run.sh`` builds the bench with ``XTA_PORT_CHECKS`` defined, which puts a
checker (``tb/xta_channel_check.sv``) on the ports of each of ``u_channel0``
to ``u_channel3``. It fails the run when one of the rules below is broken.
They are the rules that the mutant proofs take as given, and those that make
mutants 111, 112 and 20 unobservable (Surviving mutants).

* Every strobe is low while the partition's reset is asserted and in the
  first cycle after its stage releases.
* ``ctl_window``, ``ctl_transform`` and ``ctl_abort`` last one cycle.
* Configuration writes come only between measurements, and a twiddle write
  never within 10 cycles of a bin request or while ``ctl_busy`` is high.
* Windows come only while armed, at least 268 cycles apart within a
  measurement. ``ctl_arm`` stays high until the transform strobe or ABORT.
* The first window of each phase after ``ctl_arm`` rises carries
  ``ctl_first``, and no later one does. No window of a phase follows the one
  that carries ``ctl_last``.
* ``ctl_transform`` comes while averaging, after three cycles of
  ``ctl_busy`` low, at least 16 cycles after a bin request, and only once
  each phase has had its last shot.
* Bin requests come only in the readout, once ``ctl_busy`` has been seen low
  10 cycles after ``ctl_transform``. Each run starts at bin 0 and counts up
  by one a cycle to bin 1024. Only ABORT, within three cycles, cuts a run.
* ``bin_valid`` follows ``bin_req`` by exactly 10 cycles, and ``ctl_busy``
  is high two cycles after a window or transform strobe that no ABORT
  follows.

Sign-off's own runs of the bench leave the checker out. Its design check
refuses a bench that reaches inside the design (with the checker in, it
fails on 56 places), so the rules are checked by ``tb/run.sh`` alone and do
not count in sign-off's mutant draws. ``tb/unit/run_channel_check.sh`` drives
the checker with one clean measurement, which must pass, and with 17 faults,
each of which must break a rule.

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

With the reset structure that follows release 1.1 and the twelve runs,
sign-off's own draw (``--only mutants``, default seed) catches 26 of 30
(86.7%) and 18 of 20 in control logic (90.0%) at the top, and 26 of 30
(86.7%) and 16 of 20 (80.0%) at the partition, so both checks pass and the
top's row in the pending list is gone. In release 1.1 the top caught 25 of 30
against 26 (run 119). We answer a survivor with a testbench check where a
port of the top can show it, and otherwise with the reason why none can or a
proof that no port of its unit can. The partition port rules that these
answers rest on are checked in every run of ``tb/run.sh`` (Partition port
rules). Sign-off proves top 13 and 17 itself in this draw as well.

.. list-table::
   :header-rows: 1
   :widths: 10 34 20 36

   * - Mutant
     - Change
     - Answer
     - Result
   * - top 11
     - ``xta_channel_ctrl``: ``owner_transform`` never reset
     - proof ``owner_transform_reset``
     - equivalent at the partition's ports (run 119)
   * - top 107
     - ``xta_transform``: bit 15 of bank 3's write data taken from slot 0 whenever slot 0 writes
     - proof ``transform_write_select``
     - equivalent at the transform's ports as the banks see them (run 119)
   * - top 18
     - ``xta_sram_1p256x32``: bit 21 of ``rdata`` set in every cycle that holds it
     - read check ``twiddle_hold_bit``
     - no reader takes a different word under the partition interface's rules
   * - partition 101
     - ``xta_sram_1p256x32``: ``rdata`` loaded in every cycle
     - read check ``twiddle_load_always``
     - no reader takes a different word under the partition interface's rules
   * - partition 109
     - ``xta_sram_2p512x32`` of bank 1: ``a_rdata`` loaded in every cycle
     - read check ``bank1_load_always``
     - open, no answer within 15 minutes with the window spacing as a rule
   * - top 29, partition 26
     - extra bank reads (``xta_average`` port A enable of bank 1, ``xta_readout`` bank select)
     - reason below
     - no reader takes the extra word
   * - partition 29
     - ``xta_readout``: same-word test never true, so both ports read bins 0, 512 and 1024
     - reason below
     - both ports return the same word
   * - top 112
     - ``xta_channel``: ``bin_req_q`` never reset
     - reason below
     - loaded from a port that is low through the reset
   * - partition 10
     - ``xta_clock_gate`` of the capture gate: reset term of the test enable lost
     - reason below
     - shows only in a simulation whose reset never falls
   * - partition 12
     - ``xta_reset_stage``: port reset inverted in shift mode
     - reason below
     - shows only with ``scan_mode`` high
   * - partition 105
     - ``xta_transform``: bit 0 of ``pass`` cleared while idle
     - reason below
     - every start loads ``pass``
   * - partition 111
     - ``xta_channel``: ``bank_a_en`` left out of the memory gate's enable
     - run ``reset_release`` and the port rules
     - no port of the top can show it; the run passes on the mutant
   * - top 20
     - ``xta_fill``: load condition of ``fill_wr_addr`` inverted
     - the port rules
     - no port of the top can show it; every run passes on the mutant
   * - partition 112 (release 1.1)
     - ``xta_average``: abort term of ``write_valid`` stuck at 1
     - run ``reset_release`` and the port rules
     - no port of the top can show it; the run passes on the mutant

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

Partition mutants stand in ``u_channel0`` and top mutants in any copy, so a
name below without an instance means the unit in every channel.

* Mutant 111 (partition) holds a port A access on the bank pins, with the
  gate closed, until the next access. The held access is made at the next
  edge that the gate lets through, before any access requested after it, so
  order is kept and only a core reset in between drops it. A port A access
  is left alone on the pins only when no other bank or table access is
  requested, held or due. While the channel is armed the averaging engine's
  look-ahead reads keep the gate open, and the last write of a transform pass
  is made at the first read of the next pass or of the readout. So a write
  is lost only after an ABORT with ``ctl_arm`` low and a core reset before
  any other access. In a simulation of the partition alone, an ABORT three
  cycles long and 256 to 258 cycles after a window's strobe, a core reset, a
  window without ``ctl_first``, a transform and a readout gave up to 1,025
  different bins. At the top every window after a reset belongs to a new
  measurement, and its first window in each phase carries ``ctl_first``,
  which writes every sum of that phase before the transform reads one (port
  rules above). No port of the top can show it. ``reset_release`` makes the
  ABORT at 248 to 264 cycles after the strobe, with a core reset behind every
  other one, and passes on the mutant.
* Mutant 112 of release 1.1 (partition) lets one more averaging write
  through after ABORT, into the aborted record. Where the capture gate closes
  behind it, the write repeats the same word at the same slot until
  ``ctl_arm`` rises again. ABORT ends the measurement without a transform or
  a result packet, and the next measurement writes every sum with its first
  shots before anything reads them. No port of the top can show it, and
  ``reset_release`` passes on the mutant.
* Mutant 20 (top) loads ``fill_wr_addr`` in every cycle but that of an odd
  bin, where the RTL loads it only there. The address is used only in the
  cycle after an odd bin, and then holds ``bin[9:1]`` of the bin before it.
  The sequencer requests each channel's bins as one run from bin 0 to 1024 in
  consecutive cycles (a port rule above), each returns exactly 10 cycles
  later, and the deconvolution and dB pipeline has a fixed latency and no
  stall. So bin ``2w`` always reaches the fill unit in the cycle before bin
  ``2w+1``, and both give the address ``w``. An ABORT flushes the pipeline,
  and the next run starts at bin 0. No port of the top can show it, and
  every run passes on the mutant. A proof would need the top and was not
  attempted.
* Mutant 109 (partition) changes bank 1's port A read-data register after a
  write. Its read check fails only when windows come closer together than
  the top's 268 cycles, which the port rules now check in every run. With
  that spacing as a rule no answer came within 15 minutes.
* With every input free, mutants 18 (top) and 101 (partition) differ at
  ``bin_im``: a ``bin_req`` in the cycle of ``ctl_transform`` with
  ``ctl_abort`` two cycles later lets the readout take a stale twiddle word.
  The port rules hold every bin request to the readout, so the top never
  drives this.
* Mutant 29 (top) holds the averaging engine's port A enable of bank 1 high,
  so the bank reads slot 1 whenever it does not write. Slot 1 of bank 1 is
  the one that the look-ahead read of window cycle 0 of phase 1 takes, and
  the only reader of that port's word in averaging takes it at cycle 0 of a
  phase 1 window, after reads of the same slot and before the window's first
  write. The transform and the readout own the crossbar when they read, and
  make their own reads first. So every reader takes the same word.
* Mutant 26 (partition) drops one bit of one bank compare of the readout's
  port B enable. A mutant of the compare for bank 2 or 3 would read no word
  for half the bins, which the bench catches, so the survivor is the compare
  for bank 0 or 1, which adds a read of bank 0 or 1 beside the read of bank 2
  or 3. The readout takes port B's word from the bank it asked for, and the
  next request of the extra bank makes its own read, so no reader takes the
  extra word.
* Mutant 29 (partition) never finds bins 0, 512 and 1024 to be one word, so
  port A reads the word that port B reads, at the same address in the same
  cycle. Both ports return that word, which the split takes for ``A`` and
  ``B`` alike, so every bin is the same. It breaks the plan's rule that the
  two ports never touch one address, which the partition's own assertion
  checks, but sign-off draws mutants without assertions.
* Mutant 112 (top) drops the reset of ``bin_req_q``. The register loads the
  port ``bin_req`` at every edge of the ungated ``core_clk``, the top holds
  the port low through the reset (port rules), and the partition's stage
  holds it in reset for two more edges after its port rises. Its readers
  (``req_valid`` and the readout counter, both reset, and the request
  registers, which are read only with ``req_valid``) see the same values as
  in the RTL from the first cycle out of reset.
* Mutant 10 (partition) drops the reset term of the capture gate's test
  enable. The silicon and a simulation clear a register by level or on the
  reset's falling edge, so the open gate changes nothing where the reset
  falls at every register. Only a simulation from a random start, in which
  the partition's stage settles low at time zero with no edge, could show
  it, and sign-off draws mutants from a start of all ones.
* Mutant 12 (partition) inverts the port reset on the stage's shift-mode
  path. With ``scan_mode`` low, as in ``func``, the stage's own flop drives
  the reset and the mutant changes nothing. With ``scan_mode`` high the
  partition would stay in reset while its port is high. The plan gives no
  port function with ``scan_mode`` high except the scan chains, which the
  RTL ties off, so no run of the bench sets it. The scan shift simulation of
  the netlists covers the bypass.
* Mutant 105 (partition) clears bit 0 of ``pass`` at an edge at which the
  transform is neither running nor started. Its gate lets such an edge
  through only with ABORT, whose branch comes first and leaves ``pass`` as
  it is, or in reset, which clears it. A start loads 2, whose bit 0 is
  clear, so the mutated value is never loaded.
* Mutant 28 of release 1.1 (top) keeps a port B enable through a reset, so
  the bank makes an extra read in reset. No reader takes a port B word that
  was not read after the reset, so we expect it to be unobservable, but no
  check shows that. It is not in this draw.

What was not run
----------------

* Scan shift is simulated by ``scripts/check_scan.py`` without cell delays,
  so shift timing rests on static timing alone.
* Gate simulation has no cell delays, so glitches and hold at the ports are
  left to static timing.
* No formal proof covers the clock-domain crossings beyond sign-off's
  structural crossing check; Gray coding and the reset hand-offs rest on the
  bench's reset sweeps.
