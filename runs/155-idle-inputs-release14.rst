155 Converter inputs at idle on release 1.4's layout
====================================================

The baseline for the trigger's move is release 1.4's routed top (GDS
``06356ee2``) with release 1.3's partition. The idle window of its power run
(run 151, ``make checks-fire-low`` at release 1.4's commit) was analysed
again with the converter inputs switching, in a clone of that commit:

.. code-block:: text

   make THREADS=4 power-idle-inputs SIM_BUILD=build/fire_low/sim_checks \
     POWER_TOP_NETLIST=build/fire_low/metal_eco/7_eco.v \
     POWER_ROUTED="build/fire_low/metal_eco/7_eco.v build/xta_channel/6_final.v" \
     POWER_INPUTS_BUILD=build/power_inputs_release14

.. code-block:: text

   bench     idle 5.400 mW standard cells (the power run gave 5.400 mW)
   cone      3655 cells, ending at 228 register data pins
   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-11 of every lane
     idle 9.890 mW against the bench's 5.400 mW, +4.489 mW (+83.1%), idle / full load 11.1% against 6.1%
       input wires and buffers                        506 cells    0.882 mW   19.7%
       comparators                                   2921 cells    3.032 mW   67.5%
       other (data pins of the first registers)       228 cells    0.575 mW   12.8%
   case      0.5 toggles per core_clk cycle, duty 0.5, bits 0-3 of every lane
     idle 6.374 mW against the bench's 5.400 mW, +0.974 mW (+18.0%), idle / full load 7.2% against 6.1%
       input wires and buffers                        506 cells    0.290 mW   29.7%
       comparators                                   2921 cells    0.518 mW   53.2%
       other (data pins of the first registers)       228 cells    0.167 mW   17.1%
   POWER INPUTS PASS

The comparators of the remote trigger, ahead of the gated input registers,
take two thirds of the rise with every bit switching. Release 1.1's layouts
gave 2,236 comparator cells and +3.708 mW (power notes, section Converter
inputs at idle), so the release 1.3 layouts' comparators came out larger.
The targets of the next release follow from this run: a rise of at most
2.245 mW with every bit switching and 0.487 mW with the four low bits.

The 228 data pins are the 192 bits of the four input registers and the 36
flag registers beside them. The activity is propagated without delays, so
the comparators' glitches are not counted. Only the typical corner was
analysed.
