112 Top, array bits named as the RTL reader names them: SIGNOFF PASS
===================================================================

Runs 107 and 111 passed the RTL comparison only with the top's three
window-flag registers listed under ``[[retimed]]``. Without that entry the
comparison had failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
         fail registers: 7 of 3955 registers' next states differ from the RTL: first_q[0], first_q[1], first_q[2], first_q[3], phase_q[1] and 2 more
         fail macros: 12 of 1100 macro inputs differ from the RTL: u_channel3/ctl_abort, u_channel3/ctl_first, u_channel3/ctl_phase, ...

Diagnosis
---------

The synthesized netlist kept four registers of each flag with the RTL's
next state: each loads ``win_first`` or ``win_phase`` when ``window_now``
and its partition's mask bit are set, and every ``abort_q`` copy takes
``meas_incomplete | meas_abort``. Nothing was joined, inverted or dropped.
The names were crossed. The RTL declares the flags as unpacked arrays
(``logic phase_q [4]``). Sign-off reads the RTL into one 4-bit vector with
copy 0 in bit 3 (``u_channel0.ctl_phase`` driven by ``phase_q[3]``), while
synthesis named copy 0 ``phase_q[0]``. The comparison pairs registers by name
first, so copy k met copy 3-k. The other crossed one-bit arrays were paired
again by their behaviour, but the ``abort_q`` copies all load the same bit,
so only their names tell them apart, and the ``first_q`` and ``phase_q``
copies were not paired again either. A counterexample for
``u_channel0/ctl_abort`` is ``abort_q[0] = 1`` with ``abort_q[3] = 0``, a
state that the design never reaches.

Fix
---

Synthesis of the top now reads unpacked arrays as bits named the way the
RTL reader names them (commit ``3ff3de9``, in ``tools/``), and the
equivalence reference takes the same naming. The netlist differs only in
names (22,825 cells). The top was laid out again from synthesis (70
seconds), the ``[[retimed]]`` entry was removed, and the whole run was made
with ``--record`` to enter the top's figures in ``runs/signoff.csv``::

    signoff run signoff/xta_top.toml -j 8 --record --out build/signoff/xta_top

.. code-block:: text

   PASS  rtl          7 of 7 items passed
         note: not a full proof: 191 of 13084 compare points rest on 20000 random cycles (u_db.im_cross[10], ...)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS xta_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It took 11 minutes 15 seconds. The equivalence proof of the routed top
passes (``make equivalence-top``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 111
     - Run 112
   * - retimed registers
     - 3
     - 0
   * - setup slack, slow corner (ns)
     - +0.370
     - +0.299
   * - hold slack, worst corner (ns)
     - +0.123
     - +0.082
   * - cell area (um2)
     - 483,880
     - 485,778
   * - power at the full-load window (mW)
     - 178.99
     - 179.31
   * - whole run
     - 11 min 54 s, record missing
     - 11 min 15 s, SIGNOFF PASS

The new layout moved the slack a little, since placement starts from other
names. The 191 points of ``u_db`` that rest on random cycles are the
deconvolution's multiplier cross terms, as in the runs before.
