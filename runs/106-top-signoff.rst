106 Top, whole sign-off on the final layout
===========================================

The top's whole sign-off run on the layout of commit ``75e171e`` (FIFO
memories gated, TopMetal1 stripes in every channel) was started after the
partition's second passing run. Every check it finished passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed

After 110 minutes the run was still in its mutant and RTL-proof stage, and
the checks gatesim, mutants, rtl, power, ir, drc, lvs, levels, goals and
record had given no verdict. A second run of the remaining layout checks
alone, started beside it, had not reached a verdict either. Neither gave a
figure, so the top is not signed off, and ``make signoff-top`` has to be run
to the end.

An earlier run of the grid check on the first 30 um channels had found the
partitions' supply cut off from the strip:

.. code-block:: text

   FAIL  grid  6 of 7 items passed
         fail connected/VDD: 90 pins and shapes are cut off: u_channel0/VDD, ...

With 30 um channels the TopMetal1 pitch of 50 um left no VDD stripe inside
any channel. The stripe pitch now divides the partition period and puts both
nets 8 um clear of the partitions in every channel; the grid check passes.

Checked outside sign-off on the same layout: the mutants at the top passed in
a clean-clone run of ``make ci`` before the FIFO change (26 of 30 and 16 of
20 needed), flat timing gives setup +0.400 ns and hold +0.103 ns, the
project's IR map 0.44%, and the routed netlist is proved equal to the RTL.
