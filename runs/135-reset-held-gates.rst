135 Gates of synthesis held open in reset
=========================================

Design review G1 found that a register beneath a clock gate of synthesis
whose enable is low in reset sees no clock edge while its reset is held.
Both levels were synthesized again, with the register record written beside
each netlist, and laid out with four threads (``make THREADS=4
layout-channel final-top``).

Gates closed in reset
---------------------

The register record of release 1.2 names the gate before every register
bit, and the cell of each bit tells whether it has a clear. In the
partition 40 of synthesis's 485 gates hold cleared registers (165 bits),
and 3 of those gates also hold uncleared ones. At the top 4 of 64 gates hold
the 16 bits of the command framing counter ``u_fab_if.cmd_remaining``. The
random-start check below lists every gate of synthesis that passes no edge
while the resets are held with the inputs at zero: 38 of the partition's 40
and all 4 of the top's.
The two open ones carry the channel controller's ``exponent``, whose enable
is high in reset.

.. list-table:: Cleared registers beneath gates closed in reset, release 1.2
   :header-rows: 1

   * - Level
     - Gates
     - Bits
     - Registers
   * - partition
     - 38
     - 159
     - ``u_ctrl.offset`` and ``readout_count``, ``bin_re``, ``bin_im``, ``u_average.max_mag``, ``read_count``, ``read_active``, ``read_phase`` and the write flags, ``u_capture.count``, ``active``, ``lane``, ``first``, ``last``, ``phase`` and the sample flags, ``u_transform.count``, ``exponent``, ``norm``, ``pass``, ``span_bit``, ``load_pass``
   * - top
     - 4
     - 16
     - ``u_fab_if.cmd_remaining``, on ``cmd_valid``

The top's four gates take the ``cmd_valid`` port on their enable and a
tied test enable, so they are shut whenever ``cmd_valid`` is low in reset.
Only the RTL's ``u_count_gate`` above them is held open. Synthesis reports
that 16 bits of the top keep a multiplexer, but no gate of its own was held
open by a reset in release 1.2.

Fix
---

Synthesis now gives every gate of its own whose registers share one clear
the test enable that the RTL's gates have on that clear, ``scan_en`` OR the
inverted clear. In this run the gates took it from the NAND2B of ``scan_en``
and the clear that synthesis builds for the RTL's gates, one net for all of
them (run 136 gives each gate its own). The netlist is written again with
those connections, so the synthesized and routed netlists carry the same
term. A gate over both cleared and uncleared registers stops synthesis,
because an uncleared register must not load in reset. In the partition
three gates did. Leaving out only their cleared bits made synthesis pack
the other flags of the same enables with uncleared words again, so the
capture's sample flags and the averaging's write flags (21 bits), which
share their enables with the uncleared sample and write words, are now
left ungated, with a multiplexer under the capture gate.

.. code-block:: text

   release 1.2: [SEQ-011] module xta_channel: 485 clock gates for 2302 bits, of which 0 keep a multiplexer
   run 135:     [SEQ-011] module xta_channel: 481 clock gates for 2281 bits, of which 0 keep a multiplexer
   run 135:     FORCED OPEN: 34 clock gates of synthesis over 144 cleared registers take scan_en OR the inverted clear
   run 135:     FORCED OPEN: 4 clock gates of synthesis over 16 cleared registers take scan_en OR the inverted clear

The scan step now keeps every test enable that takes ``scan_en``:

.. code-block:: text

   release 1.2: scan: 2987 registers swapped, test enable of 485 clock gates joined to scan_en, 6 kept
   run 135:     scan: 2987 registers swapped, test enable of 447 clock gates joined to scan_en, 40 kept
   release 1.2: SCAN 3991 registers swapped, test enable of 64 clock gates joined to scan_en, 25 kept
   run 135:     SCAN 3991 registers swapped, test enable of 60 clock gates joined to scan_en, 29 kept

The project's equivalence check of the new synthesized partition netlist first
reported 144 differing points, every one a register beneath a forced-open
gate with ``core_rst_n`` low at an edge where the reset ends. Both jobs now
take a reset released at an edge as ending after it (``race: hold``), as
the mutant proofs do, and both routed netlists prove equal to the RTL.

Random-start check
------------------

``make check-reset-start`` runs each level's synthesized and final netlists
from three random starts with both resets low from time zero (verification
notes, section Random start with the resets held). On release 1.2's
netlists, and on run 135's:

.. code-block:: text

   release 1.2, final:
   FAIL  seed 1: 66 of 2190 cleared flops kept their start, 1996 gates of synthesis closed in reset
   FAIL  seed 2: 9 of 2190 cleared flops kept their start, 1996 gates of synthesis closed in reset
   PASS  seed 3: 2190 of 15939 flops held in reset, all cleared, 1996 gates of synthesis closed in reset
   RESET START FAIL
   run 135, final:
   PASS  seed 1: 2190 of 15939 flops held in reset, all cleared, 1848 gates of synthesis closed in reset
   PASS  seed 2: 2190 of 15939 flops held in reset, all cleared, 1848 gates of synthesis closed in reset
   PASS  seed 3: 2190 of 15939 flops held in reset, all cleared, 1848 gates of synthesis closed in reset
   RESET START PASS

Release 1.2's synthesized netlists fail the same two seeds with the same
counts. The 1,848 gates still closed in reset hold only uncleared registers.
``make check-reset-start-cases`` fails as expected on the partition netlist
with its 34 test enables tied low again (55 flops in seed 1).

Sign-off's functional checks
----------------------------

The synthesized and final netlists of both levels were given to the
sign-off command's checks that the forced-open gates could change, one level
at a time:

.. code-block:: sh

   signoff run signoff/xta_channel.toml -j 4 --only gatesim,size,equiv,rtl,structure,crossings --out build/signoff_g1_channel
   signoff run signoff/xta_top.toml -j 4 --only gatesim,size,equiv,rtl,structure,crossings --out build/signoff_g1_top

Every check passed at both levels (SIGNOFF PARTIAL, since the other checks
were left out):

.. code-block:: text

   xta_channel
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  crossings    2 of 2 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  rtl          7 of 7 items passed, 242 s
         note: not a full proof: 396 of 10408 compare points rest on 20000 random cycles (u_readout.product_im[0], ...
   PASS  gatesim      24 of 24 items passed, 1170 s
   figures: synth_cells=22514

   xta_top
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  crossings    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 35 s
   PASS  rtl          7 of 7 items passed, 500 s
         note: not a full proof: 192 of 13114 compare points rest on 20000 random cycles (u_db.im_cross[10], ...
   PASS  gatesim      24 of 24 items passed, 847 s
   figures: synth_cells=22561

The RTL comparison rests on random runs for the same multiplier points as
in release 1.2 (396 in the partition, 192 at the top, run 126). Sign-off's
equivalence and RTL comparison take the forced-open gates as enables without
a setting of ours. The crossing check lists the same 2,812 crossings at the
top as on release 1.2's layout and none in the partition, because the new
test enables take the same clears as those of the RTL's gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 126, 127)
     - Run 135
   * - synthesized cells, partition / top
     - 22,542 / 22,488
     - 22,514 / 22,561
   * - gate simulation, partition / top
     - 24 of 24 / 24 of 24
     - 24 of 24 / 24 of 24
   * - equiv, rtl, structure, crossings, size
     - PASS at both levels
     - PASS at both levels

Power
-----

``make power-ratios`` on this layout missed the 2% band of release 1.2 at
idle and with a single pair:

.. code-block:: text

   power     idle          5.620 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       19.240 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    88.230 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated

Each partition drew 0.579 mW at idle against 0.514 mW, and the top the same
as before (3.303 against 3.306 mW). All of the difference lies in the
partition's clock network. Its ungated tree reaches the same 20 gates and
16 registers as in release 1.2, but with 36 buffers against 23. The shared
test-enable net tied the 14 gates of synthesis on the ungated clock to the
26 other gates on it, and placement moved them. OFFSET's three gates stood
at the south edge, about 350 um south of ``cfg_valid_q`` and the channel
controller, and the tree builder reached them, the bin gates and the
controller's registers with separate branches. The same netlist with those
34 test enables tied low again, placed and given a clock tree in a folder of
its own, kept OFFSET's gates beside ``cfg_valid_q`` and had 17 buffers on
the ungated tree, so the net alone made the difference. Run 136 gives each
gate a NAND2B of its own.

Not run on this layout: sign-off's bench, coverage and mutants (the RTL is
unchanged) and every layout, timing, power, IR and deck check of sign-off.
