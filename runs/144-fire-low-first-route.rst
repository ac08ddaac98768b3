144 FIRE_LOW from spares, first route
=====================================

The first change file for FIRE_LOW was routed by the metal-only stage on
release 1.3's final top, rebuilt by make from a clean build folder (its GDS
byte-identical to release 1.3's, ``d6209c34``, and to the release run's,
run 142). The register stood in island ``r1c13`` beside the register file and
the four exclusive ORs in islands ``r1c13`` and ``r1c12`` beside the fire
flops, with one ``buf4`` driving all seven FIRE_LOW loads.

.. code-block:: text

   make THREADS=4 metal-eco-fire-low eco-checks-fire-low
   nets: 30 touched, wires taken off
   placement: 60586 cells, none added, removed, moved or changed
   antennas: 1 violations after routing, cured by jumpers
   checks: router violations 0, antenna violations 0, wiring faults 0
   rewired busy_in[0]: 14 routing statements differ
   rewired lane_q[1]: 28 routing statements differ
   rewired phase_q[0]: 26 routing statements differ
   rewired u_sequencer.bin_channel[0]: 21 routing statements differ
   other nets with changed wiring: 4 of 30712, 4279.7 um of wire taken off or added
   BASE LAYERS SAME: 0 base and 10 metal or via layers of 39 differ

The router moved four untouched nets to make way, as its help says it may,
and the move left ``busy_in[0]`` over the antenna ratio. The stage's second
antenna pass (metal jumpers alone) ran here for the first time and cured
it, with no cell added. The four moves would have counted as rerouted nets
beyond the 30 that the change names, so the router's hook now makes every
untouched net special for the route and a signal net again before the
checks. In a trial with the same change the four nets kept their wiring and
no antenna violation was left to cure.

Sign-off's logic group on this layout passed equivalence with the patched
synthesis and failed ``frozen`` on every layer that the configuration named,
because ``[frozen] layers`` lists the layers that must stay unchanged, not
those that the change may use. The configuration now freezes TopVia2 and
TopMetal2, the top's power layers, and leaves Metal1 to TopMetal1 free.

Not run on this layout: sign-off's timing, decks and function groups.
