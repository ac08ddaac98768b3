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
   * - ``tb/unit/run_fab_reset_write.sh``
     - the whole top with a minimum-length fabric reset after each fabric cycle of a REG_WRITE of CONTROL that changes FIRE_LOW, at 25 core phases (900 cases, section Fabric reset across a CONTROL write)
   * - ``tb/unit/run_stream_cases.sh``
     - the whole top at its ports: an ABORT at idle while the second RESULT packet of a measurement waits behind a stalled first one, at masks 0011 and 1100 and ``n`` from 0 to 2; a minimum-length fabric reset while the host stalls the last word of the first packet for 20 to 220 fabric cycles, with one and with four channels, and with two words left; the same reset at seven points from 0.25 ns to three fabric cycles after the host has taken the first packet's last word, with one, two and four channels; eight core resets falling at phases from 0.5 to 9.5 ns of a fabric cycle under a full stream of REG_WRITEs, with no word taken after the fall. ``make check-stream-cases-release15`` sees each case but ``fab_reset_before_last`` fail on release 1.5's RTL, and ``make check-stream-cases-release16`` sees the three cases of a reset after the last word fail on release 1.6's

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

The bench stands inside ``tb/xta_tb_checks.sv``, the top of every run, which
watches the top's ports through it. Sign-off lets no bench reach into the
design, by name or by bind, so these checks see the ports alone. After a core
reset that the fabric side has seen, ``cmd_ready`` must stay low until the
second ``fab_clk`` edge after the fourth core edge of the release. The core
side's FIFO status flag is held clear by the core reset stage until the third
edge and first loads at the fourth, and the fabric side's two-stage
synchronizer shows it two of its own edges later at the earliest.

The stream monitor holds the ports in every run. While a domain is in reset
``cmd_ready`` is low and no new word is offered on ``res_data``, which the
monitor holds from the fifth ``fab_clk`` edge after ``core_rst_n`` falls, since
words written before the reset can still be offered at the first two. The core
logic stays in reset until the third ``core_clk`` edge after ``core_rst_n``
rises and the fabric logic until the second ``fab_clk`` edge after
``fab_rst_n`` rises, so the monitor holds both ports to that too.

Partition port rules
~~~~~~~~~~~~~~~~~~~~

``tb/run.sh`` builds the bench with ``XTA_PORT_CHECKS`` defined, which puts a
checker (``tb/xta_channel_check.sv``) on the ports of each of ``u_channel0``
to ``u_channel3``. It fails the run when one of the rules below is broken.
They are the rules that the mutant proofs take as given.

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

Release 1.4 testbench
---------------------

FIRE_LOW is tested by release 1.4's additions to the bench, made as a patch
to release 1.3's bench and folded into ``tb/`` with the RTL and model
patches for release 1.5. The bench of ``tb/`` is release 1.4's and is held
unchanged in release 1.5. The additions were written from the specification
(section Fire strobe level) and the interface document, with the patched
RTL run only as a black box. The run list stays the twelve runs of release
1.3. Four of them end with a FIRE_LOW phase after their release 1.3 test, and
no release 1.3 step was changed or dropped.

The pulse monitor now follows the level that the bench expects FIRE_LOW to
have. At idle and in the remote role every bit of ``pulse_fire`` must rest at
that level, and a shot is the one bit of the driven pair at the other level
for one cycle. The sample player takes the cycle of the active level as the
pulse cycle, so every compared RESULT packet also checks that the window
starts ``D`` cycles after it. A core reset clears the expected level at its
assertion. An accepted write that changes bit 3 must move all four bits to
the other level in one cycle, after its value word is taken and before the
reply to the next command, and a shot must never fire before that. Every
other write, and every refused one, must leave ``pulse_fire`` as it is.
Every status check compares word 0 bit 3 with the expected level, and in the
remote role ``pulse_phase`` must stay low.

.. list-table::
   :header-rows: 1

   * - Run
     - FIRE_LOW phase
   * - ``commands``
     - writes at idle that set, keep and clear bit 3 while the other fields change; BUSY for writes of bit 3 in the averaging and the transform at FIRE_LOW 0, and in the averaging, the transform and the readout at FIRE_LOW 1, each measurement then whole; FIRE_LOW 1 written right before START with ``D`` = 1; one shot on every pair at FIRE_LOW 1, each ended by ABORT
   * - ``remote``
     - a remote measurement at FIRE_LOW 1 with its RESULT packet and trigger count, and one that ends INCOMPLETE, with ``pulse_fire`` high throughout
   * - ``reset_core``
     - minimum-length core resets at FIRE_LOW 1 at idle and in a capture window, ``pulse_fire`` low from 1 ns after the assertion; a REG_WRITE or STATUS offered from the middle of the reset and taken in the first cycle it may, then bit 3 read as 0, or set again by that first write
   * - ``reset_fab``
     - minimum-length fabric resets at FIRE_LOW 1 at idle and in a capture window, ``pulse_fire`` kept high; STATUS and REG_WRITE as the first access, FIRE_LOW read back as 1 and then cleared by that first write; the measurement goes on with its shots at FIRE_LOW 1 and its RESULT packet whole

Release 1.4's cross-check (``make check-fire-low-bench`` at release 1.4's
commit) ran the patched bench on release 1.3's RTL and release 1.3's bench on
the patched RTL. The four runs above failed on release 1.3's RTL, in a
FIRE_LOW check, and every other run of both pairings passed (run 145). Sign-off's coverage and mutants on the patched design are in
run 146. No mutant of that draw falls in the FIRE_LOW register, the status
bit or the inversion at the pins.

Not tested: the strobe in ``shift`` mode, since the RTL bench has no scan
chains, and the exact edge on which FIRE_LOW loads. The ports show only
that it loads after its value word is taken, before the first shot of a
START right behind it and before the reply to a STATUS behind it.

Fabric reset across a CONTROL write
-----------------------------------

``tb/unit/run_fab_reset_write.sh`` (``make check-fabric-reset-write``)
builds the whole top's RTL with the clock-gate and SRAM models of the
top-level testbench and watches its ports alone. Each case starts from both
resets held for the minimum length and a STATUS, and a case that clears
FIRE_LOW first writes CONTROL ``0x259`` (pair 1, FIRE_LOW, mask 5). The host
then offers a REG_WRITE of CONTROL that changes FIRE_LOW, the mask and the
pair (``0x259`` over the reset value, or ``0x3A2`` over ``0x259``) and
``fab_rst_n`` is held low for 160 ns. The host offers STATUS from the
middle of the reset, so that it is the first access after it.

We number the fabric edges from the one that takes the header (edge 0), so
the payload word is taken at edge 1. The reset is asserted 1.25 ns or
8.75 ns after each edge from -2 to 6, that is from before the header is
offered to five cycles after the payload word is taken, when the write has
reached its register in every phase. The core clock takes 25 phases against
the fabric edges in the 250 ns beat of the two clocks, 0.3125 ns apart, and
each offset is run at all of them and in both directions of FIRE_LOW. That
makes 900 cases in 1 ms of simulated time, 13 s with the build.

The specification decides a case by whether the payload word had reached
the core side before the reset (section Fire strobe level). We take the
time at which it does from the Resets section. The core side sees the
fabric side's status through a two-stage synchronizer, within three core
cycles, and the pointer of a word crosses through one stage more, so a word
taken at a fabric edge reaches the core side at the third core edge after
it. The reset counts from its assertion, which reaches every
register at once. The bench therefore expects:

* CONTROL unchanged where the port had not taken the payload word when the
  reset was asserted, or where the third core edge after its take came
  after the assertion;
* CONTROL at the new value where that edge came before the assertion.

The specification gives the stages of the pointer only through this
comparison with the status, so the faulty inputs below include the rule
moved one core edge either way. Both fail on the RTL, so the RTL's boundary
lies at exactly the third edge.

The outcome is left free only where the two clocks meet. With a core edge
within 0.1 ns of the payload word's take, or the third core edge within
0.1 ns of the assertion, a synchronizer may resolve either way in silicon,
and the bench then checks only that the outcome is one of the two and that
the pins and the status agree. The band is a setting of the bench, not a
figure of the specification. The clocks are placed so that no core edge
comes within 0.156 ns of a fabric edge or an assertion, so none of the 900
cases is free.
With the band widened to 0.2 ns (``+guard_ns=0.2``) 56 cases are free and
the run passes.

In every case the bench also checks that:

* status word 0 bit 3, the mask and the role are all old or all new, and
  ``pulse_fire`` rests at the level of bit 3;
* ``pulse_fire`` reads 0000 or 1111 after every change, with ``pulse_phase``
  low, and changes at most once, after the port took the payload word and
  before the STATUS reply;
* ``cmd_ready`` and ``res_valid`` are low from the assertion of a fabric
  reset to the second fabric edge after its release, at every edge and, for
  ``cmd_ready``, in mid-cycle, and ``cmd_ready`` is low from the third
  fabric edge of a core reset until the core logic leaves reset;
* the STATUS offered in the reset is the first word taken after it, within
  8 fabric cycles of the release, its reply is the first packet, status word
  1 reads 0 and no other word follows;
* after each core reset FIRE_LOW reads 0, and ``pulse_fire`` is 0000 from
  1 ns after the assertion.

The outcomes were the same in both directions (run 162). Where an offset
shows both, the delay from the payload word's take to the next core edge
decides between them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Reset 1.25 ns after the edge
     - Reset 8.75 ns after the edge
   * - -2 to 1
     - dropped in every phase
     - dropped in every phase
   * - 2
     - dropped in every phase
     - written in 10 phases, with the first core edge 0.156 to 2.969 ns after the take, dropped in 15 (3.281 to 7.656 ns)
   * - 3
     - written in 18 phases (0.156 to 5.469 ns), dropped in 7 (5.781 to 7.656 ns)
     - written in every phase
   * - 4 to 6
     - written in every phase
     - written in every phase

In each direction 97 writes were dropped after the port had taken their
payload word, and 79 took effect after the reset was asserted.
``make check-fabric-reset-write-cases`` runs the bench on six faulty inputs,
each of which must fail with its line:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - First failing check
   * - ``fire_low_no_clear``
     - FIRE_LOW in a register without reset
     - FIRE_LOW read as 1 after a core reset (647 cases)
   * - ``fire_low_late``
     - FIRE_LOW loads a core cycle after the other CONTROL fields, while the core side sees the fabric side
     - write dropped where the rule has it written (72 cases)
   * - ``write_after_reset_seen``
     - the register file takes a payload word registered in the cycle in which the core side sees the reset
     - write taken where the rule has it dropped (72 cases)
   * - ``ready_in_reset``
     - the command FIFO ready whenever it has room
     - ``cmd_ready`` high while the fabric logic is in reset (every case)
   * - ``rule_early``, ``rule_late``
     - the bench's rule at the second or the fourth core edge, on the RTL as it stands
     - 72 cases each against the rule

Not covered: netlists, since the bench runs the RTL alone; glitches within
a time step and the delay from a reset to the pins, which rest on static
timing; writes during a measurement, which are refused with BUSY; and
resets longer than the minimum.

Stream cases
------------

``tb/unit/run_stream_cases.sh`` (``make check-stream-cases``) builds the
whole top's RTL like the bench above and runs each case as a simulation of
its own, a time-out or a missing verdict counting as a failure.

* ``abort_idle``: two channels, the host stalls the first RESULT packet
  after its header and three words, the measurement ends (a REG_WRITE of
  DELAY gives no error), and an ABORT follows. Both RESULT packets must come
  whole, with the STATUS packet between them and its bit 12 clear.
* ``fab_reset_last`` and ``fab_reset_last4``: with one and with four
  channels, the host takes 512 payload words and stalls the last for 20, a
  random number or 220 fabric cycles, then a fabric reset of the minimum
  length. The packet must come again word for word, then the rest.
  ``fab_reset_before_last`` stalls with two words left.
* ``fab_reset_taken``, ``fab_reset_taken2`` and ``fab_reset_taken4``: with
  masks 0001, 0011 and 1111, the host takes the whole first packet and
  ``res_ready`` falls after the edge that takes its last word. A
  minimum-length fabric reset then falls in one of seven runs: 0.25 ns after
  that edge, 0.1 ns before and after the first falling and the first rising
  ``core_clk`` edge after it (never earlier than 0.25 ns), and 0.25 ns into
  the second and third fabric cycles. The taken packet is complete, so no
  packet may be cut, each later channel's packet must come once and in
  order, channel 0's must not come again, no ERROR packet may come, and a
  STATUS reply must then show idle with bit 12 clear. Each run prints where
  its reset fell against the take and both core edges.
* ``core_reset_cmd``: eight core resets, falling 0.5 to 9.5 ns after a
  fabric edge, under a full stream of REG_WRITEs of OFFSET0 to OFFSET3. No
  word may be taken from the fall until the third core edge after the
  release, the first word after the release must be taken within 8 fabric
  cycles, and at most one CUT report may come for each reset.

On release 1.5's RTL the first four fail for the reasons that the mends
address, and ``fab_reset_before_last`` passes
(``make check-stream-cases-release15``, which ``make ci`` runs).

``make check-stream-cases-release16`` (also in ``make ci``) runs the three
cases above on release 1.6's RTL and requires each to fail with a second copy
of channel 0's packet. That RTL sends the copy when the reset falls before the
first falling ``core_clk`` edge after the take, so the check rests on the
clock phases that the bench's seed gives (at least two such runs in each
case with seed 7). Release 1.5 fails the same way, and its check requires
that too.

Not covered: payload values against the model (the resent packet is
compared with the words first offered), a STATUS or ERROR packet or a later
channel's packet cut by the fabric reset, a reset after the host has gone on
to take the next packet's header, a reset within 0.25 ns of the take or
later than the third fabric cycle after it, resets longer than the minimum,
a cut table load, and the delay from ``core_rst_n`` to ``cmd_ready``, which
``make reset-to-fire`` times on the layout. The bench holds the design's
assertions off until the first reset has settled, as the top-level bench
does, because a reset stage that starts high in a random start keeps a
partition out of reset until the first core edge in simulation.

Sign-off's checks
-----------------

Both levels' configurations run the testbench, coverage and mutants. The
figures of release 1.2 come from the sign-off runs of run 126 on the final
RTL and bench, and those of release 1.1 (in brackets) from run 119.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - lines covered
     - 100% [98.8%]
     - 99.7% [99.2%]
   * - branches covered
     - 99.1% [97.8%]
     - 98.0% [97.5%]
   * - mutants caught, all
     - 90.0% (27 of 30) [93.3%]
     - 80.0% (24 of 30, against 26) [83.3%]
   * - mutants caught, control logic
     - 80.0% (16 of 20)
     - 95.0% (19 of 20)
   * - gate simulation, synthesized and final netlists
     - 24 of 24 [22 of 22]
     - 24 of 24 [14 of 22]

The top's RTL comparison of this release first reported three registers of
the deconvolution's tag delay line as different and left four without a
partner, and the project's equivalence check of the top gave no proof. The
delay line was an unpacked array that synthesis names as one word. Written
as three registers, it proves at both (run 125).

The top's RTL comparison pairs every register with the RTL. It once found
counterexamples for the window flags that the top registers for each
partition (``first_q``, ``phase_q``, ``abort_q``), because synthesis numbered
the four copies of each unpacked array from the other end than sign-off's
RTL reader, so copy k met copy 3-k. Synthesis now reads arrays as bits named
the way the reader names them, and the comparison passes with no register
set aside (run 112).

Random start with the resets held
---------------------------------

Sign-off's gate simulation applies the bench's reset, which has a falling
edge, so it cannot see a register that clears only through a clock edge.
``make check-reset-start`` runs the synthesized and the final netlists of
the top and its four partitions from three random two-state starts (seeds
1, 2 and 3), with both resets low from time zero and never released, the
converter and command inputs at zero and ``scan_en`` low. After 20 fabric
cycles every flop whose clear is held must read zero. The check also counts
the flops that it sees against those of the netlists, and lists every gate
of synthesis that passes no edge at that point.

Release 1.2's netlists fail it. Whether a clear falls at time zero
depends on the start that the seed draws for its reset path. In seed 1 the
clear of one partition settled low without an edge, and 66 flops beneath
gates of synthesis kept their start (among them OFFSET, ``bin_re``,
``bin_im``, the capture and transform counters and ``max_mag``). In seed 2
the clear of the command framing counter did, and 9 of its bits kept
theirs. Seed 3 passed, since every clear over such gates fell at time zero
in that draw, which is why the check runs three seeds. The netlists of run 136
pass all three seeds at both stages of the flow, with 2,190 of 15,939 flops
held in reset. ``make check-reset-start-cases`` ties the test enable of the
partition's forced-open gates low again in a copy of its netlist, and the
check fails on it (55 flops in seed 1).

A gate held open by a clear lets its registers load at the edge where the
clear ends, while the RTL's enable would hold them. The project's
equivalence checks of both levels therefore take the reset as ending after
that edge (``race: hold``), as the mutant proofs do (section Proofs).
Without it the partition's check reports the 144 registers beneath the
forced-open gates as different, each with ``core_rst_n`` low.

Trigger against release 1.4
---------------------------

Release 1.5 moves the remote trigger's comparisons behind the input
registers (specification, section Trigger pipeline) with the bench held as
released, so two proofs compare the new logic with release 1.4's, in ``make
check-trigger-release14`` (``scripts/trigger_equivalence.sh``):

* The pair front end ``xta_pair_input`` against release 1.4's input register
  and nine flag registers (``tests/cases/trigger/pair_flags_release14.sv``),
  in a sequential comparison that asserts equal words, crossing flags and
  half flags on every edge of the pair's clock after a reset of two edges,
  with free converter words, free THRESHOLD values and the reset free
  afterwards. It is proved by k-induction.
* The sequencer against release 1.4's, taken from release 1.4's commit, with
  the same registers, so the proof matches them by name and proves every
  register input and output equal (358 points).

Each proof runs once more on a faulty copy, the loaded term left out of the
lane-3 flag and the two halves' window outcomes swapped, and must fail
there. Both proofs and both faulty copies ran as expected in 30 s.

Surviving mutants
-----------------

The draws are sign-off's mutants checks on the RTL with the reset stages at
the top and the clock gates open in reset, run with the testbench and its
port checks. Release 1.7's top draw is release 1.5's, since the mends of
releases 1.6 and 1.7 left the numbers of the earlier expressions as they
were. It catches 23 of 30 against the 26 it needs in the whole runs of
runs 164 and 167 and in the release runs (runs 165 and 168), with the same
seven survivors, and caught 24 on release 1.5's top in run 157, which
stands in the pending list. The command kept survivor 18 in runs 156, 164,
165, 167 and 168 and set it aside in run 157, when its set-aside analysis
reached its CPU limit. The partition's passes with 27 of 30 (16
of 20 in control logic). Its mutants are simulated in ``dut.u_channel0``
under the top's testbench, so its survivors too would have to show at the
top's ports.

The draw comes from each expression's own text, so the new front ends and
the rewritten decision moved the numbers of release 1.4's draw (runs 146 and
153) and put two mutants in the new logic, ``lane`` of the sequencer and the
loaded flag of pair 1, which the ``remote`` run catches. The seven survivors
are release 1.4's seven changes under new numbers (runs 156 and 157), and
the table gives both.

We answer a survivor with a testbench check where a port of the top can show
it, and otherwise with a proof that no port of its unit can. Sign-off lets no
bench reach into the design, so a check on the partition interface or on the
memory pins cannot be part of the runs that the draws use. None of the seven
changes what the top's ports show. They change the release of one partition
by an edge, extra reads that no reader takes before its own next read, a
read-data register in cycles without a reader, a memory clock edge, an
address that the fill loads early, or a flag that no reset clears but that
is set before it is read, and the top's sequencer drives no input that
brings any of these to its ports. Sign-off replaces a survivor that a proof
shows to change no output, or whose analysis shows that it changes only
reads that no output uses or a memory's idle pins. On the top both analyses
end without an answer on every survivor. Their command lines carry CPU
limits of 20 s for the proof and 27 s for the set-aside analysis, the same
at a patience of 4 (run 127), 10 and 20 (run 140, the mutants check alone on
the machine with twelve jobs), so no setting of the configuration gives them
longer. We list this in the pending list as a fault of the command, and
``make mutant-proofs`` stands in for the analyses below.

.. list-table::
   :header-rows: 1
   :widths: 10 34 22 34

   * - Mutant
     - Change
     - Answer
     - Result
   * - top 25 (1.4: 24)
     - ``xta_reset_sync``: the core synchronizer bypassed, so the core side leaves reset two edges early
     - check of ``cmd_ready`` after a core reset (``tb/xta_tb_checks.sv``)
     - caught in the draw (``reset_sweep``)
   * - top 18 (1.4: 17)
     - ``xta_sram_2p512x32`` of bank 1: ``b_read_done`` left out of ``read_due``
     - check ``bank1_read_due``
     - the memory gate's enable never changes under the partition's input rules
   * - top 19 (1.4: 18)
     - ``xta_sram_1p256x32``: bit 21 of ``rdata`` set in every cycle that holds it
     - read check ``twiddle_hold_bit``
     - no reader takes a different word under the input rules
   * - top 21 (1.4: 20)
     - ``xta_fill``: load condition of ``fill_wr_addr`` inverted
     - read check ``fill_pair_address``
     - every result buffer write is the same, with bins in the readout's order
   * - top 24 (1.4: 23)
     - ``xta_reset_stage``: partition 3's stage bypassed, so it leaves reset one edge before the top
     - proof ``partition_release_early`` under the first window rule, which ``top_window_rules`` proves at the top
     - open, no answer within 1,411 s (below)
   * - top 29 (1.4: 29)
     - ``xta_channel``: ``bank_b_en`` never reset
     - read check ``bank_b_en_reset``
     - every port B word is taken after a read that followed the last reset, so the one extra read in a reset is never taken
   * - top 30 (1.4: 30)
     - ``xta_average``: port A enable of bank 1 stuck at 1
     - read check ``average_bank1_enable`` with ``take_average``, ``take_transform`` and ``take_readout``
     - no reader takes a word that only an extra read has loaded, under the input rules; the access check was proved once and has no answer within 15 minutes on its own (below)
   * - top 11 (1.4: 11)
     - ``xta_channel_ctrl`` of partition 3: ``owner_transform`` never reset
     - proof ``owner_transform_reset``, written for the partition's draw
     - unobservable at the partition's ports (run 154). The draw's runs start from zeros, where a register that is never reset holds what its reset would give, so no run of the bench can catch it, and sign-off's set-aside analysis took it as an unused read in runs 140 and 152
   * - top 108 (control)
     - ``xta_transform``: bit 15 of bank 3's write data taken from slot 0 whenever slot 0 writes
     - proof ``transform_write_select``
     - equivalent at the transform's ports as the banks see them
   * - partition 10
     - ``xta_clock_gate``: capture gate not held open in reset
     - proof ``capture_gate_reset``
     - open, differs with every input free (below)
   * - partition 24
     - ``xta_readout``: bank 1 also read on port B when bank 3 is asked
     - read check ``readout_bank_select``
     - open, no answer within 15 minutes
   * - partition 27
     - ``xta_readout``: the same-word test never true, so bins 0, 512 and 1024 read their word on both ports
     - read check ``readout_same_word``
     - open, no answer within 15 minutes
   * - partition 102 (control)
     - ``xta_sram_1p256x32``: ``rdata`` loaded in every cycle
     - read check ``twiddle_load_always``
     - no reader takes a different word under the input rules
   * - partition 106 (control)
     - ``xta_transform``: bit 0 of ``pass`` cleared in every idle cycle
     - proof ``transform_pass_idle``
     - open, undecided (below)
   * - partition 109 (control)
     - ``xta_sram_2p512x32`` of bank 1: ``a_rdata`` loaded in every cycle
     - read check ``bank1_load_always``
     - open, no answer within 15 minutes
   * - partition 111 (control)
     - ``xta_channel``: ``bank_a_en`` left out of the memory gate's enable
     - none
     - open, can be shown at the partition's ports (below)

The bench bounded the release of a reset only from above, so mutant 24
survived every reset run. The new check judges ``cmd_ready`` in the middle of
each fabric cycle. On a copy of the RTL in which the core synchronizer passes
the port straight through, three of the four reset runs fail
(``reset_core``, ``reset_both``, ``reset_sweep``). ``reset_fab`` passes,
because its only core reset ends together with the fabric's. On the RTL
every run passes, and so do the draw's own runs without a mutant.

Proofs
~~~~~~

``make mutant-proofs`` applies each patch under ``tests/cases/mutants`` to a
copy of the RTL and compares the copy with the original at the ports of a
unit, from a start of zeros with the reset free in every cycle. The units are
the transform, with a word on the data pins counted only with a write, the
capture front end with the averaging engine, which share one clock, the
partition, and the partition behind its reset stage and the top's port
registers. A check of the top itself, with the partitions and stream FIFOs
as boxes, proves rules that the partition proofs take. The equivalence tool
runs first. Where it gives no answer within
its budget, Yosys's induction on signals matched by name stands in. A signal
that a round cannot prove equal is left unmatched in the next round, so no
round rests on an unproven match, and a port is never left out.

The equivalence tool takes the reset as ending after the clock edge at which it
is released (``race: hold``), because the reset leaves its synchronizer on an
edge and is timed by recovery and removal checks. Without that setting it
reports a difference for mutant 13 of release 1.0 in which the reset ends
exactly at an edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Proof
     - Result of ``make mutant-proofs`` on this RTL
   * - ``capture_phase_reset``
     - the equivalence tool proves it in mode reset with registers free, and its checker accepts the certificate
   * - ``transform_write_select``
     - the equivalence tool gives no answer within its 120 s budget; the induction proves it in 3 rounds with ``write_data_next`` and ``write_data`` unmatched
   * - ``owner_transform_reset``
     - the equivalence tool gives no answer within its budget; the induction proves it in 4 rounds with 6 signals unmatched
   * - ``twiddle_hold_bit``, ``twiddle_load_always``
     - the read checks are proved by PDR
   * - ``bank1_read_due``
     - the enable check is proved by PDR
   * - ``fill_pair_address``
     - the read check is proved by PDR in about 1 s
   * - ``bank_b_en_reset``
     - the read check is proved by PDR in under a minute
   * - ``top_window_rules``
     - both window rules are proved by PDR at the top in under a minute (run 137)
   * - ``take_average``, ``take_transform``, ``take_readout``
     - the take checks are proved by PDR in 62 s, 40 s and 26 s (run 137)
   * - ``average_bank1_enable``
     - the access check was proved by PDR in 25 s beside the take assertions, and gives no answer within 15 minutes on its own (run 137), so it is not in the target
   * - ``bin_valid_latency``
     - the partition's bin latency is proved by PDR in about 30 s
   * - ``top_request_rule``
     - the request rule gives no answer within 15 minutes at the top (run 137)
   * - ``readout_bank_select``, ``readout_same_word``, ``bank1_load_always``
     - the read checks give no answer within 15 minutes
   * - ``top_channel_rules``
     - 7 of its 29 assertions are proved by PDR in 12 minutes, with no answer on the rest, and the run was stopped (run 137)
   * - ``transform_pass_idle``
     - the equivalence tool gives no answer within its budget, and the induction, with ``pass`` unmatched, ends with a difference at ``busy`` and ``exponent``
   * - ``capture_gate_reset``
     - the equivalence tool reports a difference, at a bank's write data
   * - ``partition_release_early``
     - with the window rule in the release view the equivalence tool gives no answer within 1,411 s and finds no difference (run 137); with every input free it reports one at a bank's write data
   * - ``bad_write_data``
     - the equivalence tool reports a difference, and the target fails
   * - ``bad_twiddle_read``, ``bad_bank1_read_due``, ``bad_fill_address``
     - the check fails, and the target fails
   * - ``bad_average_slot``, ``bad_average_no_read``
     - the check fails within a minute, and the target fails
   * - ``bad_top_window``, ``bad_bin_valid``, ``bad_take_average``
     - the check fails within a minute, and the target fails
   * - ``bad_readout_bank``
     - gives no answer within 15 minutes, because a readout comes only after a whole transform, so it fails the target by its time-out and not by a trace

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
original on the same pins and the same macro, and a model checker (sby with
PDR) proves that every register that reads the wrapper's output takes the
same word from both. Until a reader takes a different word the two designs
hold the same state, so the check covers every port of the partition. The
partition's inputs are held to what the top's sequencer can drive
(``tests/cases/mutants/channel_rules.sv``): strobes low in reset,
configuration writes only between measurements, windows only while armed and
after three cycles of ``ctl_busy`` low, ``ctl_transform`` only after
``ctl_busy`` has been low for three cycles and 16 cycles after the last
``bin_req``, ``bin_req`` only once ``ctl_busy`` has been seen low 10 cycles
after ``ctl_transform``, and ``ctl_abort`` in any cycle. These rules allow
more than the top does. They are read from the top's RTL, and of them only
the window rules below are proved against it.

The rule on windows is new. The top spaces windows at least 268 cycles apart
and ``ctl_busy`` falls 259 cycles after a window strobe, so three quiet cycles
admit every spacing that the top drives. Without the rule a bounded search
on mutant 30 found a trace of 23 steps in which two windows ten cycles apart
give bank 1 a different sum. ``ctl_busy`` rises only two cycles after a
strobe, so windows in consecutive cycles still passed that rule. The rules
therefore also keep the two cycles before a window free of windows. A window
must also come at least 16 cycles after the partition's last bin request, as
the transform strobe must. Without that rule the readout could still own the
banks when the averaging engine reads cycle 0 ahead of a window, and PDR
gave no answer on mutant 30's averaging sums within 15 minutes. With it they
are proved in about a minute.

For mutant 30 the read check is split in two. ``average_bank1_enable`` proves
that the mutated averaging engine makes every port A access of the original
with the same pins, so a read of the original loads the same word in both.
The take checks prove on the RTL as it stands that every reader of port A
(the averaging sum of cycle 0 of phase 1, the load pass operands and the
second word of a readout pair) takes its word in the cycle after a read of
the original. Together they show that no reader takes a word that only an
extra read has loaded.

Window rules at the top
~~~~~~~~~~~~~~~~~~~~~~~

Two rules are proved on the top's RTL itself (``top_window_rules``):

* ``ctl_arm`` is high in the two cycles before every window;
* neither of those cycles holds another window.

A third, that a window comes at least 16 cycles after the partition's last
bin request, is checked there too (``top_request_rule``). Its check assumes
that each partition box returns a bin only ten cycles after the request,
which ``bin_valid_latency`` proves of the partition under the input rules.
The assumption only limits a registered output of the box by the box's
inputs of earlier cycles, and the rules only limit the top's registered
outputs, so the two proofs together would hold for the composed design. The
partition's side is proved, but PDR gave no answer on the top's side within
15 minutes, so the request rule is still read from the RTL: a measurement
starts only after the fill has taken the last bin of the previous one.

The check reads the top with scan off on one clock and cuts out the four
partitions and both stream FIFOs, so every partition output and every word
and flag that a FIFO returns is free in every cycle, and the top's SRAMs
return free words. The rules are asserted at the partitions' port registers,
and PDR proves both. The release view of mutant 23 passes a window to the
partition only after two cycles of ``ctl_arm``, and the read checks take the
second rule. This is an assume-guarantee split in which the top's side
assumes nothing of the partitions.

The other rules of the read checks were also asserted at the top
(``top_channel_rules``), but that check cannot pass as it stands. Three of
the rules count cycles of ``ctl_busy`` low, and ``ctl_busy`` is free at the
partition box. A proof of them would need the partition's own guarantee on
``ctl_busy`` (high two cycles after a strobe, low 259 cycles after a window),
proved at the partition under the rules.

An extra read reloads its port's read-data register, which is harmless until
a reader takes that word before the port's next read of the original. The
checks of mutants 30, 24 and 27 keep the original partition and add the
mutant's side of the ports beside it: its crossbar terms, pin enables and
memory gate, and a copy of the mutated averaging engine or readout. They
assert that the mutant keeps every access of the original and that no reader
takes a word that an extra read has changed. An extra read of the address of
the original's last read, with no write to it since, loads the same word
again. Mutant 27 moves a word from port B to port A of one bank, so its check
also carries the words themselves (``shadow_port.sv``). Mutant 29 differs
from the original only until the first memory edge in a reset, because no
unit asks for a read in reset. Its check proves both that and that every port
B word is taken after a read that followed the last reset.

The memory gate opens for an access only when it is requested, held at the
pins or due in a read-data register. Mutant 17 drops bank 1's port B read
from that list. Every port B read of bank 1 comes with another read in the
same cycle: the averaging engine reads all four banks together, and every
read of the readout and the transform comes with a twiddle read. So the gate
opens at the same edges.

The fill's check holds the bins to the order in which they reach it. The
sequencer requests each channel's bins 0 to 1024 in consecutive cycles, every
stage from the partition to the fill has a fixed latency, and ABORT clears
the valid flags of the deconvolution and the dB unit together, so an odd bin
always follows its even bin in the next cycle. The rule is read from the RTL
and not proved against it.

What stays open
~~~~~~~~~~~~~~~

* Mutants 23 and 10 change which edges a partition's registers see just
  before and after a reset: partition 3 leaves reset an edge before the top,
  or the capture gate is shut while the reset is held. Registers without a
  reset beneath those gates then keep older words, such as the capture's
  word of history. The equivalence tool, with every input of the view free,
  reports a difference at a bank's write data (frame 12 for mutant 10, frame
  24 for mutant 23). In the trace of mutant 23 the arming and the window
  reach the partition in the same cycle, right after the top's release, so
  the first sum takes the stale history word. The top arms a channel three
  cycles before its first window, and the top's check proves at least two.
  With that
  rule in the release view the equivalence tool found no difference and no
  proof within 1,411 s, and a miter of the two views was not reduced by
  ABC's signal correspondence within 8 minutes. Mutant 23 stays open
  (run 137). Mutant 10 was not run with the rule.
* Mutant 106 clears bit 0 of ``pass`` only while the transform is idle, and
  ``start`` loads the pass again. The proof needs the invariant that the two
  passes agree while the transform runs, which matching by name cannot
  express and the equivalence tool did not find within its budget.
* Mutant 111 holds a port A access on the bank pins, with the gate closed,
  until the next access. Order is kept, but a core reset in between drops
  the write. In a simulation of the partition alone, an ABORT with
  ``ctl_arm`` low, three cycles long and 256 to 258 cycles after a window's
  strobe, left the four last sums on the pins, and a core reset, a window
  without ``ctl_first``, a transform and a readout then gave up to 1,025
  different bins. The top marks the first shot of each phase, which rewrites
  every sum, so no test at the top can show it. A proof would need that rule
  and a model of the words in the banks.
* Mutant 30 is proved unobservable under the input rules, but only the take
  checks of its proof are in the target. Its access check (the mutant makes
  every port A access of the original with the same pins) was proved in
  25 s once, beside the take assertions, and gives no answer within 15
  minutes on its own. Of the rules that its proof needs beyond those of
  release 1.2, the two window rules are proved at the top and the request
  rule (a window 16 cycles after the last bin request) is not. Its check at
  the top assumes the partition's bin latency, which is proved, and gave no
  answer within 15 minutes (run 137).
* Mutants 24, 27 and 109 reload a read-data register where the original
  does not. PDR gives no answer on their checks within 15 minutes, so they
  stay open. That of the readout gets no answer on its bad input either,
  because a readout comes only after a whole transform. A longer run
  (``CHECK_TIMEOUT``) was not tried.
* The input rules of the read checks and the fill's bin order are read from
  the RTL and not proved against the top, except the two window rules. The
  checks of every rule at the top (``top_channel_rules``,
  ``top_request_rule``) stand beside the target without an answer.

What was not run
----------------

* Scan shift is simulated by ``scripts/check_scan.py`` without cell delays,
  so shift timing rests on static timing alone.
* No bench reaches the spare cells, whose outputs are open. That each one
  is present, tied and open rests on the floorplan check
  (``scripts/check_floorplan.tcl``), and the scan check leaves the spare flops
  off its chain count by name.
* Gate simulation has no cell delays, so glitches and hold at the ports are
  left to static timing.
* No formal proof covers the clock-domain crossings beyond sign-off's
  structural crossing check; Gray coding and the reset hand-offs rest on the
  bench's reset sweeps.
