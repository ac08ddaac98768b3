136 A forced-open term beside each gate
=======================================

Run 135 held synthesis's gates over cleared registers open in reset through
one shared NAND2B, and idle power rose by 4.8% because placement pulled the
partition's gates on the ungated clock together along that net. Synthesis
now gives each of those gates a NAND2B of its own, of ``scan_en`` and the
clear of its registers (34 in each partition, 4 at the top), and both
levels were laid out again with four threads (``make THREADS=4
layout-channel final-top``).

The idea was judged at the clock-tree stage first, with the partition placed
in a folder of its own. Its ungated tree then reached the same 20 gates and
16 registers with 22 buffers, against 36 in run 135 and 23 in release 1.2.
The final layout keeps 22.

.. code-block:: text

   FORCED OPEN: 34 clock gates of synthesis over 144 cleared registers take scan_en OR the inverted clear
   scan: 2987 registers swapped, test enable of 447 clock gates joined to scan_en, 40 kept
   FORCED OPEN: 4 clock gates of synthesis over 16 cleared registers take scan_en OR the inverted clear
   SCAN 3991 registers swapped, test enable of 60 clock gates joined to scan_en, 29 kept

Checks
------

``make check-reset-start`` passes all three seeds on the synthesized and
final netlists (2,190 of 15,939 flops held in reset, all cleared), and
``make check-reset-start-cases`` fails as expected on its faulty copy (55
flops in seed 1). ``make equivalence-channel equivalence-top`` proves both
routed netlists equal to the RTL, ``make check-fourstate
check-fourstate-netlist`` passes, and ``make check-scan-channel
check-scan-top`` shifts a pattern through all 4 and all 20 chains.

Power
-----

``make power-ratios`` on the final layouts is back inside the 2% band of
release 1.2 in every window:

.. code-block:: text

   power     idle          5.247 mW standard cells (0.006 mW macros left out), 98.5% of pins annotated
   power     single       18.822 mW standard cells (41.657 mW macros left out), 98.5% of pins annotated
   power     full_load    88.508 mW standard cells (88.642 mW macros left out), 98.5% of pins annotated
   PASS  idle / full load = 5.9% (at most 15%)
   PASS  single / full load = 21.3% (at most 35%)

Each partition draws 0.498 mW at idle (0.514 mW in release 1.2, 0.579 mW in
run 135) and the top's own cells 3.254 mW (3.306 mW). Idle is 2.1% below
release 1.2, the single pair 0.2% and the full load 0.02% above it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 124, 125)
     - Run 135
     - Run 136
   * - idle, standard cells (mW)
     - 5.362
     - 5.620
     - 5.247
   * - single pair (mW)
     - 18.792
     - 19.240
     - 18.822
   * - full load (mW)
     - 88.489
     - 88.230
     - 88.508
   * - partition's ungated tree, buffers
     - 23
     - 36
     - 22
   * - setup / hold, flow's final report, partition (ns)
     - \-
     - +0.497 / +0.115
     - +0.494 / +0.106
   * - setup / hold, flow's final report, top (ns)
     - \-
     - +0.662 / +0.167
     - +0.579 / +0.167
   * - router violations
     - 0
     - 0
     - 0


Sign-off's functional checks
----------------------------

The same checks as in run 135 ran on this layout, one level at a time:

.. code-block:: sh

   signoff run signoff/xta_channel.toml -j 4 --only gatesim,size,equiv,rtl,structure,crossings --out build/signoff_g1_channel_136
   signoff run signoff/xta_top.toml -j 4 --only gatesim,size,equiv,rtl,structure,crossings --out build/signoff_g1_top_136

.. code-block:: text

   xta_channel
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  crossings    2 of 2 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  rtl          7 of 7 items passed, 246 s
         note: not a full proof: 396 of 10408 compare points rest on 20000 random cycles (u_readout.product_im[0], ...
   PASS  gatesim      24 of 24 items passed, 1179 s
   figures: synth_cells=22548

   xta_top
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  crossings    7 of 7 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  rtl          7 of 7 items passed, 488 s
         note: not a full proof: 193 of 13114 compare points rest on 20000 random cycles (u_db.im_cross[10], ...
   PASS  gatesim      24 of 24 items passed, 868 s
   figures: synth_cells=22590

Not run on this layout: sign-off's slack, clocks, electrical, layout, power,
IR and deck checks, flat timing, the IR maps and the hand-off, so timing
rests on the flow's own final reports above. The bench, coverage and
mutants were not run again, because the RTL is unchanged.
