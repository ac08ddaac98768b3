115 Top, a command right behind ABORT: decoder hold after ABORT
===============================================================

A reading of the RTL suggested that a command decoded in the cycle after an
ABORT could meet a partition that was still reading its memories. A new
bench run, ``abort_restart``, written from the specification, sends ABORT
while results stream, at three points of the readout, with a twiddle load,
a reference load or a START directly behind it, streamed and back to back.
On the frozen RTL (commit ``578b61c``) it failed::

    tb/run.sh abort_restart

.. code-block:: text

   TWIDDLE_LOAD behind ABORT (streamed) at packet 0 word 1: channel 1, 504 of 513 words wrong
   START behind ABORT: channel 1, all 513 words wrong (codes about 84 dB high)
   abort_restart  BENCH FAIL    48 errors    3.7 s

Every failure was in the channel whose readout ran at the ABORT. A reference
load behind ABORT passed, since the reference table sits in the top.

Cause and fix
-------------

After ``ctl_abort`` a partition finishes the bin requests in flight and
reads its banks and its twiddle table for up to 13 more cycles. A twiddle
word written then was lost, and so were the first writes of a first shot,
so the next shots added onto old sums. The command decoder now takes the
next word 17 cycles later after an ABORT (``rtl/xta_cmd_decode.sv``, commit
``6f90e25``). The specification and the interface document state the hold,
and the bench bounds the first shot of a START behind an ABORT from the end
of the hold. The first run of the fixed RTL failed only that bound, in
``backpressure`` and ``abort_restart`` (first shot 24 to 26 cycles after
START was taken, at most 12 expected), before the bench took the hold into
account.

``abort_restart`` joined the sign-off bench runs at both levels. The whole
bench passes (``tb/run.sh``, eleven runs), and so do the top's bench,
coverage, gate simulation, mutants, RTL comparison and slack on the top laid
out again::

    signoff run signoff/xta_top.toml -j 6 --only bench,coverage,mutants,slack,rtl,equiv,gatesim --out build/signoff_fix_check

.. code-block:: text

   PASS  bench        15 of 15 items passed, 134 s
   PASS  gatesim      22 of 22 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 648 s

The mutant draw kept the same survivors. The transform's select-bit
survivor is numbered 107 in this draw (106 before).

Both levels' whole runs were then made again with ``--record`` on the new
top layout (partition unchanged), and both passed::

    signoff run signoff/xta_channel.toml -j 6 --record --out build/signoff/xta_channel
    signoff run signoff/xta_top.toml -j 6 --record --out build/signoff/xta_top

.. code-block:: text

   SIGNOFF PASS xta_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xta_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top figure
     - Run 112
     - Run 115
   * - synthesized cells
     - 22,825
     - 23,188
   * - die
     - 3,699.84 x 1,882.44 um
     - 3,699.84 x 1,886.22 um (6.979 mm2)
   * - setup slack, slow corner (ns)
     - +0.299
     - +0.391
   * - hold slack, worst corner (ns)
     - +0.082
     - +0.115
   * - power at the full-load window (mW)
     - 179.31
     - 179.26
   * - excepted endpoints
     - 3,080
     - 3,090

The top's synthesized netlist grew by 363 cells, more than the hold's
counter and enable need. Where synthesis spent them was not analysed. The
outline grew by 3.78 um in height with the cell count, and stays within the
7,000,000 um2 goal.
