012 Channel, whole sign-off with the extended bench
===================================================

The partition's whole sign-off run was repeated at commit ``81adb87``, on the
same RTL (freeze ``75e171e``) and layout as run 011, after the testbench had
gained four checks: the core clock held under command traffic, an ABORT in the
transforms followed at once by a new START, the bound on the first shot's
latency after START, and the ``cancel`` case. Command::

    signoff run signoff/xta_channel.toml -j 4 --record --out build/signoff/xta_channel

It passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
         note: density was not checked
   PASS  bench        13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   SIGNOFF PASS xta_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func / shift
     - +0.455 ns / +19.969 ns
   * - hold slack, worst (fast corner, shift)
     - +0.093 ns
   * - clock skew / port skew / clock slew at typical
     - 0.128 ns / 0.063 ns / 66 ps
   * - lines / branches covered
     - 98.8% (682 of 690) / 97.8% (225 of 230)
   * - mutants caught, all / control
     - 93.3% (28 of 30) / 85.0% (17 of 20)
   * - power at the full-load window, typical
     - 43.06 mW (22.22 mW in the SRAMs)
   * - static IR drop at the partition's pins
     - 0.061% (0.73 mV)
   * - router violations, DRC markers, LVS
     - 0, 0, match (55,633 instances, 27,298 nets, 169 ports)

The figures equal run 011's: the bench's new checks change neither the
workload's windows nor the layout. The partition's draw of mutants is the
same as before, and its survivors are those listed in the verification
document. Not checked here: the kit's density rules, and the SRAMs inside,
which DRC and LVS take as the kit's black boxes.
