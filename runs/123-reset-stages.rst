123 Reset release stages and clock gates open in reset
======================================================

The clock gates of the RTL now take their domain's reset into the cell's
test enable, and the synchronized core reset is released through a stage
of one flop for each partition and one for the top's core logic
(specification, sections Resets and Clock structure). Both levels were
laid out from synthesis with four threads, in three steps.

Stage inside the partition
--------------------------

The first layout put each partition's stage inside ``xta_channel``, between
its reset pin and its registers. Synthesis then took the partition's clears
from a multiplexer of gates rather than from a reset, and gated a seventh
of the bits it gated before:

.. code-block:: text

   release 1.1:  [SEQ-011] module xta_channel: 485 clock gates for 2302 bits, of which 0 keep a multiplexer
   stage inside: [SEQ-011] module xta_channel: 63 clock gates for 288 bits, of which 0 keep a multiplexer;
                 no gate for 0 bits in small sets and 44 with a late or untimed enable

Placement then stopped on the OR of the new test enable, which drove
nothing: the scan step joined the test enable of every gate to ``scan_en``
and so cut the reset term off the gates of the RTL.

Stages at the top
-----------------

The four partition stages moved to the top (``g_channel[i].u_reset_stage``),
each driving its partition's reset pin, so the partition is cleared from its
pin as in release 1.1 and synthesis built its 485 gates again. The scan step
now joins only the test enables that synthesis tied low and stops on a gate
of the RTL that has no enable of its own:

.. code-block:: text

   scan: 2987 registers swapped, test enable of 485 clock gates joined to scan_en, 6 kept
   SCAN 3991 registers swapped, test enable of 64 clock gates joined to scan_en, 25 kept

Sign-off's gate simulation of this layout passed every run from every
start at the top (``signoff run signoff/xta_top.toml --only gatesim``):

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 523 s
        note: nothing fails under the pending row xta_top:gatesim:synth/* in signoff 1.6d: remove the row if its fault is mended

Flat timing gave +0.382 ns of functional setup and +2.441 ns in shift mode
at the slow corner. The shift-mode worst path now ends in the top's own
registers: from the port through the synchronizer's and the stage's
multiplexers to 1,066 clears behind ``u_core_reset_stage``, which placement
had chained into 15 buffers in series (5.058 ns of arrival). The fabric
reset's 157 clears were chained the same way. Run 124 builds those nets as
trees.

.. list-table:: Flat timing, slow corner (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 116)
     - Release 1.1 (run 119)
     - Stages at the top
   * - func setup
     - +0.394
     - +0.413
     - +0.382
   * - shift setup
     - +2.503
     - +1.803
     - +2.441

Not checked on this layout: sign-off beyond gate simulation, power and the
partition's gate simulation.
