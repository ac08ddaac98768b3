Sandomierz-XTA specification
=============================

Sandomierz-XTA measures near-end and far-end crosstalk on the four pairs of a
cable. The top fires a pulse on one pair, every enabled channel averages the
response of its own pair, transforms the averaged record into a spectrum, and
the top deconvolves each spectrum by the inverse reference-pulse spectrum and
returns it in dB over a 32-bit packet stream. The block is built in IHP SG13G2
as one top level (``xta_top``) holding four copies of one hardened channel
partition (``xta_channel``, instances ``u_channel0`` to ``u_channel3``, all R0).

The same path serves NEXT at the main unit (main role, the block fires the
pulse) and FEXT at the remote unit (remote role, the block triggers on the
driven pair).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Units
   * - top
     - ``xta_top``
     - ``xta_fab_if``, ``xta_async_fifo`` (command and result), ``xta_cmd_decode``,
       ``xta_sequencer``, ``xta_deconv``, ``xta_db``, ``xta_result``,
       ``u_ref0``, ``u_ref1``, ``u_res0``, ``u_res1`` (``xta_sram_1p512x32``),
       ``xta_reset_sync``, ``xta_reset_stage``, ``xta_sync``, ``xta_clock_gate``
   * - partition
     - ``xta_channel``
     - ``xta_reset_stage``, ``xta_capture``, ``xta_average``, ``xta_transform`` with ``BUTTERFLIES``
       instances of ``xta_butterfly``, ``xta_readout``, ``xta_channel_ctrl``,
       ``u_bank0`` to ``u_bank3`` (``xta_sram_2p512x32``), ``u_twiddle``
       (``xta_sram_1p256x32``)

The partition takes no parameter override. Its sizing parameter
``BUTTERFLIES`` (1 or 2) is set by its default value, which is 1: with one
butterfly the total cell count comes nearest the 120,000 the block aims at,
and the outline stays under 7 mm2 at 62% utilization. A channel does not know
its own index. The top tells the channels apart by wiring.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (hold, setup)
     - Logic
   * - ``core_clk``
     - ``core_clk``
     - 7.8125 ns (128 MHz)
     - 0.05 ns, 0.2344 ns
     - channels, sequencer, deconvolution, dB, result buffers
   * - ``fab_clk``
     - ``fab_clk``
     - 10.0 ns (100 MHz), asynchronous to ``core_clk``
     - 0.05 ns, 0.30 ns
     - command and result stream framing

There are two modes. In ``func`` both clocks run at their periods and
``scan_en`` and ``scan_mode`` are 0. In ``shift`` the tester drives both clock
ports at 40 ns with 1.2 ns setup uncertainty, and ``scan_mode`` and ``scan_en``
are 1. There is no capture mode.

Setup is met at slow_1p08V_125C, and hold at slow_1p08V_125C and
fast_1p32V_m40C, with 5% OCV on cells and nets.

Measurement
-----------

A measurement is one driven pair ``p``, a channel mask, ``N = 2^n`` shots per
phase (``n`` from 0 to 8) and two phases ``f`` = 0 and 1.

Main role
~~~~~~~~~

For phase 0 and then phase 1, the sequencer fires ``N`` shots. A shot asserts
``pulse_fire[p]`` for exactly one cycle, at the level that CONTROL bit
FIRE_LOW sets (Fire strobe level). ``pulse_phase`` holds ``f`` from the
first shot of a phase to its last. ``pulse_phase = 1`` fires the pulse half a
sample period earlier than ``pulse_phase = 0``, so a sample of phase 1 sees
the response half a sample later in the response's own time base and is
stored at the odd point next to the even point of the same sample.
``pulse_phase`` changes in the cycle after the last pulse of phase 0. The
first shot fires at most 12 cycles of ``core_clk`` after the START word is
taken at the command port. A START taken fewer than 17 cycles after an ABORT
waits for the ABORT's hold (see the interface document) and fires its first
shot at most 12 cycles after the 17th cycle after the ABORT was taken.

The capture window of a shot opens ``D`` cycles after its pulse (register
DELAY) and lasts 256 cycles. Its first sample word is the one that the top's
input register holds ``D`` cycles after the cycle in which ``pulse_fire`` is
at its active level at the output, and its first sample is lane 0 of that word. Shots follow
each other every ``max(PRI, D + 268)`` cycles (register INTERVAL), which leaves
the averaging pipeline 12 cycles to finish its writes.

Remote role
~~~~~~~~~~~

The block never fires. The top compares every sample of the driven pair
``p`` with the threshold ``T`` (register THRESHOLD). Samples are ordered lane
0 to lane 3 within a word, and the sample before lane 0 is lane 3 of the
previous word. A trigger is the first sample ``s[n]`` of a word for which
``s[n] > T`` and ``s[n-1] <= T``.

The crossing lies in the first half of the sample interval when
``2 (T - s[n-1]) < s[n] - s[n-1]``. The sample ``s[n]`` then comes more than
half a sample after the crossing, and the shot goes to the odd points
(``f = 1``). Otherwise it goes to the even points (``f = 0``). The window
starts at ``s[n]``, at whatever lane it is, and holds 1024 samples.

Triggers are ignored in the 267 words after the word of a trigger that opens
a window, whatever its lane, so windows open at least 268 words apart. A
trigger whose half already holds ``N`` shots is counted but opens no window.
Each accepted trigger, used or not, counts against the trigger limit ``L``
(THRESHOLD bits 31:16, 0 for no limit). The averaging ends when both halves
hold ``N`` shots. If the count reaches ``L`` while a half still holds fewer
than ``N`` shots after that trigger, the measurement ends with an error packet
of code INCOMPLETE and sends no results. A trigger that fills the last open
half is used even when it is the ``L``-th. Triggers are taken from the fourth
cycle after START until the averaging ends.

Trigger pipeline
~~~~~~~~~~~~~~~~

Each converter input meets the pair's input register through buffers alone,
so a converter that keeps delivering samples at idle switches nothing beyond
the register's data pins while the pair's clock is gated. The comparisons
run in the cycle after the input register, on registered values only. With
each word the pair's front end also registers the threshold, lane 3 of the
previous word and that sample's comparison, all on the pair's gated clock.
The flags that the sequencer reads in a cycle are therefore those that
release 1.4 registered with the word, computed from the same samples and the
same threshold value, so every decision falls in the same cycle as before.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Front end of pair ``i``
     - Sequencer and partition ports
   * - 0
     - input register loads word ``W``, THRESHOLD as ``T_W``, lane 3 of
       ``W-1`` and ``s > T`` of that lane under ``T_(W-1)``
     - \-
   * - 0 to 1
     - four comparisons ``s[k] > T_W`` and four half decisions
       ``s[k] + s[k-1] > 2 T_W`` on the registered values
     - pair select, first crossing lane, its half, and the decision to open
       a window, count the trigger or end the measurement
   * - 1
     - \-
     - window strobe, lane, phase, first and last flags in the top's
       partition port registers, sequencer state
   * - 2
     - \-
     - the same in the channel's input registers (window pipeline above)

Release 1.4 held nine flag registers for each pair: four crossing flags and
four half flags of the word just loaded, and the comparison of its lane 3.
Release 1.5 keeps the last one as the flag that lane 0 of the next word needs,
loaded one word later (the comparison of the previous word's lane 3 under
that word's threshold copy), and cleared by the core reset. A flag that says
whether the pair's registers have loaded since the reset holds every output
at 0 until the first load, as release 1.4's cleared registers did. The eight
outputs that the sequencer reads equal release 1.4's eight registers in
every cycle after a reset, and ``make check-trigger-release14`` proves it
with a sequential comparison of the two front ends from reset, with free
converter words and free THRESHOLD values on every edge of the pair's clock.

With START decoded in cycle 0, the sequencer sets the enables of the
measurement's pairs at edge 1, so each pair's gate first lets edge 2
through. The guard set in SETUP reaches 0 at edge 4, and the sequencer
listens from cycle 4 on, to the third word loaded. Its lane 0 pairs with the
lane 3 of the second, so no trigger that the sequencer takes rests on a
sample of an earlier measurement.

The threshold copy keeps every flag equal to release 1.4's in every cycle.
A write of THRESHOLD is refused while a measurement runs, but the first word
of a measurement pairs its lane 0 with a lane 3 loaded in the previous one,
under a threshold that may since have been written. The sequencer does not
read that word's flags, as shown above, but with equal flags in every cycle
the front end can be proved equal to release 1.4's without that argument. Each pair's front end holds 26
registers besides its word (threshold copy, previous lane 3, its flag and the
loaded flag) in place of release 1.4's 9 flag registers.

The sequencer's decision is written so that the late signals come last. The
outcome of a trigger in either half (open a window, fill the last half, end
INCOMPLETE) is formed from the sequencer's registers alone, and the first
crossing lane and its half decision only select between those outcomes.

*Timing budget.* The path runs from a pair's input register through its
comparisons, the pair select and the decision to the window gates, the
partition port registers and the sequencer's state, in one period at the
slow corner. The worst endpoint is the enable of the window gate of the
partition farthest from the driven pair (pair 0 and partition 3, or pair 3
and partition 0), about 3.1 mm of route along the strip. A gating check is
made at the gate's own clock pin, which leads the registers, and the two
clock branches share only the trunk's root and centre stages.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
   * - period less setup uncertainty, 7.8125 - 0.2344
     - 7.578
   * - launch at the pair's gated leaf after the far window gate's clock pin
     - 0.70
   * - 5% OCV on the unshared clock branches
     - 0.17
   * - setup of the window gate
     - 0.20
   * - input register clock to output, local load
     - 0.45
   * - half decision, 13-bit sum against ``2 T``, with the loaded term
     - 1.70
   * - wire from the pair's front end to the sequencer
     - 0.95
   * - pair select, first crossing lane and its half
     - 0.70
   * - selection of the precomputed outcome
     - 0.25
   * - wire to the far partition's window gate
     - 1.00
   * - left as slack
     - 1.46

The wire figures take 0.63 ns/mm of buffered wire and release 1.4's layout
(run 155), in which the flag registers' outputs reached the sequencer at
1.56 ns after the clock. The half decision's 1.70 ns is a target for
synthesis, which must build it as a log-depth comparison: release 1.4's
comparators, which had slack, took about 2.7 ns from the pin to the flag.
In release 1.4 the decision took 4.05 ns after the flags to the sequencer's
state, for +1.51 ns of slack. The comparisons added to that logic unchanged
would leave -0.1 to +0.1 ns, so the decision is rewritten as above. The goal
for the top's worst path stays release 1.4's +0.555 ns, and the converter
inputs must keep at least 2.0 ns, which buffers alone leave with margin
after the 3.5 ns input delay. The routed layout gives +0.845 ns at the worst
window gate and +0.777 ns at the sequencer's state, both from the pair
select register (run 156).

Fire strobe level
~~~~~~~~~~~~~~~~~

CONTROL bit 3 (FIRE_LOW) sets the level of ``pulse_fire`` for pulse drivers
that take an active-low strobe. It was added in release 1.4.

.. list-table::
   :header-rows: 1

   * - FIRE_LOW
     - At idle and in the remote role
     - In the cycle of a shot on pair ``p``
   * - 0
     - every bit low
     - ``pulse_fire[p]`` high, the other bits low
   * - 1
     - every bit high
     - ``pulse_fire[p]`` low, the other bits high

Only the level changes. The cycle of each shot, the ``D`` cycles of the
window counted from the cycle of the active level, ``pulse_phase``, the remote
role and every other behaviour are the same at both settings. FIRE_LOW is a
register of its own, and the top inverts the four outputs of the sequencer's
fire register with it on their way to the pins. The sequencer, its busy flag
and the hold-off rules therefore see the active-high strobe, as before.

FIRE_LOW is cleared by a core reset like every other register, and a write
is refused with BUSY during a measurement. The level therefore changes only
at idle or under a reset, never inside a measurement. In release 1.3 bit 3
of CONTROL was ignored and status word 0 bit 3 read 0.

.. list-table::
   :header-rows: 1

   * - Case
     - ``pulse_fire``
   * - power-up, before the first core reset
     - undefined. The registers start at random with ``core_clk`` running, so
       the pins can rest at either level or show shots
   * - ``core_rst_n`` asserted
     - FIRE_LOW and the fire register are cleared asynchronously with the
       top's core registers, so every bit goes low within the clear's
       propagation delay and stays low through the reset. A shot in progress
       ends at the same time, and its pin may see one more edge where the
       two clears arrive apart
   * - after a core reset
     - every bit low (FIRE_LOW = 0) until a REG_WRITE of CONTROL sets bit 3
   * - ``fab_rst_n`` asserted alone
     - unchanged. FIRE_LOW keeps its value, and a measurement in progress goes
       on. A REG_WRITE whose payload word had reached the core side before
       the reset took effect, otherwise it was dropped with the command
   * - REG_WRITE of CONTROL at idle
     - FIRE_LOW takes bit 3 of the payload on the same ``core_clk`` edge as the
       other CONTROL fields, and all four bits change level together after
       that edge, before any later command is decoded. A write that leaves
       bit 3 as it was leaves ``pulse_fire`` unchanged
   * - REG_WRITE of CONTROL during a measurement, or with an error
     - refused (BUSY, LENGTH), FIRE_LOW and ``pulse_fire`` unchanged
   * - ``shift`` mode
     - not a strobe, and not compared by the test patterns. The fire
       register is on a scan chain, so the pins show its scan data, inverted
       while FIRE_LOW is 1. FIRE_LOW is on a chain too, so the inversion
       follows its scan data

An active-low pulse driver therefore sees its active level on every pair at
power-up, while a core reset is asserted, after every reset until FIRE_LOW =
1 is written, after a write of FIRE_LOW from 1 to 0, and in ``shift`` mode.
Software cannot see an asynchronous reset in time, so the board must gate
the driver's enable in hardware with ``core_rst_n``, the supplies' power-good
and the test mode, and keep it disabled until software has enabled it. The
host sets the level before it enables the driver: REG_WRITE of CONTROL with
bit 3 set, then STATUS, and once status word 0 bit 3 reads 1 the driver may
be enabled and START sent. On such a board every later write of CONTROL
keeps bit 3 at 1, and the driver is disabled before any write that clears
it. The core must be reset after a test in ``shift`` mode.

Record and bank map
~~~~~~~~~~~~~~~~~~~

A record has 2048 points. Window sample ``j`` (0 to 1023) of phase ``f`` is
point ``x = 2j + f``. With window cycle ``c = j / 4`` and window lane
``k = j mod 4`` this is ``x = 8c + 2k + f``.

Sum ``x`` lives in bank ``b = 2 pe + po`` at address ``x[10:2]``, where ``pe``
is the parity of the even-numbered bits of ``x`` (bits 0, 2, ..., 10) and
``po`` the parity of its odd-numbered bits. The four window lanes of one cycle
differ in bits 1 and 2 of ``x``, so they always fall in four different banks.

Capture and averaging
---------------------

The capture front end subtracts the channel's offset ``o`` (12 bits, register
OFFSET of the channel) from each 12-bit sample ``s``, giving
``d = s - o`` as a 13-bit signed value. It keeps one word of history so that a
window may start at any lane.

The averaging engine keeps a 32-bit two's-complement sum per point. The first
shot of a phase writes ``sum[x] = d`` (sign-extended). Every later shot writes
``sum[x] = sum[x] + d``. With ``N <= 256`` a sum never exceeds 21 bits.

While a channel is armed and no window is open, its banks read the eight slots
that window cycle 0 may use: port B the slots of ``f = 0`` and port A those of
``f = 1``. So the read data for cycle 0 is already registered when the window
strobe arrives, and port B then reads the slots of later cycles ahead of their
samples. Each sum read is registered at the bank pins, and the add of that
registered read data to the sample, bank steering included, is one cycle.
Port A writes the new sums. Averaging never stalls inside a window.

The window pipeline at the channel, in cycles after the channel's input
register takes the window's first sample word (cycle 1, the top's input
register being cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded
   * - 0
     - top input register (word ``W``)
   * - 1
     - channel input register (word ``W``)
   * - 2
     - channel input register (word ``W+1``), window strobe, lane, phase, first and last flags
   * - 3
     - window lane samples of cycle 0 with offset removed; port B read address of cycle 1
   * - 4
     - registered read data of cycle 0 at the bank pins; sample of cycle 0 aligned with it
   * - 5
     - port A write address and write data of cycle 0 at the bank pins

So a sample reaches its bank's write port five cycles after the top's input
register, in both roles, and the last write of a window is at the pins 260
cycles after its first word.

On the last shot of a phase (flag ``last``) the engine tracks the largest
magnitude ``|sum|`` written. The register is cleared when ``ctl_arm`` rises,
and the load pass takes the largest value over both phases.

Transform
---------

The transform is a 1024-point complex radix-2 decimation-in-frequency FFT of
``z[m] = x[2m] + j x[2m+1]`` (phase 0 real, phase 1 imaginary), done in place
in the four banks with block floating point. The split into the 1025 bins of
the 2048-point real transform is made as the bins are read out.

Complex word ``m`` is 16-bit real (bits 31:16) and 16-bit imaginary (bits
15:0) in one 32-bit word, kept in the slot of sum ``2m``: bank of ``2m``,
address ``m[9:1]``.

Arithmetic
~~~~~~~~~~

All values are two's complement. ``a >>> s`` is an arithmetic shift right
(rounding towards minus infinity).

*Twiddle table.* Word ``k`` (0 to 255) of the table holds
``C[k] = round(32767 cos(2 pi k / 2048))`` in bits 31:16 and
``S[k] = round(32767 sin(2 pi k / 2048))`` in bits 15:0, with
``round(v) = floor(v + 0.5)``. The host loads it. ``W(k)`` is
``exp(-j 2 pi k / 2048)`` as a pair ``(wr, wi)`` of 16-bit integers:

.. list-table::
   :header-rows: 1

   * - ``k``
     - ``wr``
     - ``wi``
   * - 0 to 255
     - ``C[k]``
     - ``-S[k]``
   * - 256
     - 23170
     - -23170
   * - 257 to 511
     - ``S[512-k]``
     - ``-C[512-k]``
   * - 512 to 1024
     - ``wi`` of ``W(k-512)``
     - ``-wr`` of ``W(k-512)``

*Rounded product.* ``rmul(d, W)`` for ``d = (dr, di)`` is
``((dr wr - di wi + 2^14) >>> 15, (dr wi + di wr + 2^14) >>> 15)``.

*Butterfly.* With input shift ``sh``, inputs ``a`` and ``b`` become
``a' = (ar >>> sh, ai >>> sh)`` and ``b'`` likewise, and the outputs are
``X = a' + b'`` and ``Y = rmul(a' - b', W)``, each component kept to 16 bits.
The shift rule below keeps every component in range, so no output wraps.

Load pass (stages 1 and 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block exponent of the load pass is the smallest ``e >= 0`` for which
``M >> e <= 4095``, where ``M`` is the largest magnitude of the averaging.
Each sum is normalized as ``sum >>> e``, which lies in -4096 to 4095, so the
two stages that follow keep every component within 23,168.

Step ``t`` (0 to 255) reads the sums of complex words ``t``, ``t+256``,
``t+512`` and ``t+768`` (eight reads), and writes those four words:

.. code-block:: text

   u0 = z[t] + z[t+512]          u2 = rmul(z[t] - z[t+512], W(2t))
   u1 = z[t+256] + z[t+768]      u3 = rmul(z[t+256] - z[t+768], W(2t+512))
   z'[t]     = u0 + u1           z'[t+256] = rmul(u0 - u1, W(4t))
   z'[t+512] = u2 + u3           z'[t+768] = rmul(u2 - u3, W(4t))

Word ``m`` of a step goes back to the slot of sum ``2m``, which the step has
just read, so no sum is overwritten before it is read. The step needs two
twiddle words (``2t`` and ``4t`` through the symmetry table) from the
single-port table and four butterflies, so it takes two cycles: all eight
reads in one and the four writes in the next. A sum larger than ``M``, which
the averaging never writes, would wrap modulo 2^16 after normalization.

Passes 3 to 10
~~~~~~~~~~~~~~

Pass ``s`` has span ``h = 2^(10-s)`` (128 down to 1). Its butterflies pair
words ``m`` and ``m + h`` for every ``m`` whose bit ``log2 h`` is 0, with
twiddle ``W(n 1024 / h)``, ``n = m mod h``. Output ``X`` goes to ``m`` and
``Y`` to ``m + h``.

The input shift of a pass comes from the largest output component magnitude
``P`` of the previous pass (the load pass for pass 3): ``sh = 0`` if
``P < 11585``, 1 if ``P < 23170``, else 2. A radix-2 output component grows by
at most ``2 sqrt(2)``, so every output fits in 16 bits.

Two butterflies run per cycle. They differ in bit ``log2 h + 1`` of ``m``, so
their four words lie in four banks and share one twiddle. Port B reads and
port A writes, one word each per bank and cycle. A pass starts reading only
when the previous pass's last write is done and its largest component is
registered, so a pass never reads a word that is still being written and
always knows its shift before its first butterfly.

The block exponent of the transform is ``E = e + sum of sh`` over passes 3 to
10. After pass 10 the words hold ``Z[k]``, the DFT of ``z`` divided by
``2^E``, with ``Z[k]`` at word ``bitrev10(k)``.

The cycle budget is counted at the partition ports, from the cycle of
``ctl_transform`` to the first cycle with ``ctl_busy`` low. A drain lasts from
the end of a pass to the first read of the next, or after pass 10 to the fall
of the transform unit's busy.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles, two butterflies
     - Cycles, one butterfly
   * - ``ctl_transform`` to the first read request (port register, start)
     - 2
     - 2
   * - load pass, stages 1 and 2
     - 512
     - 1,024
   * - drain after the load pass
     - 10
     - 12
   * - passes 3 to 10
     - 8 x 256
     - 8 x 512
   * - drain after each of passes 3 to 10
     - 8 x 8
     - 8 x 8
   * - last write at the bank pins, ``ctl_busy`` register
     - 1
     - 1
   * - total at the partition ports
     - 2,637
     - 5,199

The goal is 5,700 cycles at one butterfly. Status word 1 is counted on the
top's side of the port registers, from the cycle before ``ctl_transform`` to
the cycle after the first with ``ctl_busy`` low. It therefore reads two cycles
more (2,639 and 5,201), and the testbench reports that figure against the
goal.

Readout and split
-----------------

The top reads one bin per cycle by bin index ``k`` (0 to 1024) with a fixed
latency. The channel reads ``A = Z[k mod 1024]`` on port B and
``B = Z[(1024 - k) mod 1024]`` on port A, and the twiddle word for ``W(k)``,
and forms

.. code-block:: text

   P = (Ar + Br, Ai - Bi)
   Q = (Ar - Br, Ai + Bi)
   V = (wi, -wr) of W(k)            (that is -j W(k))
   G = P + rmul(Q, V)               18-bit real and imaginary

For ``k`` = 0, 512 and 1024, ``A`` and ``B`` are the same word, which port B
reads alone, so the two ports never touch one address.

``G`` is twice the bin ``X[k]`` of the 2048-point real transform of the record,
divided by ``2^E``. Bins 0 and 1024 come out real.

Deconvolution and dB
--------------------

The inverse reference spectrum ``R`` is 1024 words of 16-bit real (31:16) and
imaginary (15:0) parts. Word ``k`` for bin ``k`` (1 to 1023) is at address
``k >> 1`` of ``u_ref0`` (``k`` even) or ``u_ref1`` (``k`` odd). Word 0 holds
the real factor of bin 0 in bits 31:16 and that of bin 1024 in bits 15:0, both
taken with a zero imaginary part.

For each bin the top forms

.. code-block:: text

   Y  = ((Gr Rr - Gi Ri + 2^14) >>> 15, (Gr Ri + Gi Rr + 2^14) >>> 15)   20 bits
   Q2 = Yr^2 + Yi^2                                                     40 bits, unsigned
   Eb = E - 1 - n                                                       bin exponent

and the dB code, a signed 16-bit value in steps of 1/64 dB:

.. code-block:: text

   Q2 = 0:  code = -32768
   else:    p     = position of the leading one of Q2 (0 to 39)
            m8    = floor(Q2 * 256 / 2^p) - 256          (0 to 255)
            L     = 1024 p + BASE[m8 >> 5] + ((SLOPE[m8 >> 5] * (m8 & 31)) >> 5)
            code  = ((L + 2048 Eb) * 12330 + 32768) >>> 16
            code  = clamped to -32767 .. 32767

``BASE[i] = floor(1024 log2(1 + i/8) + 0.5)`` for ``i`` = 0 to 8 (0, 174, 330,
470, 599, 717, 827, 929, 1024) and ``SLOPE[i] = BASE[i+1] - BASE[i]``. The
constant 12330 is ``10 log10(2) x 64 / 1024`` in units of ``2^-16``, so each
step of ``Eb`` adds 6.0206 dB. The code is ``10 log10`` of the bin's power in
the record's sample units squared, averaged over the ``N`` shots.

Result buffers
--------------

Bins 0 to 1023 fill the 512 words of one result buffer, bin ``2w`` in bits
15:0 and bin ``2w+1`` in bits 31:16 of word ``w``, and bin 1024 is held in a
register. While one buffer is filled for one channel, the other drains to the
fabric as a result packet. A buffer is free again once the host has taken the
packet's last word at the port. Enabled channels are read out in index order.

The fabric side toggles a flag (``u_fab_if.res_taken``) at the ``fab_clk``
edge that takes a RESULT packet's last word, and only then. The flag counts
only words that the core side wrote since its last reset, the fabric reset
leaves it as it is, and the core reset clears it. The packet builder reads
it through a two-stage synchronizer and frees the buffer of the packet in
progress once the flag differs from its own count of freed buffers, whether
or not the fabric side is in reset at that time.

Packets
-------

Both streams carry packets of a header word and ``length`` payload words.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - type
   * - 27:24
     - channel (result packets), else 0 and ignored in commands
   * - 23:16
     - register address (REG_WRITE), error code (ERROR), flags (RESULT), else 0 and ignored in commands
   * - 15:0
     - length in payload words

.. list-table:: Commands
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Payload and action
   * - 1
     - REG_WRITE
     - 1
     - the value for the register named in bits 23:16
   * - 2
     - TWIDDLE_LOAD
     - 256
     - table words 0 to 255, written to all four channels at once
   * - 3
     - REF_LOAD
     - 1024
     - reference words 0 to 1023
   * - 4
     - START
     - 0
     - starts a measurement
   * - 5
     - ABORT
     - 0
     - ends a measurement at once
   * - 6
     - STATUS
     - 0
     - asks for a status packet

.. list-table:: Result stream packets
   :header-rows: 1

   * - Type
     - Name
     - Length
     - Payload
   * - 8
     - RESULT
     - 513
     - result buffer words 0 to 511, then bin 1024 in bits 15:0 (bits 31:16 zero); flag bit 16 is the role
   * - 9
     - STATUS
     - 2
     - status words 0 and 1
   * - 10
     - ERROR
     - 1
     - bits 15:0 count the errors that this packet reports (at least 1, saturating at 65535)

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - UNKNOWN
     - unknown command type
   * - 2
     - LENGTH
     - known type with another length
   * - 3
     - BUSY
     - REG_WRITE, TWIDDLE_LOAD, REF_LOAD or START during a measurement
   * - 4
     - NOT_READY
     - START with an empty channel mask or an invalid table
   * - 5
     - CUT
     - a command cut by a core reset, reported by the fabric side
   * - 6
     - INCOMPLETE
     - the remote role's trigger limit ran out
   * - 7
     - ADDRESS
     - REG_WRITE to an unknown register

Every command is consumed by its length, whatever its type. A refused or
malformed command has no effect and is answered by an error packet. A command
is checked for type, length and register address before it is checked for
BUSY and NOT_READY. Commands
are decoded without waiting on the result stream. One status reply and one
error reply are held in registers and sent at the next packet boundary. A
reply counts as sent when its header enters the 16-word result FIFO, and its
words are taken then. A second error before the first is sent adds to its
count and keeps the first code. A second status request before the first is
sent is merged with it.

A measurement lasts from START until the last result packet is complete in
the result buffer, or until ABORT or INCOMPLETE. ABORT and STATUS are taken at
any time. ABORT stops the sequencer, the windows and the transforms at once
(window writes already in flight reach the bank pins for two more cycles). A
result packet whose header has been sent is completed, and no further result
packet is sent.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
   * - 0x00
     - CONTROL
     - 1:0 driven pair ``p``; 2 role (0 main, 1 remote); 3 FIRE_LOW (1 inverts ``pulse_fire``); 7:4 channel mask; 11:8 shots code ``n`` (values over 8 act as 8)
   * - 0x01
     - DELAY
     - 15:0 capture delay ``D`` in cycles (0 acts as 1)
   * - 0x02
     - INTERVAL
     - 15:0 pulse repetition interval ``PRI`` in cycles
   * - 0x03
     - THRESHOLD
     - 11:0 threshold ``T``; 31:16 trigger limit ``L``
   * - 0x10 to 0x13
     - OFFSET0 to OFFSET3
     - 11:0 offset of channel 0 to 3

All registers reset to 0.

.. list-table:: Status words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 2:0
     - state: 0 idle, 1 averaging, 2 transform, 3 readout
   * - 0
     - 3
     - FIRE_LOW
   * - 0
     - 7:4
     - channel mask
   * - 0
     - 8
     - role
   * - 0
     - 9
     - twiddle table valid
   * - 0
     - 10
     - reference table valid
   * - 0
     - 11
     - last measurement ended INCOMPLETE
   * - 0
     - 12
     - last measurement ended by ABORT
   * - 0
     - 31:16
     - triggers counted in the current or last measurement, saturating at 65535
   * - 1
     - 15:0
     - transform cycles of the last transform that ran to its end, 0 after a core reset: from the cycle after the top's transform register is set to the first cycle in which the top's busy registers of every enabled channel are low
   * - 1
     - 31:16
     - errors counted by the core side since its reset, CUT aside, saturating at 65535

A table is valid once it is completely loaded. A load cut by a reset leaves
it invalid until loaded again, and a core reset clears both valid flags.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain. The top
releases the synchronized core reset through five stages of
``xta_reset_stage``, one for each partition (``g_channel[i].u_reset_stage``,
driving ``u_channelI.core_rst_n``) and one for its own core logic
(``u_core_reset_stage``). A stage is one flop, cleared asynchronously by the
synchronized reset and set on the next edge of ``core_clk``. So every core
register, in all four channels and the top, leaves reset on the same edge,
the third after the synchronizer's first flop takes the rising
``core_rst_n`` (the third or the fourth after the port rises, since the port
is asynchronous). The fabric domain has no partition and no stage. A
partition's port registers take a strobe from the second edge after their
reset pin rises, and the top's first strobe comes later than that, because
the top's drivers leave reset on the same edge.

The stages split the core reset's distribution by partition. The
synchronizer drives five flops, and each stage drives one partition pin or
the top's own registers with a whole period to spare, so the core reset's
2,030 clears (241 in each partition, 1,066 in the top) no longer hang on one
net across the die that repair builds into a chain of buffers. Layout builds
every net of 64 clears or more (each partition's reset pin, the top's stage
and the fabric reset's 157 clears) as a tree of groups of eight, each driven
from its centre. The stages
stand at the top and not inside the partitions, so that a partition's
registers keep their clear from the partition's reset pin, which synthesis
takes as a reset when it infers clock gates. In ``shift`` mode ``scan_mode``
bypasses the synchronizer and every stage, so the port reaches every
register through two multiplexers and the buffer trees. That path is
bounded at one functional period (7.8 ns) by the shift constraints'
``set_max_delay`` on both reset ports, the same bound as in ``func``, so that
layout builds the reset one tree for both modes. We expect about 0.5 ns for
the port buffer and the synchronizer's multiplexer, 0.3 ns for the stage's
multiplexer, 1.2 ns of buffered wire to the farthest partition pin (1.9 mm)
and about 2 ns for a partition's reset tree, 4.0 ns in all, which leaves
about 3.5 ns after the clear's recovery time, against 2.5 ns in release
1.0. The top's own 1,066 clears lie along the 3.7 mm strip and are reached
from its middle, so they need about as much.

Each reset must be held low for at least 16 cycles of ``core_clk`` and 16
cycles of ``fab_clk`` (160 ns). Assertion reaches every register at once,
through the synchronizer's and the stages' asynchronous clears, so the length
is set by what must see the reset and clear in response:

* the other domain sees a reset through the status synchronizer of its FIFO
  sides, within three of its own cycles, and clears its FIFO pointers in the
  next, four cycles in all (40 ns for the fabric side, 31 ns for the core
  side). The pointer that the other side clears crosses through one stage
  more than the status, so the status arrives no later than the pointer's
  jump to zero and no stale word is taken;
* the core side's status stays low until its stage releases, three
  ``core_clk`` edges after the port, so a core reset of any length is seen
  for at least three more cycles;
* in a simulation from a random register state, a reset that settles low at
  time zero clears the synchronizer on the first clock edge and each stage
  with it, and every clock gate is then open for the next edge (Clock
  structure), so every register is clear by the second edge.

The condition that sets a minimum is an order: the other side must have
cleared its pointers before this side leaves reset, or this side would take
the other's stale pointer. A core reset releases two or three core cycles
after the port and the fabric side has cleared within 40 ns, so the core
reset must last at least about 25 ns. A fabric reset releases one or two
fabric cycles after the port and the core side has cleared within 31 ns, so
it must last at least about 21 ns. The longest of these needs is four cycles
of the slower clock, so 16 cycles of each leave four times that.

.. list-table::
   :header-rows: 1

   * - Reset net
     - Cleared by
     - Released
     - Gates held open
   * - synchronizer outputs, each domain
     - its port
     - second edge of its clock after the port rises
     - none
   * - the fabric's command port flag (``u_core_alive_sync``)
     - ``core_rst_n``
     - second fabric edge after ``core_rst_n`` rises
     - none
   * - ``u_core_reset_stage``, ``g_channel[i].u_reset_stage``
     - the core synchronizer
     - third core edge
     - every core gate of the top and of partition ``i``
   * - fabric registers
     - the fabric synchronizer
     - second fabric edge
     - the fabric gates, the command FIFO's memory gate
   * - the result port's last-word flag (``u_fab_if.res_taken``)
     - the command port flag while it is low (a synchronous clear)
     - with that flag
     - none
   * - a FIFO side's pointers and status flag
     - its own domain's reset
     - with that domain, then held clear while the other side's status is low (a synchronous clear)
     - the FIFO memory gate of the writing side

A reset of either domain alone clears both sides of both FIFOs. While a
domain, or the FIFO behind a port, is in reset, ``cmd_ready`` is low and no
new word is offered on ``res_data``, except that at the first two ``fab_clk``
edges after ``core_rst_n`` falls, words that the core side wrote to the result
FIFO before the reset can still be offered. ``core_rst_n`` also clears a flag on the
fabric side at once, which a two-stage synchronizer on ``fab_clk`` sets again,
so ``cmd_ready`` falls at most 2 ns after the assertion and no word is taken at
a later ``fab_clk`` edge. An error that arises in the core side before it
sees a fabric reset is dropped with the reply that waits.

*Core reset alone.* The fabric side keeps the framing of both streams. It
takes no command word from the assertion until the core side is out of
reset. It drops the rest of a command that the reset cut, taking its words
once the core side is out of reset, and then sends an error packet of code
CUT. Words of that command taken before the reset are dropped with it. A
command cut by several core resets is reported once. A command that was
complete at the port but not yet decoded when the reset came is lost without
a report. A result
word already offered stays offered until it is taken. The rest of a cut result
packet is padded to its stated length with the fill word ``0x80008000`` once
the core side is out of reset. Both tables become invalid, and a measurement
in progress is lost.

*Fabric reset alone.* The core side abandons the command being decoded
(a cut table load leaves that table invalid) and drops the status or error
reply that waits when the reset begins, or whose packet is in progress. An
error that arises during the reset is kept and sent afterwards. A result
packet in progress is sent again in full from its buffer once the fabric side
is out of reset, unless the host took its last word before the reset. A
measurement in progress goes on, and
its results are sent once the fabric side is out of reset.

Partition interface
-------------------

Every partition port is registered inside the partition next to its pin, and
the top drives every partition input from a flop and registers every
partition output. ``cfg_valid`` and ``bin_req`` also drive the enables of the
configuration and bin gates, which stand beside those registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, synchronized reset from the top, released through the partition's own stage at the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``adc_data``
     - in
     - 48
     - sample word, lane ``k`` in bits ``12k+11:12k``
   * - ``cfg_valid``, ``cfg_table``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 1, 8, 32
     - write of the offset register (``cfg_table`` = 0, ``cfg_addr`` = 0) or of twiddle word ``cfg_addr`` (``cfg_table`` = 1); a table write while the transform or the readout owns the table is dropped
   * - ``ctl_arm``
     - in
     - 1
     - high while a measurement uses this channel
   * - ``ctl_window``, ``ctl_lane``, ``ctl_phase``, ``ctl_first``, ``ctl_last``
     - in
     - 1, 2, 1, 1, 1
     - window strobe for one cycle, one cycle after the window's first word; start lane, phase, first and last shot of the phase
   * - ``ctl_transform``, ``ctl_abort``
     - in
     - 1
     - one-cycle strobes
   * - ``ctl_busy``
     - out
     - 1
     - rises two cycles after a window or transform strobe, and falls after the window's last write (port cycle 261, counting from the cycle in which ``adc_data`` carries the first word) or at the transform's end
   * - ``ctl_exponent``
     - out
     - 6
     - block exponent ``E`` of the last transform
   * - ``bin_req``, ``bin_index``
     - in
     - 1, 11
     - bin request
   * - ``bin_valid``, ``bin_re``, ``bin_im``
     - out
     - 1, 18, 18
     - bin ``G``, exactly 10 cycles after its request

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Budget in ``func``
   * - converter samples
     - ``adc_pair0[47:0]`` to ``adc_pair3[47:0]``, lane ``k`` in bits ``12k+11:12k``
     - in
     - 3.5 ns input delay on ``core_clk``
   * - pulse
     - ``pulse_fire[3:0]`` (one cycle, one-hot with FIRE_LOW at 0 and one-cold at 1), ``pulse_phase``
     - out
     - 3.1 ns output delay on ``core_clk``
   * - commands
     - ``cmd_data[31:0]``, ``cmd_valid`` in, ``cmd_ready`` out
     - 
     - 5.0 ns each way on ``fab_clk``
   * - results
     - ``res_data[31:0]``, ``res_valid`` out, ``res_ready`` in
     - 
     - 5.0 ns each way on ``fab_clk``
   * - clocks, resets
     - ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``
     - in
     - resets asynchronous
   * - test
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 
     - 10 ns each way on the 40 ns shift clock

Both streams use valid/ready: a word moves in a cycle in which valid and ready
are both high, and a word once offered is held until taken.

Floorplan
---------

The block is a row of four partitions along the north edge and a strip of
the top's own cells and memories along the south edge, with every port on
the south edge because both neighbours sit south.

Utilization is standard-cell area (scan flops, clock tree and repair buffers
included, fill and decap excluded) over the core area less the macros and
their halos. Both levels are sized for 62% at the final layout: every
register counts at the area of its scan twin, and the synthesized area grows
by 11% for port buffers, the clock tree and repair, which is what layout
added at both levels. The floorplan check holds each final layout to a band
of 57 to 67%, five points either side of the target, because repair and the
spare cells move the figure while the outline cannot grow under 7 mm2.

*Partition.* The four banks are turned 90 degrees and stand in two columns,
so that all four pin edges (685.49 um each) face a central spine. Banks 0 and
1 stand in the west column (R90 and MYR90), banks 3 and 2 in the east column
(MXR90 and R270), and bit ``k`` of a west bank faces bit ``k`` of the east
bank. The crossbar, the averaging adders, the butterfly and the readout sit
in the spine, and the read-data flops along the pin edges. The twiddle table
stands in the south-west corner, mirrored about the x axis (MX) so that its
pins face north, under an escape channel of 32.4 um (30 um rounded up to
rows) that opens into the spine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - core height
     - 1,534.68 um
     - twiddle table 118.78 um, escape channel 32.4 um, two banks of 685.49 um, two 5 um halos, rounded to rows
   * - core width
     - 889.92 um
     - cell area at 62% plus the macros and halos, over the core height
   * - die
     - 899.52 x 1,542.24 um
     - core plus 4.80 um and 3.78 um margins
   * - spine
     - about 440 um
     - core width less two bank widths (219.77 um) and halos
   * - macro halo
     - 5 um
     - the banks' pins face the spine, where their flops stand
   * - ports
     - 167 on the south edge east of the twiddle table, 2.73 um apart
     - configuration, converter samples, clock and reset, control, bins, scan

*Top.* The partitions stand in a row, all R0, with plain 30 um channels
between them that hold no cells. The 192 converter lines are registered at
their pins and run straight north to each partition's ``adc_data`` pins
through corridors 10 um wider than those pins, which hold no SRAM. The four
top SRAMs stand unrotated in the strip, one west of the first corridor and
one in each gap between corridors, with their pins facing the logic below.
The clock, pulse, fabric and test pins stand together between pair 1 and
pair 2, converter interface first, then the fabric bridge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - row of partitions
     - 3,688.08 um
     - four partitions of 899.52 um and three channels of 30 um
   * - strip
     - 332.64 um
     - top cell area at 62% with the SRAMs and their 20 um halos, over the row's width
   * - die
     - 3,697.92 x 1,882.44 um (6.961 mm2, 1.96:1)
     - under the 7 mm2 of the requirements

Spare cells
~~~~~~~~~~~

Both levels carry islands of spare cells, so that a later logic fix can be
made in the metal layers alone. They are the only cells that serve no
function of the design, under 2% of the cells at each level. An island is a fixed mix of gates, flops and
a clock gate beside the tie cells that hold their inputs. Every input is
tied, so that a change cuts one connection to a tie net, and every output is
left open. The flops take the design's scan flop (``sg13g2_sdfrbpq_1``) with
its clock, data and scan pins tied low and its reset tied high, and the
clock gate is the design's ``sg13g2_slgcp_1`` with every input low. The
spares therefore stand outside the scan chains and the clock trees. A tie
cell drives at most eight inputs, the kit's fanout limit. The islands are
added after global placement and scan stitching and are legalized with the
rest of the cells.

The islands stand on a grid over the level's standard-cell area, which is
the bounding box of its rows less the macros, halos and placement blockages
(partial ones too, because legalization keeps cells out of them). The
box is cut into tiles of at most 180 um a side, and every tile that holds
free rows on at least 5% of its area gets one island at the free row point
nearest the centroid of its free rows. The farthest point of a whole tile
lies about 120 um from its centre, which leaves about 30 um for the
legalization of the island and for sites that stand off centre in a partial
tile. Every standard cell must lie within 150 um of the centre of an island.

Instances are named ``spare_<island>_<type>_<n>``, with the island named by
its tile's row and column from the south-west corner (``r0c2``), so a
metal-only change finds each island and type by a name query.

Release 1.4 took 16 of the top's spares for FIRE_LOW (Release 1.4 change).
From release 1.5 the top is laid out again with fresh islands, FIRE_LOW is
made by synthesis from ordinary cells, and every spare is unused again.

.. list-table:: Mix of one island
   :header-rows: 1

   * - Type
     - Cell
     - Partition
     - Top
     - Area (um2)
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 1
     - 7.26
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 1
     - 7.26
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - 1
     - 9.07
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 1
     - 9.07
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 2
     - 5.44
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 1
     - 18.14
   * - ``buf2``
     - ``sg13g2_buf_2``
     - 1
     - 1
     - 9.07
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
     - 1
     - 14.52
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
     - 63.50
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - 1
     - 1
     - 30.84
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1 (32 and 2 inputs)
     - 3 and 1 (24 and 1 inputs)
     - 7.26
   * - island
     -
     - 19 cells, 293.9 um2
     - 15 cells, 208.7 um2
     -

*Partition.* The free rows span 665.3 x 1,534.7 um, from the spine's west
edge to the core's east edge, which only the rows under bank 2 reach. The
grid therefore has 4 columns of 166.3 um and 9 rows of 170.5 um. The
escape channel takes no cells, so it gets no island. Three columns cover the spine, with the crossbar and
the averaging adders along the bank pin edges and the transform's datapath
in the middle. In the south row the first two spine islands stand by the
twiddle table's north-east corner and east of it, the third at the spine's
east edge, and a fourth island stands under bank 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - islands
     - 28
     - three spine columns in 9 rows, and one under bank 2
   * - farthest point of a whole tile
     - 119 um
     - half the diagonal of 166.3 x 170.5 um
   * - cells
     - 532 (392 spares and 140 ties), 1.9% of the 27,547 cells of release 1.2
     - 28 islands of 19 cells
   * - area
     - 8,229 um2
     - 28 islands of 293.9 um2
   * - utilization
     - 63.1%
     - 61.9% in release 1.2 (428,013 um2 of cells on 691,460 um2 of free area), plus 1.2 points

*Top.* The free rows span the strip, 3,690.2 x 310.0 um, so the grid has 21
columns of 175.7 um and 2 rows of 155.0 um. The four SRAMs with their 20 um
halos cover the north row over 456.6 um each, which leaves 7 of its 21
tiles without rows. The mix is lighter than the partition's, with one flop
and one of each gate but the inverter. The partition's mix would take the
top to 66.2%, within the band but with little room for the repair that
follows a later change, so the top keeps about 0.8 points in hand. The 35 islands stand along the whole strip, beside the
converter registers under each partition, and near the deconvolution, dB,
result and fabric-interface logic in the middle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - islands
     - 35
     - 21 tiles in the south row and 14 in the north row
   * - farthest point of a whole tile
     - 117 um
     - half the diagonal of 175.7 x 155.0 um
   * - cells
     - 525 (385 spares and 140 ties), 1.7% of the 30,375 cells of release 1.2
     - 35 islands of 15 cells
   * - area
     - 7,303 um2
     - 35 islands of 208.7 um2
   * - utilization
     - 65.9%
     - 64.9% in release 1.2 (494,631 um2 of cells on 762,140 um2 of free area), plus 1.0 point

Power grid
----------

*Partition.* Metal1 rails join TopMetal1 straps directly, and the supply pins
are on TopMetal1. Metal5 carries supply over the twiddle table and in the via
stacks to the banks' Metal4 pins, which rotation turns horizontal. Metal5
straps across the spine would run along the rails and leave them no room for
their vias to TopMetal1, so there are none.

*Top.* TopMetal2 straps 10 um wide at a 60 um pitch cross the whole die, with
VDD and VSS 10 um apart, so every pair of wide lines keeps the 5 um of the
kit's TM2.bR. Over the partitions only vias join them to the partitions'
TopMetal1 pins. In the strip TopMetal1 straps reach the Metal1 rails, and
Metal5 stripes cross each SRAM's Metal4 supply pins. Six feed points per rail
on the TopMetal2 straps, spread along the long axis and alternating between
the strip and the partitions, are given to sign-off as ``power.sources``.
None of them stands over ``u_channel0``, which is fed along the TopMetal2
straps from its neighbour and so sees the top's largest drop. The
partitions' TopMetal2 straps reach the strip only through TopMetal1 stripes
in the channels, so the TopMetal1 pitch divides the partition period and a
stripe of each net stands in every channel.

The static drop limit of 2% at 1.25 times the four-transform load is 1.6% at
the load itself, shared as 0.8% for the top and 0.8% for the partition,
because the drops of the two levels add.

Clock structure
---------------

Each domain has one clock tree from its port. The core tree of the top drives
the four partitions' ``core_clk`` pins and the top's own core registers, and
through the deconvolution and result gates the four top SRAMs. It is balanced against the insertion delay that the
partition's timing views give, so that flops on both sides of a partition port
see the same mean arrival.

Every unit's clock is gated at its root by its own busy state through
``xta_clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``). A gate
opens for the edge at which the first register beneath it loads, so no gate
adds a cycle to any path. Synthesis gates registers with an enable further,
and its gates hang below the gate of the clock that the register takes in the
RTL.

*Gates in reset.* Every ``xta_clock_gate`` is also open while its domain's
reset is asserted: the cell's test enable is the OR of ``scan_en`` and the
inverted reset of the registers beneath it (the partition's or the top's
stage output, a FIFO side's own reset). The silicon clears a register by
level, so the open gate changes nothing there. An event-driven gate-level
simulation from a random register state evaluates a clear only on the
reset's falling edge or on a clock edge, and a reset that settles low at
time zero has no falling edge. With the gate closed through the reset, the
transform's registers in one partition kept their random start (run 121's
gate simulation). With every gate open, each register sees a clock edge
while its clear is held. The reset term goes to the test enable and not to
the functional enable, so the enable paths keep their timing. The
configuration and bin gates have only about 0.8 ns to spare there.

Synthesis's own gates follow the same rule. Where every register beneath a
gate of synthesis is cleared by one reset, the gate's test enable is that
reset's term, from a NAND2B of ``scan_en`` and the reset beside each gate.
One term shared by all of them would draw the gates on the ungated clock
towards the ports, and the tree that reaches them would grow, which costs
idle power (run 135). A gate of synthesis over
registers without a clear keeps a test enable tied low, which layout joins
to ``scan_en``. A register without a clear must not load in reset, so no
gate may hold both kinds. Where the two kinds share one enable, the cleared
registers get no gate of their own and keep their multiplexer under the gate
of the RTL above them. In the partition these are the capture's sample flags
and the averaging's write flags (21 registers), which share their enables
with the uncleared sample and write words. Release 1.2 had 38 gates of synthesis in each partition and 4 at the
top whose enable is low or can be low in reset, over 159 and 16 cleared
registers, among them OFFSET under ``cfg_valid_q``, the partition's
``bin_re`` and ``bin_im``, and the command framing counter, whose gate takes
``cmd_valid``.

We chose this over the other ways to close it. Writing those gates into the
RTL as ``xta_clock_gate`` would change about thirty registers in six files
and redraw sign-off's mutants, for the same cells. A proof that no port sees
such a register before its first load does not hold, because OFFSET and the
framing counter are read before they first load when a measurement or a
command follows the reset. Taking the
cleared registers off the gates altogether would clock OFFSET, the bin
words and the readout count on the ungated clock at idle. The chosen term
changes no enable path and no clock edge outside reset, so power and the
enable timing stay as they were. The synthesized and the routed netlists
carry the same functional gates and terms. The routed netlists also hold the
spare cells, which drive nothing and whose inputs are tied, so the
equivalence, crossing and constraint checks see no path through them. The release of the reset closes the gates
on the following edge, a whole period after the stage's clock, so the
gating check has a full cycle.

*Partition.* An idle channel clocks only the registers at its control ports
and the channel controller. The controller holds OFFSET, detects the rise of
``ctl_arm`` and forms the start strobes, the bank ownership, the readout count,
``ctl_busy`` and ``ctl_exponent``, so every strobe that starts a unit is formed
on the ungated clock. Each unit gate's enable includes that strobe and holds
while the unit has work. The SRAMs and every register at their pins are gated
together, because all three units share them.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enabled while
   * - ``u_gate_capture``
     - sample register, capture front end, averaging
     - the channel is armed or the averaging pipeline holds a sample
   * - ``u_gate_transform``
     - transform and butterfly
     - a transform runs, or ABORT is seen
   * - ``u_gate_readout``
     - readout
     - a bin request is in flight
   * - ``u_gate_memory``
     - the four banks and the twiddle table (clock pins), the bank and table
       pin registers, the read-data registers
     - a bank or table access is requested for the next cycle, an access is
       held at the pins, or read data is due in its register
   * - ``u_gate_config``
     - ``cfg_table_q``, ``cfg_addr_q``, ``cfg_data_q``
     - ``cfg_valid`` is high at the port
   * - ``u_gate_bin``
     - ``bin_index_q``
     - ``bin_req`` is high at the port
   * - none
     - the other port registers, ``xta_channel_ctrl`` (OFFSET under a gate of
       synthesis on ``cfg_valid_q``), ``bin_valid``, ``bin_re``, ``bin_im``
     - always

The memory gate's enable is the OR of the eight bank port enables and the
table enable that the crossbar selects for the pin registers, the enables
already held in those registers, and each wrapper's read-done flag. Every
register beneath the gate loads a new value only when one of these is high:
a pin register takes the crossbar's enable, or its address and data under
that enable, and a read-data register loads under its read-done flag, which
follows a held read enable by one cycle. So the gate is open at every edge at
which a register beneath it would change, and the function is that of an
ungated clock. The SRAMs share the gate, so all five see the edges of any
access in flight, three for a single read, and none while no access is,
except in reset, when the gate is open.
Synthesis gates the read-data registers under the memory gate by their
read-done flag and builds no multiplexer for that enable, so nothing stands
between a read port and its flop.

*Top.* The four top SRAMs and the registers at their pins sit inside the
deconvolution unit (``u_ref0``, ``u_ref1``) and the result unit (``u_res0``,
``u_res1``) under those units' gates. The deconvolution gate is open while a
reference load or a bin is in flight, and the result gate while a packet is
being filled or drained. The top's core registers at the partition ports that carry a
configuration word, a bin index or a window's lane, phase and shot flags load
only with their strobe. Each partition has three gates for them, opened by the
strobe itself. Each pair's front end clocks its input register, the threshold copy, the
previous lane 3, its flag and the loaded flag under the pair's own gate. The
comparisons of an open pair that the sequencer does not select keep
switching, since holding them would make their flags differ from release
1.4's. The strobes, ``busy``,
``exponent`` and bin-valid registers at the partition ports stay on the
ungated tree, and so do the FIFO pointers,
their synchronizers and the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enabled while
   * - ``g_channel[i].u_config_gate``
     - ``cfg_table_q[i]``, ``cfg_addr_q[i]``, ``cfg_data_q[i]``
     - the command decoder writes partition ``i`` (``chan_cfg_valid[i]``)
   * - ``g_channel[i].u_bin_gate``
     - ``bin_index_q[i]``
     - the sequencer requests a bin of partition ``i``
   * - ``g_channel[i].u_window_gate``
     - ``lane_q[i]``, ``phase_q[i]``, ``first_q[i]``, ``last_q[i]``
     - the sequencer opens a window in partition ``i``
   * - ``g_pair[i].u_clock_gate``
     - pair ``i``'s input register, threshold copy, previous lane 3 and flags
     - from the cycle after START until the drain ends, when mask bit ``i``
       is set or the role is remote and ``i`` is the driven pair
   * - sequencer, deconvolution, dB, fill, result, command decode, result FIFO memory
     - their units
     - as before: a measurement is active, or the unit has work
   * - none
     - partition port strobes and returns, FIFO pointers and synchronizers, reset synchronizers
     - always

*Wake-up latency.* Each gate's enable is formed in the cycle before the edge
that it lets through, from the same signals that the registers beneath it
load from, and the gate's latch passes it while the clock is low. The
latency from a strobe to the first gated edge is therefore zero cycles at
both levels. A sample still reaches its bank's write port five cycles after
the top's input register, and averaging never stalls in a window, since the
capture gate is unchanged and the memory gate is open in every cycle that
the averaging engine writes or reads a bank.

*Enable timing.* A gating check is made at the gate's own clock pin, which
leads the registers beneath it by the gate and its subtree. The memory gate's
enable comes from the units' request registers through the crossbar's
selection, a few gates deep, and has most of a period. The configuration and
bin gates take their enable straight from the partition's port. They are leaf
gates beside their port registers, so they lead the mean arrival by about
0.8 ns at the slow corner. Their enable keeps the partition's input share of
0.25 x 7.8125 = 1.95 ns, less 0.23 ns of setup uncertainty, the lead and 0.14
to 0.21 ns of gate setup at the slow corner, which leaves about 0.7 ns for the
port buffer and the wire to the gate.

At idle the core tree of the partition reaches about 20 registers and 20
gates, against about 100 registers, 130 gates of synthesis and nine SRAM
clock pins before. The top's tree reaches about 140 registers and 50 gates,
against about 340 registers before. At about 5.6 uW for a register's clock
pin and 2 uW for a closed gate's at the typical corner, with the leaf buffers
in proportion, we expect idle to fall from about 12.8 mW to about 6 mW for
the block, or 7% of the full load.

Every SRAM is clocked about 0.5 ns ahead of its read-data flops. The slow
corner clock-to-output is about 6.6 ns for the two-port macro, 6.4 ns for the
single-port 512x32 and 5.1 ns for the 256x32. With 5% OCV, 3% uncertainty and
the 0.34 ns setup of a scan flop, a read path of the two-port macro keeps about
0.3 ns for its wire, and the early clock adds 0.5 ns. The address, data and
mask pins have 0.7 to 0.9 ns of negative setup, but ``MEN``, ``WEN`` and
``REN`` have up to about 1 ns of positive setup, so every SRAM input is driven
straight from a flop at its pins and every read port feeds a flop at its pins
with no logic in between.

Core trunk
~~~~~~~~~~

The ``core_clk`` pin stands on the south edge at x = 1,736.6 um. The four
partitions' ``core_clk`` pins lie on their south edges at y = 336.4 um and
x = 682.1, 1,612.1, 2,542.1 and 3,472.1 um, the first three in gaps between
the strip's SRAMs and the last east of them, which occupy y = 124.7 to
316.1 um. The farthest partition
pin is 2,072 um from the port. We draw the trunk from the port to these
four pins as an H, so that every partition sees the same length of wire and
the same cells, and leave the tree below it to the tree builder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Site
     - Drives
   * - root
     - ``sg13g2_inv_4``
     - at the pin, bottom row
     - 391 um to the centre stage
   * - centre
     - ``sg13g2_inv_16``
     - x = 2,077.1 um, between the middle partitions' pins, y = 54.3 um
     - 930 um to each pair stage
   * - pair, two
     - ``sg13g2_inv_16``
     - x = 1,147.1 and 3,007.1 um, between the pins of each pair, y = 54.3 um
     - 465 um along the strip and 258 um up to each of its two leaves
   * - leaf, four
     - ``sg13g2_inv_16``
     - under each partition pin, in the last row below the keep-out (y = 312.6 um)
     - the partition's pin and the tree of its tap

All four stages invert, so each tap carries the clock in phase. The root
stays an ``sg13g2_inv_4``, so that the pin still loads the chip's tree with
about 12 fF. The horizontal runs lie halfway between the core's lower edge
and the SRAMs' halos, where no SRAM stands over them and the trunk's cells
find rows free of macros.

*Layers and wire rules.* The trunk's nets route on Metal5 along the strip and
on TopMetal1 across it, under a rule of their own: Metal5 at three times its
width (0.6 um, 0.17 ohm/um against 0.52 ohm/um at 0.2 um) and twice its
spacing, and TopMetal1 (0.013 ohm/um) at twice its spacing. The trunk's cells
and its nets from the root to the leaves' inputs are held, so that neither
the tree builder nor repair changes them. Each leaf's output is the tap that
the tree builder extends to the strip's registers.
The tree builder protects the phase at the trunk's root with an inverter
pair in front of it, which the clock-tree step takes out again.

*Balance.* Every sink of the port's net in the strip (registers and clock
gates) moves to the tap of the partition nearest to it along the strip, with
the bounds at the pair and centre stages. Below each tap the tree builder
balances the strip's registers against the partition's pin plus the
insertion delay that the partition's timing view gives. With the
partition's tree built from inverters and buffers, that view reads 0.852 ns
(min) to 1.379 ns (max) at the slow corner and a 0.04 ns input slew, and its
pin loads the tap with 24.0 fF (run 130).

*Expected insertion, slow corner.* Extraction reads about 0.17 fF/um on the
trunk's wide Metal5 beside its neighbours, almost all of it at the wire's
edges, so the extra width costs little capacitance. With the slow corner's
1.12 on the nominal capacitance and the Liberty delays at the input slews
that each stage sees:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (fF)
     - Delay (ns)
   * - root ``inv_4``
     - 100 of wire, 41 of pin
     - 0.17
   * - centre ``inv_16``
     - 360 of wire, 82 of pins
     - 0.23
   * - pair ``inv_16``
     - 240 of wire, 82 of pins
     - 0.19
   * - leaf ``inv_16``
     - 24 of partition pin, about 40 of tree cells and wire
     - 0.08
   * - wires and port
     - at most 160 ohm a leg on Metal5
     - 0.06

The partitions' pins are then reached at about 0.73 ns, against 1.12 ns in
release 1.2 (run 125) and 0.54 ns in release 1.1 (run 119). A first estimate
at 0.1 fF/um had given 0.51 ns. The partition's tree adds about 1.35 ns from
its pin to its registers on average, so its registers see about 2.08 ns, and
the strip's registers, balanced against the view's latest path, slightly
more. The mean over all core registers is then expected near 2.09 ns, just
below the 2.10 ns that this release aims at. The root's stage is the one
that a later change could shorten most: with the centre stage beside the
root and legs of unequal length, the root would drive about 10 um instead of
391 um, for about 0.02 ns of difference between the two halves.

*Fabric stem.* The ``fab_clk`` root is an ``sg13g2_inv_4`` at its pin as
well, and an ``sg13g2_inv_16`` two rows above it drives the fabric tree,
so that the small root never drives the tree's long first wire.

Scan
----

Scan flops are swapped in after the floorplan and stitched by placement after
the first global placement. Chains follow the clock domains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - partition
     - four, all ``core_clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - top
     - three ``core_clk`` chains and one ``fab_clk`` chain of its own
     - ``scan_in[19:16]``, ``scan_out[19:16]``; ``scan_in[4i+j]`` feeds ``u_channelI.scan_in[j]``

Every chain holds fewer than 1,200 flops, and ``scan_in[19]`` to
``scan_out[19]`` is the top's fabric chain. In ``shift`` mode ``scan_mode`` makes every
reset come from its port, the clock gates open on ``scan_en``, and no chain ends
on a synchronizer's first stage. The scan step joins to ``scan_en`` only the
test enables that synthesis tied low, so the gates of the RTL keep the reset
term of their own test enable. ``scan_en`` is distributed by a buffer tree
that settles within one ``core_clk`` period of the mean clock arrival.

The partition's timing views for the top's layout and sign-off are written
from the ``func`` constraints, so they carry no shift-mode arcs. The hand-off
adds shift-mode models of both levels at the three corners. Both kinds net
out the partition's clock insertion delay on the reset's bound, so shift
paths across the partition boundary are timed flat, with the partitions'
netlists and parasitics.

Release 1.4 change
------------------

From release 1.5 on, FIRE_LOW stands in the RTL and is made from ordinary
cells by synthesis. Its register is an ordinary scan flop of the top on a
scan chain, and the top is laid out again with release 1.3's partition. This
section describes release 1.4's metal-only change on release 1.3's layout.

Release 1.4 adds FIRE_LOW (Fire strobe level) to release 1.3 as a change of
the top's metal and via layers alone. The base layers of release 1.3 (active,
poly, contacts, implants and the place of every cell) are kept, and so is the
partition, whose views and GDS are release 1.3's. The RTL of release 1.4 is
release 1.3's with one patch, which adds the register, the inversion at the
pins and the status bit. Synthesis of the patched RTL gives the reference for
equivalence, and the netlist change is written by hand from the changed
registers' cones and made from the top's spare cells, since no tool computes
a functional patch. No cell is added, removed, moved or resized.

The patched synthesis puts FIRE_LOW on the decoder's gated clock with the
other CONTROL fields, an XOR2 between each fire flop and its pin, and bit 3
into the AOI22 that loads the reply register ``u_result.reply_word0[3]``. The
change makes the same functions from 16 spares of five islands: the register
beside the register file, the exclusive ORs near the output buffers, and the
status gates beside the reply registers.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Pins
   * - FIRE_LOW register
     - ``flop`` of island ``r1c13``
     - CLK on ``clknet_leaf_31__00324_``, a leaf of the decoder's gated clock
       (6 sinks before); RESET_B on ``reset_tree_0_80__00501__net``, a leaf of
       the top's core reset (4 sinks before); SCE on ``_04400_``, the CONTROL
       write enable that selects payload bits 0 to 2 into ``reg_pair`` and
       ``reg_role`` (5 loads before); SCD on ``fire_data``; D and Q on the new
       net ``fire_low``
   * - payload bit 3
     - ``buf2`` of ``r0c11``, beside the payload register
     - A on ``u_cmd_decode.word[3]`` (2 loads before), X on ``fire_data``
   * - FIRE_LOW fanout
     - ``buf4`` and ``buf2`` of ``r1c13``
     - A on ``fire_low``; X on ``fire_low_pins`` (6 loads) and on
       ``fire_low_status`` (1 load)
   * - ``pulse_fire[0]``
     - ``inv``, ``mux2`` and ``buf4`` of ``r0c10``
     - the output buffer ``output6597`` on the inverter and on A0, the
       inverter on A1, ``fire_low_pins`` on S, X into the ``buf4``, which
       drives the port net
   * - ``pulse_fire[1]``
     - ``nor2``, ``aoi21`` and ``buf2`` of ``r0c10``
     - the output buffer ``output6598`` on NOR2 A and AOI21 A1,
       ``fire_low_pins`` on NOR2 B and AOI21 A2, the NOR2 on B1, Y into the
       ``buf2``, which drives the port net
   * - ``pulse_fire[2]``
     - ``inv`` and ``mux2`` of ``r0c11``
     - the fire flop's net on the inverter and on A0, the inverter on A1,
       ``fire_low_pins`` on S, X to the output buffer ``output6599``
   * - ``pulse_fire[3]``
     - ``nor2`` and ``aoi21`` of ``r0c11``
     - the fire flop's net on NOR2 A and AOI21 A1, ``fire_low_pins`` on NOR2
       B and AOI21 A2, the NOR2 on B1, Y to the output buffer ``output6600``
   * - status word 0 bit 3
     - ``nand2`` of ``r1c17`` and of ``r1c18``
     - the first takes ``net5312`` (the status reply taken, 7 loads before) and
       ``fire_low_status``; the second takes the bit's AOI22 output ``_04106_``
       and the first, and drives ``_04107_`` in place of the inverter
       ``_22497_``, which is left in place with its input tied low

The fire flops stand about 300 um from the output buffers. For bits 0 and 1
the exclusive OR and a spare buffer follow the output buffer, so the fire
flop's net and its long wire stay exactly as they were, and a buffer still
drives the port. Island ``r0c10`` holds the only two spare buffers beside the
output buffers, so bits 2 and 3 place their exclusive ORs in ``r0c11``, on
the way from the flops to the buffers, ahead of the output buffer. Their fire
flops' nets are routed again. The NOR2 and AOI21 form an exclusive OR:
``!((q & f) | !(q | f))``. On the reply register's load, ``_04107_`` becomes
``!_04106_ | (net5312 & FIRE_LOW)``, and ``_04106_`` is low whenever
``net5312`` is high, so the bit loads FIRE_LOW with a status reply and keeps
every other load as it was. The buffer on payload bit 3 keeps the long way
to the register off the payload flop, whose paths into the decoder would
otherwise lose about 0.9 ns (run 147). In every case the fire flop's own net
keeps driving the sequencer's busy logic, so the sequencer still reads the
active-high strobe.

The register uses its scan multiplexer as the load enable, so it needs no
gate of its own, and it takes the same clock gate, enable and clear as
``reg_role``, so it gets their next-state function and leaves reset on the
same edge. The decoder's gate is an RTL gate whose test enable holds it open
in reset (Clock structure), so FIRE_LOW reads its clear in a reset from a
random start, as the other CONTROL fields do. The register stays off the
scan chains. Putting it on one would change that chain's length and order,
which the tester's patterns and the hand-off carry, and its scan
multiplexer already serves as the load enable. The register itself is
therefore not tested by scan.

The change touches 36 nets: 15 new ones, the fire flops' nets of bits 2 and
3, the port nets of bits 0 and 1, the clock and reset leaves, the write
enable, payload bit 3, ``net5312``, ``_04106_`` and ``_04107_``, and 10 tie
nets that lose spare inputs (one also takes the freed inverter's input).
Every changed net keeps the kit's fanout limit of eight. Only the touched
nets lose their wires and are routed again, on Metal2 to
Metal4 with pin access on Metal1, below the core clock trunk on Metal5 and
TopMetal1, so that no new wire runs beside the trunk. Every other net's
wiring is held as fixed shapes while the router runs, so that no neighbour
is moved. A spare whose pin the held wiring shuts in cannot be reached, and
the change file then names the next spare of that island.
TopMetal2, TopVia2 and the power grid are not touched. An antenna violation
of a new route would be cured by jumpers alone, because diodes would be base
layers.
