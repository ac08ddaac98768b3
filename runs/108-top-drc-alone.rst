108 Top, the DRC check alone on the router-streamed GDS
======================================================

We ran the DRC check of the top on its own, with no other sign-off process
on the machine, on the GDS that the router's ``write_gds`` had streamed for
runs 106 and 107 (commit ``aadabc9``)::

    signoff run signoff/xta_top.toml --only drc --out build/signoff_drc_alone_old

The check first exports the database (``layout/export.log``,
``decks/database.log``), which took about three minutes. Its Python stack
was then sampled every two minutes with gdb. From 06:27 to 07:00 every
sample stood at the same line, where the check builds its view of the GDS
and flattens every shape outside the database's cells into the top cell,
one layer at a time:

.. code-block:: text

   File "signoff/checks/decks.py", line 185, in __init__
     loose[layer].insert(shapes)
   File "signoff/checks/decks.py", line 250, in departures
   File "signoff/checks/decks.py", line 291, in _is_the_database
   File "signoff/checks/decks.py", line 545, in drc

After 38 minutes it was at the 23rd of the GDS's 39 layers. The run was
stopped there, before the comparison of the partition copies that had held
runs 106 and 107. The flattening runs in one call into KLayout that holds
Python's global lock, which is why the other checks of runs 106 and 107
barely moved while the DRC check ran, and why gate simulation, which takes
222 s on its own (``--only`` run of run 107), took 4 hours 5 minutes there.

Where the references come from
------------------------------

The partition cell holds 281,655 direct references (both GDS files agree):

.. list-table::
   :header-rows: 1

   * - Cells
     - References
   * - routing vias, as via cells
     - 226,022
   * - fill cells
     - 28,620
   * - logic cells
     - 25,748
   * - tie cells
     - 1,141
   * - antenna diodes
     - 119
   * - SRAMs
     - 5

The DEF's 55,633 components, which the partition's LVS counts, are the fill,
logic, tie and antenna cells and the SRAMs. The 226,022 vias are wiring, not
instances.

The time, however, comes from below the partition cell. Flattened, the
partition cell in the router-streamed top GDS held 80.2 million references
to SRAM sub-cells and vias and 9.7 million SRAM building blocks, against
1.17 million and 0.24 million in the partition's own GDS
(``scripts/gds_compare.py``). The whole top held 412 million. Run 109
gives the cause.
