110 Both levels streamed by KLayout: the top's DRC and LVS pass in 7 minutes
============================================================================

After run 109 the GDS step of both levels moved from the router's
``write_gds`` to ``scripts/gds_merge.py`` (commit ``da294be``). KLayout reads
the routed DEF with the LEF files, empties each placed cell of its abstract
and fills it from the first GDS file that holds it, with everything below.
A cell below that another file has already brought in is shared only when
its shapes and references are equal, and is otherwise copied under a new
name. The partition's GDS is listed first at the top, so its cells keep
their names. The script writes no timestamps, and two runs gave the same
bytes.

Checks of the new stream:

.. code-block:: text

   $ python3 scripts/gds_xor.py <new partition GDS> <router's partition GDS> xta_channel
   SAME: 0 of 34 layers differ
   $ python3 scripts/gds_compare.py build/xta_top/6_final.gds build/xta_channel/6_final.gds xta_channel
   references under it, flattened: fill 28620, other 1167649, sram 243940, standard cell 27008
   SAME: 0 differences between xta_channel in build/xta_top/6_final.gds and in build/xta_channel/6_final.gds

So the partition's layout is unchanged shape for shape, and each partition
copy in the top's GDS is the partition's GDS cell, names included. The top
flattens to 7.0 million references instead of 412 million.

The partition's whole run on the new GDS passed (``signoff run
signoff/xta_channel.toml -j 4 --record``, 16 minutes, run 013 in the
table). The top's DRC and LVS were then run together, with no other
sign-off process on the machine::

    signoff run signoff/xta_top.toml -j 8 --only drc,lvs --out build/signoff_110_top_decks

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 387 s
         note: black boxes, not checked inside: xta_channel (passed in build/signoff/xta_channel/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 393 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked

.. list-table::
   :header-rows: 1

   * - Step
     - Run 108 (router's GDS)
     - Run 110 (KLayout's GDS)
   * - database export
     - about 3 min
     - 3 s
   * - GDS held to the database, partition copies compared
     - not ended after 38 min (23 of 39 layers flattened)
     - 4 min
   * - DRC deck (front end, back end, wells)
     - not reached
     - 2 min 20 s
   * - LVS extraction and comparison
     - not reached
     - 2 min (beside the deck)
   * - whole ``--only drc,lvs`` run
     - stopped at 38 min
     - 6 min 34 s

The rows ``xta_top:drc`` and ``xta_top:lvs`` leave ``signoff/pending``: the
fault was in the project's stream, not in the command. The kit's extra DRC
rules and its density rules were still not run at the top, and the GDS has
no metal fill.
