011 Channel, first whole sign-off
=================================

The partition's first whole sign-off run failed one check of 28, gate
simulation, and only the run ``reset_both`` from the second random start:

.. code-block:: text

   FAIL  gatesim      18 of 20 items passed, 588 s
         fail synth/test=reset_both: fails from seed2: ... [7536.7 ns] cmd_ready 1 res_valid 0 during a fabric reset

The bench drops the fabric reset a whole number of nanoseconds after an
edge, and with that seed the fall landed in the very time step of the next
fabric edge. The bench's port monitor then read ``cmd_ready`` before the
simulator had applied the reset, so the check, not the design, was at fault.
The monitor now judges the ports in reset only from the edge after the reset
was seen low. The Verilator bench at random starts 1 to 5 then passed.

The second run, on the same layout and RTL, passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS xta_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func
     - +0.455 ns
   * - hold slack, fast corner
     - +0.093 ns
   * - clock skew / port skew
     - 0.128 ns / 0.063 ns
   * - clock slew at typical
     - 66 ps
   * - lines / branches covered
     - 98.8% / 97.8%
   * - mutants caught, all / control
     - 93.3% / 85.0%
   * - power at the full-load window
     - 43.06 mW (22.22 mW of it in the SRAMs)
   * - static IR drop at the partition's pins
     - 0.061% (0.73 mV)
   * - router violations, DRC markers
     - 0, 0

Not checked here: the kit's density rules (not asked for by the run), and
the SRAMs inside, which DRC and LVS take as the kit's black boxes. The IR
drop assumes ideal supplies at the partition's TopMetal1 pins; the top's
run adds its own share.
