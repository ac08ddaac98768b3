139 Metal-only change on the top, trial
========================================

The same trial as run 138, on the top. The start is a copy of the final top
layout with spare islands (35 islands, 525 cells), built by the spares
branch's flow of commit ``5ea21d3`` on the partition of run 138's start. The
partition's GDS, LEF and timing views were copied with it, so the GDS of
the start and of the change hold the same partition.

.. code-block:: text

   sha256  bb4afc73f9bf...  build/trial/xta_top/6_final.odb
   sha256  4d89f63548c2...  build/trial/xta_top/6_final.def
   sha256  18da5c345f9a...  build/trial/xta_top/6_final.gds

The change (``tests/cases/eco/top_buffer_pair.eco``) puts two spare
inverters in series in place of ``rebuffer7685`` (``sg13g2_buf_1``), which
drives one load of ``g_pair[2].word[45]``, the converter input register of
pair 2, lane 3, bit 9. It was chosen as in run 138, and keeps the function.

.. code-block:: text

   make THREADS=4 eco-checks-top TOP_ECO_BASE= TOP_ECO_START=build/trial/xta_top/6_final \
       TOP_ECO_CHANGE=tests/cases/eco/top_buffer_pair.eco TOP_ECO_DIR=build/trial/xta_top/metal_eco \
       CHANNEL_VIEWS=build/trial/xta_channel/views CHANNEL_GDS=build/trial/xta_channel/6_final.gds

Change and routing
------------------

.. code-block:: text

   change: first is spare_r0c14_inv_1 (sg13g2_inv_1), 6.48 um from rebuffer7685
   change: second is spare_r0c14_inv_0 (sg13g2_inv_1), 15.18 um from spare_r0c14_inv_1
   change: tied rebuffer7685/A low on spare_r0c14_low_1
   nets: 4 touched, wires taken off
   placement: 61420 cells, none added, removed, moved or changed
   checks: router violations 0, antenna violations 0, wiring faults 0

   other nets with changed wiring: 0 of 31418, 0.0 um of wire taken off or added
   other nets with changed pins: 0
   special nets: same

The first run, which tied the buffer's input before the spares were taken,
went to a tie of the design (``net6968``) and rewired no other net either.
The stage takes about 15 seconds on four threads.

.. list-table:: Top, start and change
   :header-rows: 1

   * - Figure
     - Start
     - Change
   * - nets touched, other nets rewired
     - \-
     - 4, 0
   * - cells added, removed or moved
     - \-
     - 0
   * - router violations, antenna violations, wiring faults
     - \-
     - 0, 0, 0
   * - setup / hold, whole top, flow extraction (ns)
     - +0.484 / +0.168
     - +0.484 / +0.168
   * - worst setup / hold through ``g_pair[2].word[45]`` (ns)
     - +5.221 / +0.270
     - +5.249 / +0.257

Base layers
-----------

The XOR of the start's GDS with the changed one, both merged with the same
partition GDS, finds no difference on any base layer and changes on eight
metal and via layers, from Via1 to Metal5. Metal1, TopVia1 and TopMetal1 are
the same. The XOR of the whole top took about 9 minutes on one core.

.. code-block:: text

   10/0 Metal2 (metal): 77 polygons differ (within (2445020,64535;2543625,97165)), 0 labels differ
   19/0 Via1 (metal): 3 polygons differ (within (2537185,65005;2543615,78635)), 0 labels differ
   29/0 Via2 (metal): 25 polygons differ (within (2445505,64585;2543615,97115)), 0 labels differ
   30/0 Metal3 (metal): 53 polygons differ (within (2445455,64575;2543665,120645)), 0 labels differ
   49/0 Via3 (metal): 8 polygons differ (within (2450785,64585;2534975,120635)), 0 labels differ
   50/0 Metal4 (metal): 21 polygons differ (within (2450775,64535;2534980,137860)), 0 labels differ
   66/0 Via4 (metal): 2 polygons differ (within (2450785,72985;2511935,73595)), 0 labels differ
   67/0 Metal5 (metal): 5 polygons differ (within (2450735,72980;2511985,73600)), 0 labels differ
   base layers compared: Activ, Cont, DigiBnd, GatPoly, NWell, Recog, SRAM, TEXT, pSD, prBoundary, unnamed
   BASE LAYERS SAME: 0 base and 8 metal or via layers of 39 differ between ... in xta_top

The unnamed base layer is 235/4, which the kit's layer properties do not
name. It is the same in both files.

Equivalence and sign-off
------------------------

The changed netlist is proved equal to the start's, register by register,
with scan mode included and the four partitions and four SRAMs compared at
their pins. The proof paired 4,115 registers, compared 21,661 points and
dropped the top's 52 antenna diodes as ignored cells.

Sign-off was run as at the partition, on a copy of the top's configuration
with the trial's files and a ``[frozen]`` table, and with the kit's extra DRC
rules switched off in that copy. The start was timed the same way:

.. code-block:: text

   signoff run build/trial/xta_top.eco.toml --only frozen,slack,structure,antenna,routing,drc,lvs -j 4 --out build/trial/signoff_top
   signoff run build/trial/xta_top.start.toml --only slack -j 4 --out build/trial/signoff_top_start

.. list-table:: Top, sign-off (trial configuration)
   :header-rows: 1

   * - Check
     - Start
     - Change
   * - frozen
     - \-
     - PASS, 8 of 8: 0 cells added, removed, resized or moved, 4 nets rerouted
   * - slack, setup / hold (ns), partitions timed by their views
     - PASS, +0.454 / +0.157
     - PASS, +0.454 / +0.157
   * - structure, antenna, routing
     - \-
     - PASS, PASS, PASS
   * - drc, the kit's main decks
     - \-
     - FAIL, 2,048 markers of ``metal1_pin_Offgrid``, 3,561 s
   * - lvs
     - \-
     - ERROR on ``inside/xta_channel``; the top itself compared clean

Setup moved by +0.1 ps (+0.45436 to +0.45446 ns) and hold not at all.

Both misses come from the trial's configuration, not from the change. The
copied partition has no passing sign-off run of its own, so sign-off took
the partitions as cells to check inside rather than as signed-off black
boxes, as the release's top run does. Every one of the 2,048 markers lies in
a cell of the kit's SRAM layouts inside the partitions. One, looked at by
hand, is a Metal1 pin of the kit's ``RM_IHPSG13_1P_BLDRV`` whose edge lies
at x = 3,146.729 um. The partition's own run takes those SRAMs as the kit's
black boxes, and the XOR above finds the Metal1 pin layer the same in the
start and the change. LVS compared the top itself clean (61,420 instances,
31,808 nets, 313 ports) and stopped on the partition, which it had no proof
of:

.. code-block:: text

   fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)'
   error inside/xta_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

A whole sign-off run of the trial's partition, named as the partition's
report in the top's configuration, would answer both. It was not run, and
the top's DRC was not run on the start either.

Not run on the changed top: sign-off's power, IR drop, gate simulation and
its other checks, the kit's extra DRC rules (left out of the trial's own
configuration, since they take about half an hour at the top on one core),
the stricter antenna deck and ``make flat-timing``. The change joins no
partition pin, so the partition's abstract without antenna values does not
bear on it.
