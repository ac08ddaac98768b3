163 The stream mends laid out: the command port flag at its pin
================================================================

The top's RTL with the three stream mends (commit ``75b2757``: the ABORT
strobe qualified by ``meas_active``, the result port's idle flag, and the
fabric flag of the core reset in front of ``cmd_ready``) was laid out with
release 1.3's partition (GDS ``2998e41e``, rebuilt byte for byte) by ``make
THREADS=4 final-top``, twice. Each layout took about 2 minutes 20 s.

First layout
------------

The first version of the flag was the reset synchronizer itself
(``xta_reset_sync``, with its scan bypass). The flow's repair on routes
kept +0.736 ns of setup and +0.168 ns of hold, but two paths from
``core_rst_n`` to ``cmd_ready`` were long:

.. code-block:: text

   slow  slow_1p08V_125C cmd_ready      earliest   3.265 latest   3.613 ns  1 clear arcs, last u_core_fab_reset_sync.sync$_DFF_PN0_  (limit 2.0)
   FAIL: reset_to_fire slow_1p08V_125C cmd_ready latest 3.613 ns over 2.0 ns

   fail output_setup/shift/slow_1p08V_125C: -3.8873 ns (at least 0), core_rst_n to cmd_ready; 1 of 59 endpoints miss

* Placement put the flag's flops at x = 2,474 um among the fabric logic,
  740 um from the pins of ``core_rst_n`` (x = 1,737.6 um) and ``cmd_ready``
  (x = 1,754.9 um). The fall passed eight buffers on its way there and a
  multiplexer and a gate of one drive back, 3.6 ns in all. The timer leaves
  clear arcs out, so nothing in the flow saw this path.
* With ``scan_mode`` high the synchronizer's bypass joins ``core_rst_n`` to
  ``cmd_ready`` through logic alone. The shift constraints bound every path
  from the reset ports by 7.8 ns, and ``cmd_ready`` carries an output budget
  of 10 ns there, so no delay could meet it.

Fix
---

* The flag is data, not a reset, so it became a two-stage synchronizer with
  its input tied high and its clear on ``core_rst_n``
  (``u_core_alive_sync``), without a bypass.
* The top's placement moves the flag's two flops and the gate that drives
  ``cmd_ready`` to the ``cmd_ready`` pin, after global placement and before
  the chains are stitched (``flow/top/place.tcl``, section COMMAND PORT FLAG).

Second layout
-------------

.. code-block:: text

   command port flag: flops and the cmd_ready gate moved to (1754.9, 3.8) um
   [INFO RCX-0911] Round 1 kept: setup slack 0.703, total 0.000, hold slack 0.165, pins at or over limits 0.
   slow  slow_1p08V_125C cmd_ready      earliest   1.177 latest   1.303 ns  1 clear arcs, last u_core_alive_sync.q$_DFF_PN0_  (limit 2.0)
   PASS  slack        45 of 45 items passed
   figures: period_ns=7.8125 setup_slack_ns=0.69134 hold_slack_ns=0.13922

The path now runs through the port's input buffer, the flag's clear, one
AND gate and the output buffer. ``fab_clk``'s skew is 0.064 ns over 689
registers at the slow corner (0.054 ns over 686 in release 1.5), so the two
flops at the pin did not bring back the late branch of run 160. The top's
GDS is ``66d6418e``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - ``core_rst_n`` to ``cmd_ready``, slow, earliest / latest
     - 3.265 / 3.613 ns
     - 1.177 / 1.303 ns
   * - shift setup, slow (sign-off)
     - -3.887 ns at ``cmd_ready``
     - +4.026 ns (``u_res_fifo.memory`` to ``u_fab_if.res_remaining``)
   * - func setup / hold (sign-off)
     - not run whole
     - +0.691 / +0.139 ns
   * - cells synthesized
     - not kept
     - 21,795 (21,840 in release 1.5)

Not run on the first layout: the sign-off's other checks, since the shift
failure and the delay decided the change.
