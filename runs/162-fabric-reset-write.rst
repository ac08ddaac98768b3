162 Fabric reset across a CONTROL write
=======================================

The design review left open whether a fabric reset in the middle of a
REG_WRITE of CONTROL changes FIRE_LOW (row F11). The specification says that
the write took effect if its payload word had reached the core side before
the reset. We ran the new unit bench of the whole top's RTL (Verification,
section Fabric reset across a CONTROL write) at commit ``ad4d790``:

.. code-block:: text

   make THREADS=4 check-fabric-reset-write
   reset 1.25 ns after the edge   0 to 1 dropped/written   1 to 0 dropped/written
     offset  2                       25   0                25   0
     offset  3                        7  18                 7  18
     offset  4                        0  25                 0  25
     offset 3 dropped with the first core edge 5.781 to 7.656 ns after the payload's take
     offset 3 written with the first core edge 0.156 to 5.469 ns after the payload's take
   reset 8.75 ns after the edge   0 to 1 dropped/written   1 to 0 dropped/written
     offset  2                       15  10                15  10
     offset 2 dropped with the first core edge 3.281 to 7.656 ns after the payload's take
     offset 2 written with the first core edge 0.156 to 2.969 ns after the payload's take
   0 to 1: 97 writes dropped with the payload word taken, 79 written after the assertion
   1 to 0: 97 writes dropped with the payload word taken, 79 written after the assertion
   900 cases, 0 free, 0 failed, checker takes core edge 3, 0 errors
   BENCH PASS

Every outcome was the one that the rule gives when the payload word reaches
the core side at the third core edge after the port takes it. At 1.25 ns
after edge 3 the reset falls 21.25 ns after the take, and that edge comes
before it when the first core edge follows the take by less than 5.625 ns.
The boundary between 5.469 and 5.781 ns is that one. At 8.75 ns after edge
2 the margin is 18.75 ns, and the boundary lies between 2.969 and 3.281 ns,
around the 3.125 ns that the rule gives. In 79 cases of each direction the
write reached the register after the reset was asserted, and in 97 the
port had taken the payload word but the write was dropped. No port took a
word in reset, every first STATUS was served within 8 fabric cycles, and
``pulse_fire`` never left its two idle levels.

The faulty inputs (``make THREADS=4 check-fabric-reset-write-cases``) all
failed with their expected lines:

.. list-table::
   :header-rows: 1

   * - Case
     - Failed cases of 900
     - First line
   * - ``fire_low_no_clear``
     - 647
     - ``after the core reset status word 0 is 00000008 and pulse_fire 1111``
   * - ``fire_low_late``
     - 72
     - ``write dropped, expected written``
   * - ``write_after_reset_seen``
     - 72
     - ``write written, expected dropped``
   * - ``ready_in_reset``
     - 900
     - ``cmd_ready high while the fabric logic is in reset``
   * - ``rule_early`` (second core edge)
     - 72
     - ``write dropped, expected written``
   * - ``rule_late`` (fourth core edge)
     - 72
     - ``write written, expected dropped``

The main run took 13 s with its build, the cases 70 s with six builds,
both in ``build/`` of the worktree. With the free band widened from 0.1 to
0.2 ns (``+guard_ns=0.2``) 56 cases fell in it and the run passed. Not run:
netlists, resets longer than the minimum and writes during a measurement.
