126 The kit's extra DRC rules, density and hand-off on the final layouts
======================================================================

The final GDS of both levels (run 124's partition, run 125's top) was
checked by the kit's DRC decks to the end, the kit's density deck was run
on both once, and the hand-off was written and read back.

.. code-block:: text

   sha256  720f3deba086...596a  build/xta_channel/6_final.gds
   sha256  58f14166a0a6...0943  build/xta_top/6_final.gds

Extra DRC rules
---------------

The partition's whole sign-off run included them (``signoff run
signoff/xta_channel.toml``, SIGNOFF PASS, 29 checks). The top's were run by
``signoff run signoff/xta_top.toml -j 8 --only drc``, beside the hand-off
and the density deck but no layout or other sign-off run. The machine never
used more than 10.3 GB in that time, against the 47 GB it has. In release
1.1 one deck was killed when the memory ran out beside other runs
(run 119).

.. list-table:: Top, decks of the drc check (seconds, errors)
   :header-rows: 1

   * - Deck
     - Time
     - Errors
   * - main rules (front, back, wells)
     - 187, 195, 130
     - none
   * - extra rules 0 to 5
     - 1,235, 170, 401, 409, 451, 283
     - 0 in each

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1528 s
        note: black boxes, not checked inside: xta_channel (passed in .../signoff/xta_channel/report.json)

Density
-------

The kit's density deck (``run_drc.py --density_only --density_thr=4``) took
5 minutes on the partition and 20 on the top. The unfilled GDS misses the
global minimum density of Metal1 to Metal5 and TopMetal1 at both levels and
of TopMetal2 in the partition, and the 800 um window coverage of Metal2 to
Metal5. The figures stand in the integration notes, section Metal
density. No fill was added: the chip's fill covers the block as it covers
any hard block, and nothing in the block needs a fill of its own.

Hand-off
--------

``make handoff`` wrote both levels' views, the standalone SDC of each mode
and the shift-mode models at three corners, and read each back:

.. code-block:: text

   sdc   xta_top     fast_1p32V_m40C shift setup   6.317 hold   0.166  18702 endpoints as with the project's SDC, within 0.000000 ns, no source line
   HANDOFF PASS: 40 checks

The top's timing views load ``core_clk`` with 11.5 to 12.8 fF and
``fab_clk`` with 12.0 to 13.4 fF over the three corners.
