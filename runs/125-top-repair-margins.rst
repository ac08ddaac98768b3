125 Repair margins of the top
=============================

With the reset trees of run 124 and the tag delay line written as three
registers, the top's sign-off timing (``signoff run signoff/xta_top.toml
--only slack``) read +0.310 ns of setup against +0.409 ns in release 1.1.
The worst path runs from the converter input ``adc_pair3[25]`` through the
remote trigger's comparator (22 cells, 3.1 ns) to ``g_pair[3].half_q[2]``,
whose clock arrives 0.35 ns before the mean arrival that the input budget
counts from. Release 1.1's worst path was the same comparator of pair 2
(+0.409 ns), so the loss is placement's variation on a path that the repair
after the clock tree aimed only 0.25 ns above. The repair margin after the
clock tree was raised, one layout each, and each was timed by sign-off:

.. list-table:: Top, sign-off slack at the slow and fast corners (ns)
   :header-rows: 1

   * - Repair margins, setup / hold
     - Setup
     - Hold
     - Flat hold, fast corner
   * - 0.25 / 0.10 (release 1.1)
     - +0.310
     - +0.085
     - \-
   * - 0.40 / 0.10
     - +0.352
     - +0.119
     - \-
   * - 0.50 / 0.10
     - +0.471
     - +0.068
     - +0.001
   * - 0.50 / 0.15, taken
     - +0.477
     - +0.164
     - +0.108

At a hold margin of 0.10 flat timing found one converter input,
``adc_pair3[15]`` to ``g_pair[3].word[15]``, with 1 ps of hold at the fast
corner. Flat timing counts the input budget from the mean arrival of every
core register, the partitions' included, which lies 0.07 ns from the top's
own mean at the fast corner. A hold margin of 0.15 covers that difference.

Flat timing of the layout taken:

.. code-block:: text

   func  slow_1p08V_125C setup   0.378 hold   0.334
   func  fast_1p32V_m40C setup   2.697 hold   0.108
