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
(``python3 -m pytest model``, 28 tests) hold it to:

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
failed. ``tests/cases/gen_vectors.py`` writes the seven scenarios that the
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

``tb/xta_tb.sv`` has ten runs, which take about 30 s together in Verilator.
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
   * - ``reset_core``, ``reset_fab``, ``reset_both``, ``reset_sweep``
     - each reset alone mid-command, mid-table-load, mid-result, mid-window and mid-transform; both together from a random start; minimum-length resets swept over the cycles of a command word's crossing; the first access after each reset

Sign-off's checks
-----------------

Both levels' configurations run the testbench, coverage and mutants. The
partition's figures come from its whole sign-off run (run 012), which passed;
the top's from CI's run of the same checks at commit ``81adb87`` and from the
top's run of the remaining checks (run 107).

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - lines covered
     - 98.8% (682 of 690)
     - 99.2% (1,715 of 1,729)
   * - branches covered
     - 97.8% (225 of 230)
     - 97.5% (662 of 679)
   * - mutants caught, all
     - 93.3% (28 of 30)
     - 86.7% (26 of 30)
   * - mutants caught, control logic
     - 85.0% (17 of 20)
     - 95.0% (19 of 20)
   * - gate simulation, synthesized and final netlists
     - 20 of 20
     - 20 of 20

The top's RTL comparison pairs every register with the RTL. It once found
counterexamples for the window flags that the top registers for each
partition (``first_q``, ``phase_q``, ``abort_q``), because synthesis numbered
the four copies of each unpacked array from the other end than sign-off's
RTL reader, so copy k met copy 3-k. Synthesis now reads arrays as bits named
the way the reader names them, and the comparison passes with no register
set aside (run 112).

Surviving mutants
-----------------

Each survivor was read and, where an input can show it, answered with a
better test. Survivors of the top's draw that are now caught:

* a stuck bit of the lane-0 threshold comparison of pair 3, by the threshold
  check in every lane (``remote``);
* ``xta_async_fifo``: a stuck bit of the synchronized read pointer on the
  command FIFO's write side, which moves the full flag by one place. The core
  clock is now held while the fabric offers commands, in four rounds that
  start at each read pointer modulo 4; exactly 16 words must be taken, and
  every word decoded once and in order (``commands``);
* ``xta_sequencer``: the ABORT term of the channels' abort stuck at 0, by an
  ABORT during the transforms followed at once by a new START whose results
  must be whole (``backpressure``);
* ``xta_sequencer``: the launch of the first shot tied to the wrong state,
  which delays the first shot by a shot interval, by the bound on the first
  shot's latency after START (every main-role run);
* ``xta_channel``: the window's last-shot flag of one channel stuck at 1,
  which lets every shot's sums set the largest magnitude, by the ``cancel``
  case (shots of +A, +A, +A and -A), whose partial sums need one more bit
  than its final sums (``fullscale``).

By our reading of the RTL, which no simulation has confirmed, the others
change nothing that a port can show:

* ``xta_readout``: a stuck bit in the bank select of a port B read or in the
  same-word test for bins 0, 512 and 1024 adds a read that no output uses or
  reads one word on both ports; the kit's model returns the same data either
  way. The assertion that the two ports never touch one address sees the
  second case, but mutants run without assertions.
* The read-data enables of the SRAM wrappers stuck at 1, or a stuck bit on
  the hold path of a read-data register: the register then loads or changes
  only in cycles after which nothing reads it until the next read loads it
  again, and the macro's output holds between reads.
* ``xta_capture``: the lost reset of the sample's phase flag; the flag is
  loaded in every cycle that sets the sample's valid flag, and read only
  with it.
* ``xta_average``: the abort term of the write enable stuck at 1 lets one
  more write through after an abort, which the next measurement's first shot
  overwrites. Port A's enable of one bank stuck at 1 adds reads of the
  address that the speculative read of cycle 0 has already read, with no
  write to it in between.
* ``xta_fill``: the inverted condition of the address register loads the same
  address one cycle earlier, since bins arrive in even and odd pairs without
  a pause between them.

One survivor of the top's control draw has no test and no complete reading:
a stuck select bit of the transform's write data (``xta_transform``). By our
reading it forces one bit of bank 3's write data to the value of one slot of
the write crossbar, which a later slot overrides whenever bank 3 is written;
whether some slot order of the schedule exposes it has not been shown.

What was not run
----------------

* Scan shift is simulated by ``scripts/check_scan.py`` without cell delays,
  so shift timing rests on static timing alone.
* Gate simulation has no cell delays, so glitches and hold at the ports are
  left to static timing.
* No formal proof covers the clock-domain crossings beyond sign-off's
  structural crossing check; Gray coding and the reset hand-offs rest on the
  bench's reset sweeps.
