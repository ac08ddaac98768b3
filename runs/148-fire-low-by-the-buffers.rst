148 FIRE_LOW with the exclusive ORs by the output buffers
=========================================================

With the buffers of run 147's fix the worst setup came back to +0.553 ns,
but sorting the endpoints with ``scripts/eco_slack.py`` found 714 that moved
by more than 0.02 ns with no changed net on any of their paths, most of them
by 0.02 to 0.05 ns and spread over the whole strip:

.. code-block:: text

   func/slow_1p08V_125C: 19915 endpoints in both runs, 298 moved by more than 0.02 ns on paths
       that can touch a changed net, 714 moved without
   FAIL  max setup u_channel3/ctl_phase: 4.658 -> 4.447 (-0.212) with no changed net on its paths

The path reports of an unrelated endpoint, timed in the flow on release 1.3's
database and on this one, differ only in the core clock trunk, whose centre
net carries 4 fF more:

.. code-block:: text

   release 1.3   2    0.393    0.175    0.213    0.397 ^ core_trunk_center/Y (sg13g2_inv_16)
   run 148       2    0.397    0.176    0.215    0.399 ^ core_trunk_center/Y (sg13g2_inv_16)

The trunk runs along the strip on Metal5 and TopMetal1, and the new long
nets (``fire_low_pins`` with 27 Metal5 segments, the fire flops' nets) ran
beside it. The stage now routes the FIRE_LOW nets on Metal2 to Metal4.

Two spares could not be used with the wiring held: the router found no
access to the output of ``spare_r0c9_mux2_0`` and then of
``spare_r0c11_inv_0`` (no access point, the pin shut in by fixed metal), so the
change file names the next spare of the island.

Not run on this layout: decks, function groups and the project's checks.
