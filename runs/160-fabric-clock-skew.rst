160 Fabric clock skew: the reset synchronizer and the tree's wire estimates
===========================================================================

Release 1.3's top (run 141) clocked its 686 ``fab_clk`` registers with
0.115 ns of skew at the slow corner, against 0.061 ns in release 1.2. The
latest two were the flops of the fabric reset synchronizer and the earliest
a word of the command FIFO's memory. We traced the tree on run 141's layout
and on the top built again from synthesis with the RTL of release 1.4 folded
in and the flow unchanged, then changed the placement and clock tree steps
and built the top again (``make THREADS=4 final-top``). The partition is
release 1.3's, and none of its stages ran.

Cause
-----

``u_fab_reset_sync.meta`` and ``.sync`` are ordinary scan flops on the
ungated fabric tree. ``meta`` is the first flop of chain 19 after
``scan_in[19]`` and ends no chain, neither is a lockup, and nothing holds
them: no dont_touch, fence or padding beyond the placer's one site a side,
and no clock exception. The constraints on ``fab_rst_n`` and on ``meta``'s
D pin ignore clock latency, so the tree had no reason to spend skew on them.
The reset tree script rebuilds only the multiplexer's net of 156 clears.

The synchronizer drives only its bypass multiplexer and the multiplexer only
those clears, so placement kept all three at the ``fab_rst_n`` pin
(x = 1,751.0 um). In run 141 the flops stood at (1,826.4, 7.6) and
(1,829.3, 15.1) um and the nearest register of the ungated tree 580 um east.
The tree builder put its root among those registers, so the synchronizer's
clock went east and came back (slow corner, routed):

.. code-block:: text

   fab_clk_stem/Y                     inv_16  (1745.8, 11.3)  0.174  660 um to the root
   clkbuf_0_fab_clk_clock_tap/X       buf_2   (2411.5, 37.8)  0.360
   clkbuf_1_0_0_fab_clk_clock_tap/X   buf_1   (2410.6, 26.5)  0.541
   clkbuf_2_0__f_fab_clk_clock_tap/X  buf_8   (2359.7, 30.2)  0.811  7 leaves, 1,215 um, 240 fF
   clkbuf_leaf_0_fab_clk_clock_tap/X  buf_4   (1829.8,  3.8)  1.039  1 load
   u_fab_reset_sync.meta$_DFF_PN0_/CLK                        1.039

The branch ``clknet_2_0__f`` served the synchronizer 530 um west of its
driver and the command FIFO's write side 300 um east of it. Routing took its
west leg up to y = 166 um through the FIFO's memory, 1.3 times its bounding
box. The tree builder had balanced the tree. The estimate at the clock tree
step put the synchronizer at 0.922 ns inside a spread of 0.891 to 0.942 ns
(the builder reported 50.5 ps of skew), and the estimate at global route
gave a spread of 0.099 ns with the synchronizer last.

The rest of the error lies in the estimates themselves. On the top built
again with the unchanged flow (skew 0.072 ns, the synchronizer again last at
1.014 ns on one-load leaves at the end of a branch back from x = 2,110 um),
the 48 upper nets of the fabric tree came out as follows:

.. list-table:: Upper nets of the fabric tree, whole-net sums
   :header-rows: 1

   * - Model
     - Wire capacitance (pF)
     - Resistance (ohm)
   * - platform's wire values, at the clock tree step
     - 0.995
     - 14,026
   * - extraction rules, at the clock tree step
     - 1.126
     - 5,347
   * - routed and extracted
     - 1.200
     - 5,202

With 2.7 times the resistance the builder overrated the long wires to the
result side, and it slowed the near branches with small cells (``buf_1``,
``buf_2``), whose delay follows the load that it underrated. After routing
the near branches, where the synchronizer hangs, came out late and the far
ones early.

Fix
---

* Placement moves the synchronizer's flops and multiplexer, found by query
  after global placement, to the middle of the clears that the multiplexer
  reaches, (3,104.3, 73.3) um, before the chains are stitched. The two flops
  then share leaves of six and eight loads with the command FIFO's read
  synchronizers and the result side's registers.
* While the tree is built, the hook ``tools/top_cts_estimates.tcl`` has the
  estimates follow the extraction rules. Repair goes back to the platform's
  values, for which its margins were set.

Neither alone was enough in scratch builds from the clock tree step, which
do not rebuild from committed files: the move alone gave 0.095 ns (the
write side then came 0.065 ns late and the result side early), the rules
over the whole clock tree step gave 0.063 ns without the move and 0.033 ns
with it. The committed flow gives 0.051 ns.

Results
-------

``make clock-report`` (``build/power_work/clocks``), then ``signoff run
signoff/xta_top.toml -j 4 --only slack,clocks,electrical``, on the top
built with the unchanged flow (``--out build/so_fab_base``) and with the
changed one (``--out build/so_fab``), both from the same RTL, and the power
ratios (``scripts/power_ratios.py`` as ``make power-ratios`` calls it).
Release 1.3's figures are run 141's, and its sign-off figures release 1.4's
(run 153).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Unchanged flow
     - Run 160
   * - ``fab_clk``, slow, min / mean / max (ns)
     - 0.925 / 0.946 / 1.039
     - 0.941 / 0.955 / 1.014
     - 0.958 / 0.972 / 1.009
   * - ``fab_clk`` skew, slow / typical / fast (ns)
     - 0.115 / 0.061 / 0.031
     - 0.072 / 0.032 / 0.016
     - 0.051 / 0.026 / 0.026
   * - ``core_clk`` mean insertion, slow (ns)
     - 2.125
     - 2.139
     - 2.130
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.285 / 0.186 / 0.149
     - 0.321 / 0.192 / 0.133
     - 0.237 / 0.170 / 0.143
   * - sign-off setup, func / shift (ns)
     - +0.555 / +3.786
     - +0.393 / +3.623
     - +0.410 / +3.470
   * - sign-off hold, func / shift (ns)
     - +0.114 / \-
     - +0.162 / +0.162
     - +0.149 / +0.149
   * - clock pin slew at typical, worst (ps, limit 150)
     - \-
     - 61.3
     - 76.7
   * - ``fab_clk`` port registers off the mean, worst (ns)
     - \-
     - 0.062 (``u_fab_reset_sync.meta``, shift)
     - 0.033
   * - top cells, utilization (project script)
     - 501,760 um2, 65.9%
     - 502,046 um2, 65.9%
     - 496,525 um2, 65.2%
   * - idle / single pair / full load, standard cells (mW)
     - 5.400 / 18.826 / 88.815
     - 5.486 / 18.929 / 88.884
     - 5.477 / 18.773 / 88.864

Sign-off's slack, clocks and electrical groups pass on both layouts. The
shift-mode setup path is the result FIFO's crossing into ``res_data``,
bounded at 7.8 ns, whose data path took 0.18 ns more in the new placement.
Hold at the fast corner is 0.013 ns lower, on another path
(``u_deconv.u_ref1.rdata[5]`` into a scan input). The core tree has 787
cells against 845, and the worst clock pin slew rose by 15 ps (at
``bin_im_in[1][9]``). The fabric's clock network draws 0.462 mW against
0.483 mW. On the changed top the floorplan check, the scan shift through all
20 chains, the early sign-off and the equivalence of the routed netlist with
the RTL pass, with no router violation and no antenna violation.

Not run on this layout: the whole sign-off, flat timing across the
hierarchy, gate simulation, the four-state and random-start reset checks,
DRC and LVS, the IR map and the hand-off views. The partition's picture
stamp holds another worktree's path, so ``make layout-channel`` would draw
its picture again, while its GDS and views stay as they are. Two of the
top's SRAMs are clocked well short of the 0.5 ns lead that the plan asks
for, with the flow unchanged as well: ``u_result.u_res0`` 0.049 ns and
``u_deconv.u_ref0`` 0.069 ns at the clock tree step (0.023 ns and 0.133 ns
here, against 0.331 ns and 0.335 ns in run 141). The worst setup path reads
``u_res0``.
