157 Release 1.5's layouts, whole sign-off and project checks
============================================================

The top of commit ``73fb8f5`` (the trigger of run 156 with the SRAM clock
lead, and the fabric reset synchronizer's place and the tree's estimates of
run 160) was laid out with release 1.3's partition (GDS ``2998e41e``) by
``make THREADS=4 final-top``, giving top GDS ``d7f68600``. On it ran:

.. code-block:: text

   signoff run signoff/xta_channel.toml -j 8 --out build/signoff/xta_channel
   signoff run signoff/xta_top.toml -j 8 --record --out build/signoff/xta_top
   make -k THREADS=4 project-checks
   make THREADS=4 clock-report power-idle-inputs handoff check-lef-pins

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1166 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
         note: all: set aside by rule, without proof, and redrawn: 18.
   SIGNOFF OPEN xta_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=0.701663 hold_slack_ns=0.155812 setup_slack_shift_slow_1p08V_125C_ns=3.822572

The draw is run 156's. There the command kept mutant 18 as a survivor when
its set-aside analysis reached its CPU limit (23 of 30), and here it set it
aside, so a run can give either figure. The pending row gives both, and the
record row was written here.

.. code-block:: text

   max setup    0.702  u_sequencer.state[2]$_DFFE_PP0P_/D  from u_sequencer.pair[0]$_DFFE_PP0P_/Q
   max setup    0.803  g_channel[1].u_window_gate.u_cell/GATE  from u_sequencer.pair[0]$_DFFE_PP0P_/Q
   max setup    0.748  u_result.u_res0.rdata[9]$_DFFE_PP_/D  from u_result.u_res0.u_macro/A_DOUT[9]
   max setup    2.422  g_pair[0].u_input.word[36]$_DFF_P_/D  from adc_pair0[36]
   min hold     0.213  g_pair[0].u_input.word[9]$_DFF_P_/D  from adc_pair0[9] (fast corner)
   output setup 1.401  pulse_fire[1]  from u_cmd_decode.reg_fire_low$_DFFE_PP0P_/Q
   min hold     0.156  u_sequencer.half_count[0]$_DFFE_PP0P_/SCD  from u_sequencer.half_count[1]$_DFFE_PP0P_/Q (fast corner)
   shift setup  3.823  u_fab_if.res_data[14]$_DFFE_PP0P_/D  from u_res_fifo.memory[7][32]$_DFFE_PP_/Q

The fabric synchronizer's move and the tree's estimates (run 160) changed
the strip's placement, and the result FIFO's read multiplexer, which set the
shift figure in run 156, now keeps +3.823 ns. The pair select register of
the sequencer starts the worst path. ``pulse_fire`` lost 0.80 ns of its
output budget against release 1.4, because FIRE_LOW's register and the four
exclusive ORs of synthesis stand with the decoder, away from the pins.

Project checks
--------------

.. code-block:: text

   check_floorplan xta_top: PASS (0 failed, 0 open)
   PASS  spares       35 islands, 525 spare cells (15 an island with ties)
   PASS  spares       27784 standard cells within 117.4 um of an island centre (limit 150 um)
   SCAN PASS  20 chains of 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 1124, 1125, 1125, 686 flops
   func  slow_1p08V_125C setup   0.350 hold   0.318
   func  fast_1p32V_m40C setup   3.409 hold   0.091
   shift slow_1p08V_125C setup   3.767 hold   0.318
   power     idle          5.382 mW standard cells
   power     single       18.420 mW standard cells
   power     full_load    88.743 mW standard cells
   MUTANT PROOFS PASS
   PASS  front end equal to release 1.4's on every edge after a reset (successful proof by k-induction)
   PASS  sequencer equal to release 1.4's (Of those cells 358 are proven and 0 are unproven)
   PASS fabric reset across a CONTROL write
   slow  core_clk flops  all         15322  min  2.009  mean  2.137  max  2.262  skew  0.252
   slow  fab_clk  flops  all           686  min  0.888  mean  0.924  max  0.943  skew  0.054
   pins  313 pins of xta_top with 497 shapes, identical in both LEF files
   HANDOFF PASS: 40 checks

The closing checks of release 1.4's open items ran on this GDS within
``make project-checks``:

.. code-block:: text

   PASS density xta_top: every maximum met, 10 minimums left to the chip's fill (M1.j M2.j M3.j M4.j M5.j M2Fil.h M3Fil.h M4Fil.h M5Fil.h TM1.c)
   PASS antenna_strict: 0 markers, 0 gates: 0 stand (worst ratio 0.0), 0 fail
   slow  slow_1p08V_125C pulse_fire[1]  earliest   4.964 latest   6.419 ns  3 clear arcs, last u_cmd_decode.reg_fire_low$_DFFE_PP0P_
   fast  fast_1p32V_m40C pulse_fire[3]  earliest   1.750 latest   2.197 ns  3 clear arcs, last u_cmd_decode.reg_fire_low$_DFFE_PP0P_

Over the four bits the delay from ``core_rst_n`` to ``pulse_fire`` lies
between 4.710 and 6.419 ns at the slow corner and between 1.750 and 2.323 ns
at the fast one. Its last clear arc is now FIRE_LOW's register, whose clear
turns the four exclusive ORs.

No clock gate is new: synthesis gives 60 gates over 272 bits, as it did for
release 1.4's patched RTL. Of the 85 gating checks at the slow corner the
window gates, whose enables now come through the trigger's decision, are
the tightest at +0.803 to +0.967 ns (+1.69 to +2.47 ns in release 1.4), and
the pairs' gates keep +4.98 ns or more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (runs 153 to 155)
     - Release 1.5 (run 157)
   * - top setup / hold / shift setup (sign-off)
     - +0.555 / +0.114 / +3.786 ns
     - +0.702 / +0.156 / +3.823 ns
   * - flat func setup / hold, shift setup
     - +0.350 / +0.091 / +3.755 ns
     - +0.350 / +0.091 / +3.767 ns
   * - worst converter input, setup / hold
     - +0.555 ns / \-
     - +2.422 / +0.213 ns
   * - ``pulse_fire`` output setup
     - +2.201 to +2.507 ns
     - +1.401 to +1.914 ns
   * - idle / single pair / full load (mW)
     - 5.400 / 18.826 / 88.815
     - 5.382 / 18.420 / 88.743
   * - idle rise, every bit / four low bits (mW)
     - 4.489 / 0.974
     - 0.957 / 0.320
   * - ``core_clk`` mean insertion, skew / ``fab_clk`` skew (slow)
     - 2.125, 0.285 / 0.115 ns (release 1.3)
     - 2.137, 0.252 / 0.054 ns
   * - top cells synthesized / placed, area
     - 22,565 / \-, 501,760 um2
     - 21,832 / 28,309, 482,108 um2
   * - mutants at the top
     - 23 of 30
     - 24 of 30 (23 in run 156)

The core clock's mean insertion still misses the goal of 2.10 ns, by
0.037 ns. The single-pair window lies 2.2% below release 1.4's, outside the
1% band asked of it, since the comparisons of the gated pairs no longer
switch.
