156 The trigger behind the input registers
==========================================

The top was laid out again from the RTL of commit ``ec0262c``, in which each
pair's front end registers the raw word with the threshold and the previous
lane 3 and compares in the next cycle, and the sequencer's decision lets the
late flags select between outcomes formed from its own registers. The
partition is release 1.3's (GDS ``2998e41e``). Synthesis gave 21,829 cells
against 22,565. Each layout was timed by ``signoff run signoff/xta_top.toml
--only slack,electrical,clocks``.

First layout
------------

The trigger's paths came out as planned, and the converter inputs met their
registers through one delay buffer each, the flow's hold fix at the fast
corner. The worst path moved to the read data of one result SRAM:

.. code-block:: text

   slack  max  setup  0.461  u_result.u_res0.rdata[14]$_DFFE_PP_/D  from u_result.u_res0.u_macro/A_DOUT[14]
   slack  max  setup  2.555  g_pair[0].u_input.word[24]$_DFF_P_/D  from adc_pair0[24]
   slack  max  setup  0.852  u_sequencer.pair_enable[0]$_DFFE_PP0P_/D  from g_pair[0].u_input.word[6]$_DFF_P_/Q

The SRAM's access time at the slow corner is 6.76 ns, so its read path
needs the SRAM clocked ahead of its read-data flops. The tree builder's
useful skew had given each top SRAM 0.33 to 0.46 ns of lead in release 1.3
(``SRAM ... clocked ... ahead`` in the clock tree's log). Here it gave
``u_ref0`` 0.123 ns and ``u_res0`` 0.079 ns, and after routing ``u_res0``
was clocked 0.19 ns after its flops (2.317 ns against 2.126 ns). The lead
had been left to the tree builder's choice.

Second layout
-------------

The clock tree stage now moves the clock pin of an SRAM whose lead is under
0.30 ns up its own branch, to the next net of the same phase below the
unit's clock gate and within the fanout limit of 8, until the lead is
reached:

.. code-block:: text

   SRAM u_deconv.u_ref0.u_macro clocked 0.123 ns ahead of its 32 read-data flops
   SRAM u_deconv.u_ref0.u_macro moved to clknet_5_3__f__00329_, now 0.183 ns ahead
   SRAM u_deconv.u_ref0.u_macro moved to clknet_4_1__f__00329_, now 0.310 ns ahead
   SRAM u_result.u_res0.u_macro clocked 0.079 ns ahead of its 32 read-data flops
   SRAM u_result.u_res0.u_macro moved to clknet_5_0__f__00323_, now 0.153 ns ahead
   SRAM u_result.u_res0.u_macro moved to clknet_4_4__f__00323_, now 0.217 ns ahead
   SRAM u_result.u_res0.u_macro moved to clknet_2_0_0__00323_, now 0.657 ns ahead

Moving one leaf up gains little, because the SRAM's pin then loads the
parent net, so two SRAMs climbed two and three stages. The SRAMs' address
and data inputs keep several nanoseconds of setup.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   figures: period_ns=7.8125 setup_slack_ns=0.77673 hold_slack_ns=0.15352
   max setup 0.777  u_sequencer.state[2]$_DFFE_PP0P_/D  from u_sequencer.pair[0]$_DFFE_PP0P_/Q
   max setup 0.845  g_channel[1].u_window_gate.u_cell/GATE  from u_sequencer.pair[0]$_DFFE_PP0P_/Q
   max setup 2.568  g_pair[0].u_input.word[9]$_DFF_P_/D  from adc_pair0[9]
   min hold  0.205  g_pair[2].u_input.word[0]$_DFF_P_/D  from adc_pair2[0] (fast corner)
   shift     3.739  u_fab_if.cut_reported[15]$_DFFE_PP0P_/D  from u_res_fifo.memory[7][32]$_DFFE_PP_/Q

The worst path from a front end, found by the flow's timer on the sign-off
run's parasitics, runs from ``g_pair[0].u_input.word[25]`` to the
sequencer's state at +0.931 ns. Synthesis selects the driven pair's word and
flags ahead of one set of comparisons beside the sequencer, so the long wire
now carries words and not flags.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless noted)
     - Release 1.4 (run 153)
     - First layout
     - Second layout
   * - worst converter input, setup
     - +0.555 (``adc_pair0[26]`` to ``half_q[3]``, 22 cells)
     - +2.555
     - +2.568 (one delay buffer)
   * - worst converter input, hold, fast corner
     - \-
     - \-
     - +0.205
   * - worst path from the trigger's registers
     - +1.51 (``crossing_q`` to the state)
     - +0.852
     - +0.931
   * - worst path of the top, func
     - +0.555
     - +0.461 (SRAM read)
     - +0.777 (pair select to the state)
   * - hold, worst corner
     - +0.114
     - +0.144
     - +0.154
   * - shift setup
     - +3.786
     - +3.908
     - +3.739

The shift figure is the result FIFO's memory read into the fabric
interface under the crossing's 7.8 ns bound, not a shift-clock path. It lost
0.047 ns against release 1.4 with the placement of that FIFO's read
multiplexer (an NAND4 driving 36 fF at 0.69 ns of slew), which the trigger's
change does not touch, and gained 0.12 ns in the first layout.

Power
-----

``make THREADS=4 power-ratios power-idle-inputs`` on the second layout:

.. code-block:: text

   power     idle          5.408 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       18.467 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    88.831 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated
   cone      440 cells, ending at 192 register data pins
   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-11 of every lane
     idle 6.373 mW against the bench's 5.408 mW, +0.965 mW (+17.8%), idle / full load 7.2% against 6.1%
       input wires and buffers                        248 cells    0.467 mW   48.4%
       comparators                                      0 cells    0.000 mW    0.0%
       other (data pins of the first registers)       192 cells    0.498 mW   51.6%
   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-3 of every lane
     idle 5.730 mW against the bench's 5.408 mW, +0.323 mW (+6.0%), idle / full load 6.5% against 6.1%

.. list-table:: Idle with the converter inputs switching (mW, standard cells)
   :header-rows: 1

   * - Activity
     - Rise, release 1.4 (run 155)
     - Rise, second layout
     - Share of release 1.4's rise
   * - every bit
     - 4.489
     - 0.965
     - 21%
   * - four low bits
     - 0.974
     - 0.323
     - 33%

The bench's idle rose by 0.008 mW, all of it in the clock network of
``fab_clk`` (0.432 mW against 0.395 mW), while that of ``core_clk`` at the
top fell from 1.531 to 1.502 mW. The single-pair window fell by 0.36 mW to
18.467 mW (1.9%), since the comparisons of the three gated pairs no longer
switch, and the full load stayed within 0.02%. Gate simulation, equivalence
and the other checks were left to the whole sign-off run.
