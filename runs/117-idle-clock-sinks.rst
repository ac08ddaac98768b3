117 What the ungated clock trees reach at idle
==============================================

Release 1.0 held idle at 14.1% of the full load (run 116). Its power notes
put 7.23 mW of the 12.75 mW idle figure in the ``core_clk`` network and
counted the clock pins of 1,952 clock gates in the four partitions. Before
changing anything we read, from the synthesized and routed netlists of the
release build, which sinks hang on the part of each tree that no gate stops::

    python3 scripts/clock_sinks.py build/xta_channel/1_synth.v --clock core_clk
    python3 scripts/clock_sinks.py build/xta_top/1_synth.v --clock core_clk --clock fab_clk

and the same on ``6_final.v`` for the tree buffers. The idle power of each
instance came from the release run's analysis (``make power-ratios``,
``idle.instances.tsv``).

Partition
---------

.. code-block:: text

   clock core_clk: 233 sinks on the ungated tree, 93 tree buffers and inverters
          9 SRAM clock pins
        130 gates of synthesis
          3 gates written in the RTL
         91 registers

Synthesis made 485 gates for 2,302 bits. 355 of them hang below the three
unit gates, as they should, and see no clock at idle. The other 130 hang on
the root beside the unit gates, because the registers they serve take
``core_clk`` itself in the RTL: the bank pin registers (address and write
data, 164 bits in 44 gates), the read-data registers of the four banks and
the twiddle table (288 bits in 63 gates), the table's pin registers, the
output bin registers, OFFSET, the exponent and the readout count. The
crossbar, the SRAMs and their pin and read-data registers are shared by all
three units, so the RTL had put them on the ungated clock. The ungated tree
also drove the nine SRAM clock pins and 91 registers, of which 51 were the
configuration word, address and table flag and 11 the bin index, loaded in
every cycle whether a write or a request came or not.

At idle, per partition, the 130 gates of synthesis took 263 uW in their
clock pins (about 2 uW each), the 91 registers 510 uW (about 5.6 uW each,
almost all of it clock pin), and the 93 buffers of the ungated tree most of
the rest of the 1.37 mW clock network. The 1,952 gates of the power notes
were every gate in the four partitions; only the 520 on the ungated trees
drew power at idle.

Top
---

.. code-block:: text

   clock core_clk: 389 sinks on the ungated tree, 128 tree buffers and inverters
          4 block clock pins (xta_channel)
         32 gates of synthesis
         11 gates written in the RTL
        342 registers
   clock fab_clk: 147 sinks on the ungated tree, 31 tree buffers and inverters

The top's unit gates carry every unit, and its 32 gates of synthesis serve
the bin registers that return from the partitions. The 342 ungated core
registers are led by the partition port registers: ``cfg_data_q`` (128),
``bin_index_q`` (44), ``cfg_addr_q`` (32), the window fields (20) and
``exponent_in`` (24). The first four have enables in the RTL, but synthesis
kept them as flops that reload their own output through a multiplexer, and
reported them among the "78 bits with a late or untimed enable" for which it
made no gate. The rest are the FIFO pointers and their synchronizers, the
reset synchronizers and the partition port strobes, which must run.

Cause and decision
------------------

The idle clock load is structural: the SRAMs and everything at their pins,
and the port registers on both sides of the partition ports, were on the
ungated trees. Moving synthesis's gates would not help, because those gates
already hang under the clock that their registers take. The plan's clock
structure now gates the SRAMs and their registers together behind a memory
gate whose enable covers every edge at which one of them loads, and gives the
configuration, window and bin-index registers gates of their own, opened by
their strobes at both levels. The change was reviewed from the requirements
and the plan alone (design review C1 to C11) before the RTL changed.

Not checked here: the fabric clock tree, whose 147 sinks are the FIFO
pointers, synchronizers and framing counters that the streams need.
