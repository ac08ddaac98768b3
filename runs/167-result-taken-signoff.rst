167 The last-word flag: whole sign-off of the top for the record
================================================================

On the partition rebuilt from its committed inputs (GDS ``2998e41e``,
release 1.3's) and the top of run 166 with the converter step (GDS
``7c3fcdc1``), built from commit ``2eb0b78``, we ran:

.. code-block:: text

   signoff run signoff/xta_top.toml -j 8 --record --out build/signoff/xta_top_record

The build folder held a copy of release 1.6's partition sign-off, whose
report names the RTL as it stood then.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 385 s
   PASS  routing      6 of 6 items passed, 562 s
   PASS  lvs          11 of 11 items passed, 969 s
   OPEN  mutants      1 of 2 items passed, 2214 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   FAIL  levels       0 of 1 items passed, 0 s
         fail xta_channel: .../signoff/xta_channel/report.json says PASS, but changed since: rtl/xta_fab_if.sv, rtl/xta_result.sv, rtl/xta_top.sv
   PASS  drc          3 of 3 items passed, 2959 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xta_top (not signed off): 27 passed; failed: levels; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
   figures: synth_cells=21818 cell_area_um2=4.8527e+05 wire_length_um=2.2439e+06 power_mw=177.52 setup_slack_ns=0.75061 hold_slack_ns=0.13027 timed_endpoints=20218 exceptions=26 excepted_endpoints=3098

The levels check failed because the partition's report came from before the
top's RTL changed, as expected of a copied report; the release run (run
168) signs off the partition again first, and there it passes. The run's
folder lies outside the project's tree, so ``signoff lock`` had nothing to
compare (N/A). The new row of ``runs/signoff.csv`` moved
``excepted_endpoints`` from 3,082 to 3,098 (the last-word flag's
synchronizer among the endpoints of the constraints' bounds), setup from
+0.691 to +0.751 ns, hold from +0.139 to +0.130 ns and the cell count from
21,787 to 21,818.

The mutants kept release 1.5's draw and its seven survivors (11, 18, 19, 21,
24, 29 and 30), with survivor 18 kept as in runs 156 and 164.

.. code-block:: text

   setup/func/slow_1p08V_125C          0.75061 ns  u_result.u_res0.u_macro/A_DOUT[31] to u_result.u_res0.rdata[31]$_DFFE_PP_/D
   output_setup/func/slow_1p08V_125C   1.7237 ns   u_cmd_fifo.wr_gray[2]$_DFFE_PP0P_/Q to cmd_ready
   hold/func/fast_1p32V_m40C           0.13027 ns  u_result.reply_word0[24]$_DFFE_PP0P_/Q to u_sequencer.seq_trig_count[13]$_DFFE_PP0P_/SCD
   setup/shift/slow_1p08V_125C         3.2335 ns   u_res_fifo.memory[12][32]$_DFFE_PP_/Q to u_fab_if.out_last$_DFFE_PP0P_/D
   lines 99.664 %, branches 97.997 %; IR drop 0.471 % (VSS); power 177.5 mW at the full-load window

Shift setup fell from +4.026 to +3.234 ns, on a path from the result FIFO's
memory to ``u_fab_if.out_last``, the register that marks a packet's last
word at the port and that the last-word flag reads; its bar is zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 164)
     - This run
   * - top setup / hold / shift setup (sign-off)
     - +0.691 / +0.139 / +4.026 ns
     - +0.751 / +0.130 / +3.234 ns
   * - worst output setup, func (sign-off)
     - +1.015 ns at ``pulse_fire[3]``
     - +1.724 ns at ``cmd_ready``
   * - power at the full-load window (sign-off)
     - 177.66 mW
     - 177.52 mW
   * - mutants caught (top)
     - 23 of 30
     - 23 of 30
