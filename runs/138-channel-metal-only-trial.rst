138 Metal-only change on the partition, trial
==============================================

We tried the metal-only change stage once on the partition. The start is a
copy of the final partition layout with spare islands (28 islands, 532
cells), as the spares branch's flow of commit ``5ea21d3`` built it from
release 1.2's layouts. It was copied into our own build folder, and nothing
of the trial goes into the release's databases.

.. code-block:: text

   sha256  0d441e00bafc...  build/trial/xta_channel/6_final.odb
   sha256  3fc1598ab939...  build/trial/xta_channel/6_final.def
   sha256  67f5e4d7f581...  build/trial/xta_channel/6_final.gds

The change (``tests/cases/eco/channel_buffer_pair.eco``) puts two spare
inverters in series in place of one buffer and keeps the function. The
buffer was chosen among those that drive no clock, scan, reset or port net,
lie within 30 um of a spare inverter and have over 5 ns of setup slack.
``rebuffer954`` (``sg13g2_buf_1``) drives four loads of
``u_readout.part_valid``. The stage and its checks are made by:

.. code-block:: text

   make THREADS=4 eco-checks-channel CHANNEL_ECO_BASE= CHANNEL_ECO_START=build/trial/xta_channel/6_final \
       CHANNEL_ECO_CHANGE=tests/cases/eco/channel_buffer_pair.eco CHANNEL_ECO_DIR=build/trial/xta_channel/metal_eco

Ties and neighbours
-------------------

The first run tied the removed buffer's input as soon as the ``remove``
statement was read. At that point every tie of the island drove eight
inputs, so the stage took the nearest tie with room, the tie of a BIST mask
pin of ``u_bank2`` (``net3872``), 146 um across and 95 um up. The router's
own antenna check at the end of detailed routing then found one violation,
where ``check_antennas`` finds none before or after, and its cure rerouted a
net that the change had not touched (``_00259_``, a twiddle output, 194 um
of wire). The stage now ties cut inputs after the last statement, so the
island's tie freed by the two inverters takes the buffer's input. It also
leaves the router's own antenna cure out and runs a second pass of jumpers
alone only where ``check_antennas`` finds a violation (Tools, section
Notes).

.. code-block:: text

   change: first is spare_r0c3_inv_1 (sg13g2_inv_1), 6.42 um from rebuffer954
   change: second is spare_r0c3_inv_0 (sg13g2_inv_1), 3.84 um from spare_r0c3_inv_1
   change: tied rebuffer954/A low on spare_r0c3_low_1
   nets: 4 touched, wires taken off
   placement: 56112 cells, none added, removed, moved or changed
   checks: router violations 0, antenna violations 0, wiring faults 0

   other nets with changed wiring: 0 of 27976, 0.0 um of wire taken off or added
   other nets with changed pins: 0
   special nets: same

No other net's wiring moved, so the way of holding other wires as special
nets in a DEF session was not needed. The stage takes about 7 seconds on
four threads, and the GDS merge a few more. The second antenna pass did not
run in this trial and is untried.

.. list-table:: Partition, start and change
   :header-rows: 1

   * - Figure
     - Start
     - First run
     - Change taken
   * - nets touched
     - \-
     - 5
     - 4
   * - other nets rewired
     - \-
     - 1 (194 um)
     - 0
   * - cells added, removed or moved
     - \-
     - 0
     - 0
   * - router violations, antenna violations, wiring faults
     - \-
     - 0, 0, 0
     - 0, 0, 0
   * - setup / hold, whole partition, flow extraction (ns)
     - +0.501 / +0.107
     - +0.501 / +0.107
     - +0.501 / +0.107
   * - worst setup / hold through ``u_readout.part_valid`` (ns)
     - +5.731 / +0.257
     - +5.718 / +0.259
     - +5.752 / +0.251

Base layers
-----------

The XOR of the start's GDS with the changed one finds no difference on any
base layer and changes on six metal and via layers. Metal1, Via4 and Metal5
are the same:

.. code-block:: text

   10/0 Metal2 (metal): 68 polygons differ (within (805335,59075;842985,92500)), 0 labels differ
   19/0 Via1 (metal): 5 polygons differ (within (805350,67105;816095,81575)), 0 labels differ
   29/0 Via2 (metal): 17 polygons differ (within (805345,59125;842975,81575)), 0 labels differ
   30/0 Metal3 (metal): 35 polygons differ (within (774575,59115;843025,81580)), 0 labels differ
   49/0 Via3 (metal): 2 polygons differ (within (774625,59125;774815,70235)), 0 labels differ
   50/0 Metal4 (metal): 3 polygons differ (within (774620,59075;774820,70285)), 0 labels differ
   base layers compared: Activ, Cont, DigiBnd, GatPoly, NWell, Recog, SRAM, TEXT, pSD, prBoundary
   BASE LAYERS SAME: 0 base and 6 metal or via layers of 34 differ between ... in xta_channel

The check was seen to fail once. In a copy of the changed DEF the unused
spare ``spare_r0c3_mux2_0`` was moved by one site (0.48 um), the copy was
merged into GDS by the project's merge, and it was compared with the start:

.. code-block:: text

   1/0 Activ (base): 7 polygons differ (within (819565,68640;824345,71230)), 0 labels differ
   5/0 GatPoly (base): 27 polygons differ (within (819910,68460;824005,71410)), 0 labels differ
   6/0 Cont (base): 48 polygons differ (within (819670,68830;824275,71160)), 0 labels differ
   14/0 pSD (base): 1 polygons differ (within (819430,68220;819770,70060)), 0 labels differ
   BASE LAYERS DIFFER: 4 base and 9 metal or via layers of 34 differ between ... in xta_channel
   exit 1

Metal1 (drawing, pin and label) joins the six metal and via layers of the
change there, since the cell's own Metal1 moved with it.

Checks seen to fail
-------------------

The faulty change ``tests/cases/eco/channel_buffer_inverted.eco`` (one
inverter in place of the buffer) routes clean and fails the equivalence
proof, which names the inverter's output ``net954`` as the point that
differs, and ``make eco-equivalence-channel`` exits with an error.

The stage's placement record stopped a run once, with a wrapper round the
router that moves ``spare_r0c3_mux2_0`` by one site after routing:

.. code-block:: text

   placement: changed: spare_r0c3_mux2_0 sg13g2_mux2_1 819360 68040 R180 PLACED -> spare_r0c3_mux2_0 sg13g2_mux2_1 819840 68040 R180 PLACED
   placement: 1 cells were added, removed, moved or changed by a metal-only change

Three faulty change files, kept in the build folder, each stopped the
stage before any edit was routed:

.. code-block:: text

   change: no instance or label rebuffer9999999
   change: spare_r0c3_inv_1/A drives or reads u_readout.part_valid; cut it first
   change: net954 is driven by rebuffer954 already

The router's count stopped a run once, on a copy of the start with
blockages on Metal1 to Metal5 over ``spare_r0c3_inv_0``, so that the
change could not reach its pins. A blockage over the wires of an untouched
net did not serve for this, since the router moved that net's wires round
it and ended clean.

.. code-block:: text

   checks: router violations 4, antenna violations 0, wiring faults 0
   checks: the change leaves 4 router violations, 0 antenna violations and 0 wiring faults

Equivalence and sign-off
------------------------

The changed netlist is proved equal to the start's, register by register,
with scan mode included and the five SRAMs compared at their pins. The proof
paired 3,534 registers, the spare flops among them, compared 18,222 points
and dropped the 119 input diodes as ignored cells.

Sign-off was run on a configuration of the trial's own in the build
folder, a copy of the partition's with the trial's files and a ``[frozen]``
table whose start is the start's DEF and which keeps ports, clock tree,
logic, placement, base layers, pins, pin order and outline. The limits are
the locked ones. The start was timed the same way with a copy that names
its own files:

.. code-block:: text

   signoff run build/trial/xta_channel.eco.toml --only frozen,slack,structure,antenna,routing,drc,lvs -j 4 --out build/trial/signoff_channel
   signoff run build/trial/xta_channel.start.toml --only slack -j 4 --out build/trial/signoff_channel_start

.. list-table:: Partition, sign-off (trial configuration)
   :header-rows: 1

   * - Check
     - Start
     - Change
   * - frozen
     - \-
     - PASS, 8 of 8: 0 cells added, removed, resized or moved, 4 nets rerouted
   * - slack, setup / hold (ns)
     - PASS, +0.451 / +0.103
     - PASS, +0.451 / +0.103
   * - structure, antenna, routing
     - \-
     - PASS, PASS, PASS
   * - drc, the kit's deck with its extra rules
     - \-
     - PASS, 0 violations, 924 s
   * - lvs
     - \-
     - PASS, 11 of 11

Setup moved by 0.02 ps (+0.45075 to +0.45073 ns) and hold not at all.

Not run on the changed partition: sign-off's power, IR drop, gate
simulation and its other checks, the stricter antenna deck, and the
partition's timing views, which a top built on the changed partition would
need.
