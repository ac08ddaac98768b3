147 FIRE_LOW with the untouched wiring held
===========================================

The change of run 144 was routed again with every untouched net held as
fixed shapes during the route. No other net moved and no antenna violation
arose, but sign-off's timing (``--only timing,layout``) showed what the
long new wires cost:

.. code-block:: text

   held: 30712 untouched nets kept as fixed shapes while routing
   checks: router violations 0, antenna violations 0, wiring faults 0
   other nets with changed wiring: 0 of 30712, 0.0 um of wire taken off or added
   setup_slack_ns=0.13264 hold_slack_ns=0.11415
   0.1326 u_cmd_decode.word[3]$_DFFE_PP0P_ -> u_cmd_decode.word[31]$_DFFE_PP0P_

The payload flop ``u_cmd_decode.word[3]``, an ``sg13g2_sdfrbpq_1``, drove its
new load across about 570 um of wire, and every path that it starts lost
about 0.9 ns (``u_cmd_decode.word[31]`` from +1.053 to +0.133 ns). The one
``buf4`` that drove all of FIRE_LOW's loads, the exclusive ORs and the status
gate 700 um away, gave the exclusive ORs a slow edge, and ``pulse_fire[1]``
fell from +2.794 to +0.896 ns. Of the 19,915 endpoints, 415 moved by more
than 0.02 ns.

The next change puts a spare ``buf2`` beside the payload flop to drive the
long way, splits FIRE_LOW's fanout between a ``buf4`` for the exclusive ORs
and a ``buf2`` for the status gate, and moves the exclusive ORs to the
islands beside the output buffers, so that each fire flop keeps driving its
own long wire and each gate only the short way to its buffer.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off, slow corner
     - Release 1.3 (run 142)
     - Run 147
   * - worst setup
     - +0.555 ns
     - +0.133 ns
   * - worst hold
     - +0.114 ns
     - +0.114 ns
   * - ``pulse_fire`` output setup, worst bit
     - +2.794 ns
     - +0.896 ns
   * - endpoints moved by more than 0.02 ns
     - \-
     - 415

Not run on this layout: decks, function groups and the project's checks.
