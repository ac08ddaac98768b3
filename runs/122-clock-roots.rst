122 Clock port loads of the top, and the lost gate of the command counter
========================================================================

Both items were judged on the layout of run 119, restarted at the clock
tree. Routing was not run.

Clock roots
-----------

The timing views of run 119 show the ``fab_clk`` pin loading the chip's tree
with 45.3 to 48.0 fF, against 10.5 to 11.7 fF in release 1.0, and
``core_clk`` with 22.2 to 25.0 fF against 9.0 to 10.2 fF. The clock-tree
database of run 119 shows why:

.. code-block:: text

   - fab_clk ( PIN fab_clk ) ( clkbuf_0_fab_clk A )
   - clkbuf_0_fab_clk sg13g2_inv_8 + PLACED ( 1670880 68040 ) FS
   - clkbuf_leaf_0_fab_clk sg13g2_inv_4 + PLACED ( 2335200 45360 ) FS
   - clkbuf_0_core_clk sg13g2_inv_8 + PLACED ( 1735200 3780 ) N
   clock root: fab_clk drives clkbuf_0_fab_clk (sg13g2_inv_8) 147.2 um from its pin

The tree builder chose an ``sg13g2_inv_8`` (21.1 fF at the slow corner,
24.0 fF at the fast one) as the root of both trees. It placed the root of
``fab_clk`` 79 um west and 68 um north of the pin, while the only load of
that root stands 585 um east of the pin and the rows beside the pin are 55
to 65% full. The wire to it adds 18 fF in the placement estimate and 24 fF
in the routed SPEF. Release 1.0's figures fit an ``sg13g2_buf_8`` (8.0 to
9.2 fF) at each pin. The builder was run again on the same placement with
other roots. Inverting roots it places away from the pin (an ``inv_8``
forced as root stood 41 um and 225 um off, and without timing 114 and
169 um), buffers right at it. Why it chose the inverter in this release and
not in release 1.0 was not found, since no database of release 1.0 is left.

The tree is now built with an ``sg13g2_inv_4`` root (``-root_buf``), which
is moved next to its pin and legalized, and the stage stops if a root stands
over 15 um from its pin. On the database of run 119 that check fails as it
should (``fab_clk is 147.2 um from its pin, over 15.0 um``). A buffer root
was tried first. It loads the pins with 8.6 to 10.1 fF, but the inverting
trunk then needs one more stage, and the mean insertion of ``core_clk``
rises by 0.16 ns.

.. list-table:: At the clock-tree stage, placement estimate, slow corner unless named
   :header-rows: 1

   * - Figure
     - Run 119
     - ``buf_8`` root
     - ``inv_4`` root, taken
   * - ``core_clk`` pin load, slow / fast (fF)
     - 21.4-22.3 / 24.4-25.1
     - 8.8-9.1 / 10.1-10.3
     - 11.1-11.5 / 12.6-12.9
   * - ``fab_clk`` pin load, slow / fast (fF)
     - 38.8-39.7 / 41.8-42.5
     - 8.6-8.9 / 9.9-10.1
     - 11.1-11.5 / 12.6-12.9
   * - ``core_clk``, top's 3,300 flops, mean / spread (ns)
     - 2.136 / 0.113
     - 2.295 (all flops)
     - 2.194 / 0.098
   * - ``core_clk``, partition pins (ns)
     - 0.540-0.589
     - \-
     - 0.589-0.662
   * - ``fab_clk``, 686 flops, mean / spread (ns)
     - 1.049 / 0.022
     - 1.118 / 0.029
     - 1.025 / 0.026
   * - setup / hold after repair (ns)
     - +0.447 / +0.088
     - +0.506 / +0.100
     - +0.434 / +0.096

The SRAMs keep their lead (0.170 to 0.460 ns, against 0.171 to 0.485 ns).
The loads of the routed views, the clock report and the skew at global
route and after routing were not measured.

Command counter
---------------

Synthesis gated ``u_fab_if.cmd_remaining`` in release 1.0 with four gates
of four bits on ``cmd_valid``, each keeping its multiplexer for the
``cmd_ready`` term, and leaves it on the root of ``fab_clk`` in release
1.1. Neither ``xta_fab_if``, the constraints nor the synthesis script
changed between the two. Synthesis of both sources in one session, with the
partition's view of run 119:

.. code-block:: text

   1.0  64 clock gates for 288 bits, of which 16 keep a multiplexer; no gate for 0 bits in small sets and 78 with a late or untimed enable
   1.1  60 clock gates for 272 bits, of which 0 keep a multiplexer; no gate for 16 bits in small sets and 78 with a late or untimed enable

The change comes from the twelve gates at the partition ports that release
1.1 added to the top. With any two of the three kinds taken out of the 1.1
source the counter is gated again, with one kind taken out it is not. The
counter's own enable is unchanged, and synthesis gates it when it is the only
register named for gating, so the gate was lost by accident, through a
trade-off made over the whole design. The sixteen ungated flops match the
rise of the ``fab_clk`` register power at idle from 0.622 to 0.692 mW
(run 119).

No setting of the synthesis script restores this gate alone. Lower or no
``-min_bits`` leaves it out, ``-free_trees`` too, and a list of registers
narrows gating to those listed. Any ``-max_bits`` (4, 8 or 16) restores it
but regroups every other gate (72, 38 and 38 gates instead of 60), which
would need its own layout and power run. The gate stays lost in this run.
An explicit gate in the source would restore it for good: an
``xta_clock_gate`` in ``xta_fab_if`` on ``clk`` with ``cmd_valid`` as
enable and ``scan_en`` as test enable, clocking ``cmd_remaining``, which
keeps ``cmd_take`` as its load condition. The enable then has the 5.0 ns
input budget of ``cmd_valid`` less the gate's lead on the flops.
