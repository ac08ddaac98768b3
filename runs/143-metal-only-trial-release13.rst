143 Metal-only change on the layouts of release 1.3, trial
============================================================

The trial of runs 138 and 139 was made again on scratch copies of the final
databases of release 1.3 (run 141, whose GDS the release run reproduces,
run 142), so that the stage is seen to work on the layouts that a later
change will start from. The change files name cells of these layouts
(``tests/cases/eco/channel_release13.eco`` and ``top_release13.eco``). In
each, two spare inverters in series take the place of one ``sg13g2_buf_1``
that drives no clock, scan, reset or port net and stands within 7 um of a
spare inverter: ``rebuffer1833`` on ``u_readout.q_re[4]`` in the partition
and ``rebuffer2595`` on ``net2597`` in the result buffer's write data at the
top.

.. code-block:: text

   make THREADS=4 eco-checks-channel CHANNEL_ECO_BASE= CHANNEL_ECO_START=build/trial13/xta_channel/6_final \
       CHANNEL_ECO_CHANGE=tests/cases/eco/channel_release13.eco CHANNEL_ECO_DIR=build/trial13/xta_channel/metal_eco
   make THREADS=4 eco-checks-top TOP_ECO_BASE= TOP_ECO_START=build/trial13/xta_top/6_final \
       TOP_ECO_CHANGE=tests/cases/eco/top_release13.eco TOP_ECO_DIR=build/trial13/xta_top/metal_eco

Both ran to the end, with the release run beside them on the machine (2 min
40 s for the partition, 7 min 18 s for the top, most of it the XOR):

.. code-block:: text

   change: first is spare_r1c1_inv_0 (sg13g2_inv_1), 6.48 um from rebuffer1833
   change: tied rebuffer1833/A low on spare_r1c1_low_1
   placement: 56610 cells, none added, removed, moved or changed
   checks: router violations 0, antenna violations 0, wiring faults 0
   other nets with changed wiring: 0 of 28435, 0.0 um of wire taken off or added
   BASE LAYERS SAME: 0 base and 8 metal or via layers of 34 differ ... in xta_channel
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register

   change: first is spare_r0c13_inv_1 (sg13g2_inv_1), 3.12 um from rebuffer2595
   placement: 60586 cells, none added, removed, moved or changed
   checks: router violations 0, antenna violations 0, wiring faults 0
   other nets with changed wiring: 0 of 30728, 0.0 um of wire taken off or added
   BASE LAYERS SAME: 0 base and 8 metal or via layers of 39 differ ... in xta_top
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register

.. list-table:: Layers that differ, polygons
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - Metal2 / Via1
     - 92 / 5
     - 33 / 5
   * - Metal3 / Via2
     - 54 / 24
     - 94 / 10
   * - Metal4 / Via3
     - 31 / 10
     - 159 / 24
   * - Metal5 / Via4
     - 6 / 4
     - 62 / 35
   * - Activ, GatPoly, Cont, pSD, NWell, the other base layers, Metal1, TopMetal1
     - same
     - same

.. list-table:: Timing through the changed nets, slow setup / fast hold (ns), flow's extraction
   :header-rows: 1

   * - Net
     - Before
     - After
   * - whole partition
     - 0.532 / 0.114
     - 0.532 / 0.114
   * - ``u_readout.q_re[4]``
     - 0.970 / 0.186
     - 0.952 / 0.189
   * - whole top
     - 0.547 / 0.142
     - 0.547 / 0.142
   * - ``net2597``
     - 5.767 / 0.253
     - 5.682 / 0.289

The top's changed nets are long, so their new wiring spans about 950 um of
the strip, where only the four touched nets moved. The second antenna pass
did not run here either. Sign-off was not run on the changed layouts, and
nothing of the trial goes into the release's databases.
