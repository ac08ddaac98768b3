164 The stream mends: whole sign-off and project checks
=======================================================

On the partition rebuilt from its committed inputs (GDS ``2998e41e``, release
1.3's) and the top of run 163 (GDS ``66d6418e``) we ran:

.. code-block:: text

   make -k THREADS=4 signoff
   signoff run signoff/xta_top.toml -j 8 --record --out build/signoff/xta_top_record
   make THREADS=4 clock-report handoff check-lef-pins power-idle-inputs
   make THREADS=2 check-stream-cases
   tb/run.sh

Before the change the same flow rebuilt release 1.5's top to its GDS
(``d7f68600``) byte for byte, and its floorplan check with the top's chains
required passed (utilization 63.3%). A copy of that DEF with ``scan_in[16]``
to ``scan_in[19]`` disconnected failed it:

.. code-block:: text

   FAIL  scan         chains not yet stitched (4060 scan flops, no scan_in port reaches one); REQUIRE_SCAN is set
   check_floorplan xta_top: FAIL (1 failed, 0 open)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS xta_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       23 of 24 items passed, 0 s
         fail excepted_endpoints: 3082, recorded as 3060 (within 0.02)
   OPEN  mutants      1 of 2 items passed, 1631 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL xta_top (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, faults
   figures: setup_slack_ns=0.69134 hold_slack_ns=0.13922 timed_endpoints=20186 exceptions=26 excepted_endpoints=3082

The three new synchronizer inputs count among the endpoints of the
constraints' bounds, so the record check failed on a figure that the change
moves by design. The second whole run of the top wrote the row of
``runs/signoff.csv`` and ended SIGNOFF OPEN, with mutants open as the only
item. Both runs caught 23 of 30 on release 1.5's draw, with the same seven
survivors (11, 18, 19, 21, 24, 29 and 30) and survivor 18 kept, as in run
156 and not as in run 157. The crossings check passed with the result
port's idle flag among the synchronizers (8 of 8 items).

.. code-block:: text

   setup/func/slow_1p08V_125C          0.69134 ns  u_result.u_res0.u_macro/A_DOUT[31] to u_result.u_res0.rdata[31]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C           0.13922 ns  cfg_addr_q[18]$_DFF_PP0_/Q to u_cmd_decode.chan_cfg_addr[3]$_DFFE_PP0P_/SCD
   output_setup/func/slow_1p08V_125C   1.0148 ns   u_cmd_decode.reg_fire_low$_DFFE_PP0P_/Q to pulse_fire[3]
   output_hold/func/fast_1p32V_m40C    0.32354 ns  u_core_alive_sync.q$_DFF_PN0_/Q to cmd_ready
   setup/shift/slow_1p08V_125C         4.0259 ns   u_res_fifo.memory[12][32]$_DFFE_PP_/Q to u_fab_if.res_remaining[15]$_DFFE_PP0P_/D

The timer's queries on the final layout, with the parasitics scaled as
sign-off scales them and the functional constraints, gave:

.. code-block:: text

   slow input setup  2.544  g_pair[0].u_input.word[15]$_DFF_P_/D  from adc_pair0[15]
   fast input hold   0.219  g_pair[2].u_input.word[28]$_DFF_P_/D  from adc_pair2[28]
   slow front end    0.866  u_sequencer.pair_enable[1]$_DFFE_PP0P_/D  from g_pair[3].u_input.word[39]$_DFF_P_/Q
   slow window gate  0.940  g_channel[1].u_window_gate.u_cell/GATE  from u_sequencer.pair[0]$_DFFE_PP0P_/Q
   slow pulse_fire0  2.465  pulse_fire[0]  from u_cmd_decode.reg_fire_low$_DFFE_PP0P_/Q
   slow pulse_fire3  1.057  pulse_fire[3]  from u_cmd_decode.reg_fire_low$_DFFE_PP0P_/Q

``pulse_fire[3]`` lost 0.39 ns against release 1.5. Its exclusive OR stands
far from the pin, and a buffer of one drive carries 0.19 pF from it to the
output buffer in 1.03 ns. FIRE_LOW's register is the decoder's, as in
release 1.5, and nothing in this change moved it.

Project checks
--------------

.. code-block:: text

   check_floorplan xta_top: PASS (0 failed, 0 open)
   PASS  spares       27950 standard cells within 116.6 um of an island centre (limit 150 um, farthest hold10510)
   SCAN PASS  20 chains of 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 746, 747, 747, 747, 1125, 1125, 1126, 689 flops
   func  slow_1p08V_125C setup   0.350 hold   0.318
   func  fast_1p32V_m40C setup   3.310 hold   0.091
   shift slow_1p08V_125C setup   3.484 hold   0.318
   power     idle          5.426 mW standard cells
   power     single       18.489 mW standard cells
   power     full_load    88.876 mW standard cells
   IR MAP DONE  xta_top worst 0.452%
   MUTANT PROOFS PASS
   PASS  front end equal to release 1.4's on every edge after a reset (successful proof by k-induction)
   PASS  sequencer equal to release 1.4's (Of those cells 358 are proven and 0 are unproven)
   PASS fabric reset across a CONTROL write
   PASS density xta_top: every maximum met, 10 minimums left to the chip's fill (M1.j M2.j M3.j M4.j M5.j M2Fil.h M3Fil.h M4Fil.h M5Fil.h TM1.c)
   PASS antenna_strict: 0 markers, 0 gates: 0 stand (worst ratio 0.0), 0 fail
   slow  slow_1p08V_125C pulse_fire[2]  earliest   4.254 latest   5.360 ns  3 clear arcs, last u_cmd_decode.reg_fire_low$_DFFE_PP0P_
   slow  slow_1p08V_125C pulse_fire[3]  earliest   4.914 latest   6.604 ns  3 clear arcs, last u_cmd_decode.reg_fire_low$_DFFE_PP0P_
   slow  slow_1p08V_125C cmd_ready      earliest   1.177 latest   1.303 ns  1 clear arcs, last u_core_alive_sync.q$_DFF_PN0_  (limit 2.0)
   fast  fast_1p32V_m40C pulse_fire[2]  earliest   1.610 latest   1.983 ns  3 clear arcs, last u_cmd_decode.reg_fire_low$_DFFE_PP0P_
   fast  fast_1p32V_m40C cmd_ready      earliest   0.434 latest   0.480 ns  1 clear arcs, last u_core_alive_sync.q$_DFF_PN0_  (limit 2.0)
   PASS stream cases
   slow  core_clk flops  all         15324  min  2.067  mean  2.174  max  2.308  skew  0.241
   slow  fab_clk  flops  all           689  min  0.852  mean  0.897  max  0.916  skew  0.064
   idle 6.368 mW against the bench's 5.426 mW, +0.942 mW (+17.4%)    (every converter bit)
   idle 5.740 mW against the bench's 5.426 mW, +0.315 mW (+5.8%)     (the four low bits)
   HANDOFF PASS: 40 checks
   pins  313 pins of xta_top with 497 shapes, identical in both LEF files

The stream cases ran apart, since the run of ``make signoff`` had started
before they joined the project checks. Two of the mutant proofs
(``transform_write_select`` and ``owner_transform_reset``) used up the
equivalence tool's budget under the machine's load and were then decided by
the proofs' induction, as their scripts provide. ``tb/run.sh`` passed its
twelve runs with the partition port checks on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 157)
     - This run
   * - top setup / hold / shift setup (sign-off)
     - +0.702 / +0.156 / +3.823 ns
     - +0.691 / +0.139 / +4.026 ns
   * - ``pulse_fire`` output setup, worst bit (sign-off)
     - +1.401 ns
     - +1.015 ns
   * - idle / single pair / full load (mW)
     - 5.382 / 18.420 / 88.743
     - 5.426 / 18.489 / 88.876
   * - ``core_clk`` mean insertion, skew
     - 2.137 / 0.252 ns
     - 2.174 / 0.241 ns
   * - ``fab_clk`` skew
     - 0.054 ns
     - 0.064 ns
   * - mutants caught (top)
     - 24 of 30
     - 23 of 30 in both runs

Not run: a power analysis of the fabric flag in reset, and a simulation of a
``core_rst_n`` fall inside a fabric edge's setup window (static timing only).
