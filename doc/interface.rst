Sandomierz-XTA interface
========================

This note gives what is seen at the ports of ``xta_top`` and ``xta_channel``
and in the registers, cycle by cycle where it matters, and the outcome
wherever two requests can meet on one address or resource. Packet formats,
error codes, registers and status words are defined in the specification,
sections Packets, Registers and Resets, and are not repeated here.

Streams
-------

``cmd_*`` and ``res_*`` are valid/ready streams on ``fab_clk``. A word moves in
a cycle in which valid and ready are both high. A word once offered on
``res_data`` is held with ``res_valid`` high until it is taken, across a core
reset too. ``cmd_ready`` may fall in any cycle and says nothing about the
packet in progress. If ``core_clk`` stops while commands are offered, the
block takes words until its 16-word command FIFO is full and then holds
``cmd_ready`` low; once the clock returns, every word taken is decoded once
and in order.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmd_data``
     - in
     - 32
     - ``fab_clk``
     - command word
   * - ``cmd_valid``
     - in
     - 1
     - ``fab_clk``
     - a command word is offered
   * - ``cmd_ready``
     - out
     - 1
     - ``fab_clk``
     - the block takes the word; low while either domain is in reset, and at most 2 ns after ``core_rst_n`` falls
   * - ``res_data``
     - out
     - 32
     - ``fab_clk``
     - result stream word
   * - ``res_valid``
     - out
     - 1
     - ``fab_clk``
     - a word is offered
   * - ``res_ready``
     - in
     - 1
     - ``fab_clk``
     - the host takes the word

A packet on the result stream is never interleaved with another. RESULT
packets leave in channel index order, one for each enabled channel.

Converter interface
-------------------

``adc_pair0`` to ``adc_pair3`` carry four 12-bit unsigned samples per
``core_clk`` cycle, lane 0 first in time. The block registers them at its
pins. In the main role ``pulse_fire[p]`` is at its active level for one cycle
per shot and ``pulse_phase`` gives the phase of the shot. The active level is
high with CONTROL bit FIRE_LOW at 0 (its reset value) and low with FIRE_LOW
at 1, and every bit of ``pulse_fire`` rests at the other level. The window's
first word is the one that the block's input register holds ``D`` cycles after
the cycle in which ``pulse_fire`` is at its active level at the output, that
is, the word presented on
``adc_pairI`` in the ``(D-1)``-th cycle after the pulse cycle (in the pulse
cycle itself for ``D = 1``). Shots follow every
``max(PRI, D + 268)`` cycles, phase 0 shots first.

In the remote role the block holds ``pulse_fire`` at its resting level (low,
or high with FIRE_LOW), drives ``pulse_phase`` low and triggers on the driven
pair's samples by the rule of the specification, section Remote role.

A core reset clears FIRE_LOW, so every bit of ``pulse_fire`` is low during the
reset and after it until CONTROL is written with bit 3 set. A fabric reset
alone leaves FIRE_LOW and ``pulse_fire`` as they were. A write of CONTROL at
idle changes the four bits together, and a write during a measurement is
refused with BUSY. In ``shift`` mode ``pulse_fire`` carries scan data. A board
with an active-low pulse driver keeps the driver disabled in reset, in test
and until status word 0 bit 3 reads 1 (specification, section Fire strobe
level).

Partition interface
-------------------

Every partition input is taken by a flop next to its pin, and every output
comes from a flop. The top drives each input from a flop and registers each
output. Cycle numbers below are at the partition ports.

- ``adc_data`` carries the top's registered sample word. The window strobe
  ``ctl_window`` is high for one cycle, one cycle after ``adc_data`` carried
  the window's first word, with ``ctl_lane``, ``ctl_phase``, ``ctl_first`` and
  ``ctl_last`` valid in the same cycle.
- ``ctl_arm`` is high from the start of a measurement to the end of its
  averaging on each enabled channel. A strobe while ``ctl_arm`` is low is
  ignored.
- ``ctl_busy`` rises within two cycles of ``ctl_window`` or ``ctl_transform``
  and falls after the last write of the window or the last write of the
  transform. ``ctl_exponent`` holds the block exponent of the last transform
  while ``ctl_busy`` is low.
- ``bin_req`` with ``bin_index`` asks for one bin. ``bin_valid`` with
  ``bin_re`` and ``bin_im`` follows after a fixed number of cycles, one bin
  per cycle at most. Bins are requested only after the transform has ended,
  once ``ctl_busy`` has been seen low at least 10 cycles after
  ``ctl_transform``, and not again after ``ctl_abort`` until the next
  transform has ended. ``ctl_abort`` may come in any cycle, also while
  requests are in flight, and does not stop them.
- ``ctl_transform`` is high for one cycle, the cycle in which ``ctl_arm``
  falls, after ``ctl_busy`` has been low for three cycles and at least 16
  cycles after the last ``bin_req``.
- ``cfg_valid`` writes one word. The top makes no configuration write while
  the channel is armed or busy.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - The two ports of one bank in one cycle
     - They never touch one address. In averaging and passes 3 to 10, port A writes and port B reads. In the load pass and the readout both ports read, or both write, different words. An assertion in the transform and in the averaging engine checks it.
   * - A window strobe while the previous window of the channel is still writing
     - Cannot happen, because shots are at least ``D + 268`` cycles apart and triggers are ignored in the 267 words after the word of a trigger that opens a window, whatever its lane. The first write of a window is at least 8 cycles after the last write of the one before.
   * - REG_WRITE, TWIDDLE_LOAD, REF_LOAD or START during a measurement
     - Consumed without effect and answered with ERROR code BUSY. The measurement goes on.
   * - TWIDDLE_LOAD during a transform
     - Refused as above, so the single-port table is never written while the transform or the readout reads it.
   * - A command after ABORT
     - ABORT ends the measurement in the cycle after it is decoded. The partitions then finish the bin requests in flight, reading their banks and twiddle tables for up to 13 more cycles, so the decoder takes the next word 17 cycles later than it otherwise would. A command behind the ABORT is decoded after that and is taken as at idle, a table load or a START included.
   * - ABORT during a measurement while a RESULT packet is being sent
     - The packet is completed. No further RESULT packet is sent.
   * - ABORT at idle
     - No effect and no reply.
   * - STATUS while a RESULT packet waits on ``res_ready``
     - The request is decoded at once and the reply waits in a register. The STATUS packet follows the packet in progress, and its words are taken when its header enters the result FIFO. Further requests before then give no further packet.
   * - An error while an error reply waits
     - The waiting reply keeps its code and its count grows by one. Its payload gives the count.
   * - STATUS and ERROR replies both waiting at a packet boundary
     - The ERROR packet goes first, then the STATUS packet, then the next RESULT packet.
   * - A filled result buffer while both buffers hold unsent packets
     - The readout pauses with its channel's spectrum kept in the banks until a buffer is free.
   * - A core reset while ``res_valid`` is high and ``res_ready`` low
     - The word stays offered until taken. Apart from words written before the reset, which can still be offered at the first two ``fab_clk`` edges after the fall, nothing new is offered until the core side is out of reset, and the rest of the cut packet is then padded with ``0x80008000``.
   * - A core reset during a command
     - ``cmd_ready`` falls with ``core_rst_n`` and is low during the reset. Afterwards the rest of the cut command is taken and dropped, and an ERROR packet of code CUT is sent at the next packet boundary.
   * - A fabric reset during a command or a result packet
     - The core side drops the command being decoded (a cut table load leaves the table invalid), its waiting replies and a STATUS or ERROR packet in progress. The RESULT packet in progress is sent again in full once the fabric side is out of reset. A packet whose last word the host took before the reset is complete and is not sent again.

Reset lengths
-------------

Each reset must be held low for at least 16 cycles of ``core_clk`` and 16
cycles of ``fab_clk``. The first command word after a reset ends is taken as
soon as ``cmd_ready`` is high, which is at most 8 cycles of ``fab_clk`` after
the later of the two resets ends.
