104 Top, outline under 7 mm2
============================

Run 103 left the die at 7.073 mm2, 1% over the requirement. Two causes were
read off the floorplan log:

* The partition's ``adc_data`` pins started 431 um from its west edge, so
  the slot west of the first converter corridor was 36 um too narrow for an
  SRAM with its halos, and the row of partitions moved east by a 35.52 um pad.
* The channels between partitions were 40 um, twice the SRAM halo, although
  they carry only the TopMetal2 straps.

The partition now places its configuration pins first and ``adc_data``
after them, which puts the first converter pin about 115 um further east.
The channels are set to 30 um on their own setting, apart from the SRAM halo.

.. code-block:: text

   before  OUTLINE die 3765.12 x 1878.66 um (7.073 mm2, 2.00:1), strip 328.86 um, west pad 35.52 um
   after   OUTLINE die 3699.84 x 1882.44 um (6.965 mm2, 1.97:1), strip 332.64 um, west pad 0.00 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 103
     - This run
   * - die (mm2)
     - 7.073
     - 6.965
   * - channels (um)
     - 40
     - 30
   * - top setup after repair on routes (ns)
     - +0.298
     - +0.319
   * - top hold after repair on routes (ns)
     - +0.142
     - +0.139
   * - partition setup / hold (ns)
     - +0.491 / +0.092
     - +0.507 / +0.113

The project's floorplan check passes at both levels (partition 61.4%, top
64.2% utilization, channels 30 um with no cells). Both levels' scan chains
now end on flops with a design reset, and the four-state run of the routed
netlists reads every ``scan_out`` known after reset. The slack figures are
the flow's own, not sign-off's.
