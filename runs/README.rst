Runs
====

Each row is one run of the flow at one level. Slack is setup at the slow
corner (slow_1p08V_125C) with 5% OCV and the clock's setup uncertainty, hold
is at the worse of the slow and fast corners, and area is standard-cell area
with the utilization as the project defines it (cells over the core less
macros and their halos). Figures before the clock tree use ideal clocks and
estimated wires. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `001 <001-channel-first-synthesis.rst>`_
     - channel
     - synthesis
     - 0.006 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 412,040 um2, 28,423 cells
   * - `002 <002-channel-floorplan.rst>`_
     - channel
     - floorplan and grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - 61.9% of 665,453 um2
   * - `003 <003-channel-placement.rst>`_
     - channel
     - detailed placement
     - 0.478
     - 0
     - -0.785 (no hold repair yet)
     - \-
     - \-
     - 430,994 um2, 64.8%
   * - `004 <004-channel-first-clock-tree.rst>`_
     - channel
     - clock tree and repair
     - 0.379
     - 0
     - 0.100
     - \-
     - \-
     - 446,221 um2, 67.1%
