145 FIRE_LOW testbench and its cross-check
==========================================

The testbench patch for FIRE_LOW (``eco/fire_low/tb.patch``) adds a phase to
the ``commands``, ``remote``, ``reset_core`` and ``reset_fab`` runs and makes
the pulse monitor and every status check follow the expected level
(Verification, section Release 1.4 testbench). The run list is the twelve
runs of release 1.3.

We ran the bench on the patched RTL and then the cross-check:

.. code-block:: text

   signoff run signoff/xta_top_fire_low.toml -j 4 --only design,bench --out build/so_bench
   PASS  bench        16 of 16 items passed

   make THREADS=4 check-fire-low-bench
   release RTL, patched bench   test=commands    expected fail got fail  ok: ... FIRE_LOW written 1: pulse_fire 0000 still at FIRE_LOW 0 after the reply to a STATUS sent behind the write of FIRE_LOW = 1
   release RTL, patched bench   test=remote      expected fail got fail  ok: ... remote at FIRE_LOW 1: pulse_fire 0000 still at FIRE_LOW 0 ...
   release RTL, patched bench   test=reset_core  expected fail got fail  ok: ... FIRE_LOW 1 before a core reset: pulse_fire 0000 still at FIRE_LOW 0 ...
   release RTL, patched bench   test=reset_fab   expected fail got fail  ok: ... FIRE_LOW 1 before a fabric reset: pulse_fire 0000 still at FIRE_LOW 0 ...
   fire-low bench: 24 passed, 0 failed

The other eight runs of the patched bench pass on release 1.3's RTL, with
status word 0 bit 3 checked as 0 throughout, and all twelve runs of release
1.3's bench pass on the patched RTL. In the patched RTL ``pulse_fire`` takes
its new level 5 core cycles after the value word is taken at the command
port (4 cycles for the first word after a core reset).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 bench, patched RTL
     - Patched bench, patched RTL
   * - runs passing
     - 12 of 12
     - 12 of 12
   * - simulated time of ``commands``, ``remote``, ``reset_core``, ``reset_fab``
     - 155, 178, 406, 342 us
     - 394, 272, 444, 419 us
   * - simulation time of all runs (sign-off's ``rtl_simulation_s``, limit 40 s)
     - 17.3 s, and 18.3 s in the cross-check
     - 16.1 s, and 18.0 s in run 146, with other work on the machine

The cross-check was seen to fail on two bad inputs. With the release bench
in place of the patched one (``FIRE_LOW_BENCH_FLAGS="--patched-bench tb
--out build/fire_low_bench_unpatched"``) the four runs pass on the release
RTL and the target fails with 20 passed, 4 failed. With a sign-off command
that writes no report (``--signoff /bin/false``) it fails on both missing
reports.

On the release RTL each changed run stops at its first FIRE_LOW check, so
the later checks were not seen to fail there. We probed them on a scratch
copy of the bench under ``build/bench_faults``, not committed, in which one
expectation at a time was made wrong. Each run then failed in the check
meant for it: FIRE_LOW kept through a core reset ("pulse_fire 0000 is not
one-hot at FIRE_LOW 1"), cleared by a fabric reset ("pulse_fire 1111 is not
one-hot at FIRE_LOW 0"), a refused write taken as accepted ("shot 2 fired
with pulse_fire 0010 before the write of FIRE_LOW = 1 took effect"), status
bit 3 expected inverted in the commands and remote runs, and a shot at
FIRE_LOW 1 expected on the wrong pair ("pulse_fire 1101 at FIRE_LOW 1,
driven pair is 1").
