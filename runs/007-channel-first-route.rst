007 Channel, first routed layout
================================

The partition ran from synthesis to a streamed layout with its views, with
the outline rule of run 005 and the tree of run 006. Each step after the
tree is a stage of its own: global route with antenna repair, detailed route
on Metal2 to Metal5, repair on extracted routes, plain fill, the final
database with its netlist, SPEF and SDC, the GDS, and a timing view for each
corner from a session of its own. The whole flow takes about a minute on four
threads. The figures below are from the last run, on the RTL of 22,498 cells
and 2,987 registers, whose core came out at 890.40 x 1534.68 um.

Before global routing every input gets an ``sg13g2_antennanp`` one row above
its pin (119 diodes), because the top sees the partition through an abstract
without antenna values.

Global route
------------

With capacity cut by 65% on Metal2, 50% on Metal3 and 15% above, the router
stopped after six extra rounds with every remaining excess on a gcell edge
that still has free tracks. The excess sits in the middle of the spine, where
the crossbar to the four banks meets the butterflies.

.. code-block:: text

   [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (518.4, 820.8) (547.2, 849.6) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

On an earlier netlist a cut of 55% on Metal2 halved the excess but did not
end it, and 100 rounds in place of 50 changed nothing, since the router stops
once every excess has free tracks. The detailed router finished with no
violation in five passes, so the cuts were kept, as they save routing time.

Scan inputs
-----------

The first routed run gave the paths from ``scan_in`` four functional cycles
in the layout constraints, like ``scan_en``. Sign-off times them in the
functional mode with one cycle, because the Liberty setup check of ``SCD``
has no condition on ``SCE``. The worst path of the clock's group was
``scan_in[0]`` into ``table_wdata[7]$_DFFE_PP_`` (the first flop of chain 0,
800 um west of its port) with 0.499 ns. The scan inputs now keep their
functional budget in layout too, so the flow repairs those paths on the
budget that sign-off uses.

Scan enable tree
----------------

``scan_en`` has no input delay in either mode's constraints, since it is
static in both, so layout left it untimed and design repair buffered it for
slew and fanout alone. It reached its test enables through up to 47 buffers
in a row, a chain rather than a tree. The layout constraints now give
``scan_en`` and ``scan_mode`` one functional cycle from the mean arrival, and
repair builds a tree. In the last run it reaches 3,476 test enables over 630
nets, 3 to 16 levels deep, none over a fanout of 8.

Repair on routes
----------------

Extraction after detailed routing read hold about 0.05 ns worse than the
global route estimate. Repair on the routed layout kept the 0.1 ns hold
margin of the earlier steps with 320 hold buffers, rerouted and extracted
again.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 0.526, total 0.000, hold slack 0.047, pins at or over limits 2.
   [INFO RCX-0911] Round 1 kept: setup slack 0.526, total 0.000, hold slack 0.110, pins at or over limits 2.
   [INFO RCX-0911] Round 2 kept: setup slack 0.526, total 0.000, hold slack 0.110, pins at or over limits 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Router violations
   * - placement (ideal clocks)
     - 0.228
     - -0.680
     - \-
   * - clock tree and repair
     - 0.550
     - 0.101
     - \-
   * - global route and repair
     - 0.549
     - 0.100
     - \-
   * - detailed route, extracted
     - 0.526
     - 0.047
     - 0
   * - repair on routes
     - 0.526
     - 0.110
     - 0
   * - sign-off, both modes, three corners
     - 0.491
     - 0.092
     - \-

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 45 s
   PASS  slack        42 of 42 items passed, 45 s
   PASS  clocks       10 of 10 items passed, 76 s
   figures: period_ns=7.8125 setup_slack_ns=0.49122 hold_slack_ns=0.092412
   clock_skew_ns=0.153 port_skew_ns=0.091 clock_slew_ps=66.9 clock_latency_ns=1.486

The worst setup path runs from the input ``cfg_valid`` into
``cfg_valid_q$_DFF_PN0_`` at the slow corner. The worst hold path runs from
``table_wdata[7]$_DFFE_PP_`` into ``u_twiddle.u_macro`` at the fast corner.
No RTL path misses timing.

The layout, constraint and logic checks of sign-off passed on the same
layout: placement, macros, grid, routing, antenna, structure, equiv, rtl,
crossings, sdc, constrained, exceptions, corners and parasitics. The rtl check
rests 396 of 10,407 compare points (products of ``u_readout``) on random
runs, as it says.

The GDS is streamed by the router from the final database with the
platform's layer map, the cells' GDS of the platform and the SRAMs' GDS of
the PDK. Sign-off's decks held it to the database and passed, with the SRAMs
taken as the kit's black boxes and density not checked:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 252 s
   PASS  drc          3 of 3 items passed, 489 s

The routed netlist was proved equal to the RTL (mode replace, ``scan_en``
and ``scan_mode`` held at 0, ``scan_out`` left out, the input diodes
ignored) in a few seconds. The same run on a copy of the netlist with one
NAND gate turned into an AND gate failed, as it should.

Area
----

Cells take 425,896 um2, 61.6% of the free core, by the project's floorplan
check. The fill cells are not counted.

Not checked
-----------

* The partition's views are written from the functional constraints, in
  which ``scan_en`` is 0 and ``scan_out`` is false-pathed, so they carry no
  arcs of the shift mode. The top cannot time its shift paths through the
  partition from them.
* Static IR drop, power and the shift of the chains in simulation were not
  run.
