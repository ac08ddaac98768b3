124 Reset nets built as trees
=============================

Nets that reach 64 asynchronous clears or more are now found before global
placement. Once the clears stand, the placer's buffers on them are removed
and each net is rebuilt by halving its sinks along the longer side of their
box until a group holds eight, with a buffer at the centre of each group
(``flow/reset_tree.tcl``):

.. code-block:: text

   reset tree: core_rst_n, 241 sinks, 36 buffers in 2 levels, 50 buffers of placement removed
   reset tree: _00612_, 1066 sinks, 206 buffers in 3 levels, 212 buffers of placement removed
   reset tree: _00680_, 157 sinks, 36 buffers in 2 levels, 35 buffers of placement removed

The first net is the partition's reset pin, the second the top's core
registers behind ``u_core_reset_stage`` and the third the fabric reset.
Three layouts were needed, each judged by flat timing:

* With the trees left open to later repair, shift-mode setup rose only to
  +2.602 ns. The path showed five buffers of the first level in series with
  repair's ``rebuffer`` and ``fanout`` cells between them: repair had folded
  the tree back into a chain. Functional setup fell to +0.230 ns on a path of
  the command decoder whose nets the flow reads with 12% less capacitance
  than sign-off does (+0.488 ns in the flow's own final report).
* Aiming the top's repair on routes at 0.75 ns and letting it spend area
  raised that path only to +0.258 ns.
* With the trees' nets held from later repair, the next layout gave the
  figures below. The repair settings of the second try stay.

.. code-block:: text

   func  slow_1p08V_125C setup   0.377 hold   0.232
   shift slow_1p08V_125C setup   3.791 hold   0.232
   func  fast_1p32V_m40C setup   2.595 hold   0.046

.. list-table:: Flat timing (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 116)
     - Release 1.1 (run 119)
     - Trees open to repair
     - Trees held
   * - func setup, slow
     - +0.394
     - +0.413
     - +0.230
     - +0.377
   * - shift setup, slow
     - +2.503
     - +1.803
     - +2.602
     - +3.791
   * - func hold, fast
     - +0.103
     - +0.068
     - \-
     - +0.046

Shift-mode setup is back above release 1.0 by 1.29 ns. Functional setup is
0.036 ns and fast hold 0.022 ns below release 1.1, both within the 0.05 ns
that this release may lose. The worst functional path is the same kind of
command decoder path, whose slack moves by about 0.15 ns from one placement
to the next.
