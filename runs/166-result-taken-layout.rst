166 The result port's last-word flag laid out: command port flag, core trunk and converter inputs
===================================================================================================

The top's RTL with the result port's last-word flag (commit ``2819821``:
``res_taken`` in ``xta_fab_if``, which the fabric reset keeps, read by the
packet builder through ``u_res_taken_sync``) was laid out with release 1.3's
partition (GDS ``2998e41e``, rebuilt byte for byte) by ``make THREADS=4
final-top``, three times, each in about 2.5 minutes. The clock figures come
from ``make clock-report`` at the slow corner, the delays from
``core_rst_n`` from ``make reset-to-fire``, and the converter input slacks
from the static timer on the final layout with sign-off's scaling of the
parasitics (x1.12 slow, x0.88 fast) and the functional constraints.

First layout: the flow of release 1.6
-------------------------------------

.. code-block:: text

   core_clk mean insertion, slow: 2.120 ns
   FAIL: reset_to_fire slow_1p08V_125C cmd_ready latest 2.152 ns over 2.0 ns

The flag that closes the command port (``u_core_alive_sync``) now also
clears the last-word flag and still gates the command FIFO's write. Placement
keeps the flag at the ``cmd_ready`` pin, so these loads stand out in the
fabric logic, and wired straight to the flag they slowed its output to about
1 ns. ``cmd_ready`` fell 2.152 ns after ``core_rst_n`` at the slow corner,
over its bound of 2 ns.

Second layout: a buffer for the far loads at placement
------------------------------------------------------

A buffer beside the flag took every load but the ``cmd_ready`` gate, put in
by placement. ``cmd_ready`` fell 1.285 ns after ``core_rst_n``, but
``core_clk``'s mean insertion rose to 2.145 ns: with one cell more the tree
builder placed its top-level branches differently and the top's registers
came up to 0.07 ns later. The tree builder's own useful-skew setting moved
nothing, since it reported the tree as balanced.

Third layout: the buffer once the tree stands
---------------------------------------------

The same buffer, put in by the clock tree step after the tree and the SRAMs'
lead (``flow/top/cts.tcl``, section COMMAND PORT FLAG LOADS, commit
``138661c``), left the tree builder's input as in the first layout:

.. code-block:: text

   slow  core_clk flops  top          3377  min  2.078  mean  2.179  max  2.263  skew  0.185
   slow  core_clk flops  partitions  11948  min  2.030  mean  2.119  max  2.223  skew  0.193
   slow  core_clk flops  all         15325  min  2.030  mean  2.132  max  2.263  skew  0.233
   slow  slow_1p08V_125C cmd_ready      earliest   1.383 latest   1.535 ns  (limit 2.0)
   fast  fast_1p32V_m40C cmd_ready      earliest   0.495 latest   0.549 ns  (limit 2.0)

The repair on routes ended at +0.753 ns of setup and +0.150 ns of hold, and a
sign-off run of the slack checks alone read +0.751 and +0.130 ns. The core
trunk's root net, from the root inverter at the ``core_clk`` pin to the
centre stage, carries 76.8 fF here. In release 1.6's layout the router took
it on a detour up to y = 99 um, for 89 fF, and with heavier branch nets the
trunk reached the partitions later, which raised release 1.6's mean to
2.174 ns.

The timer then read two converter inputs below their target of +2.0 ns:

.. code-block:: text

   g_pair[0].u_input.word[10]$_DFF_P_/D    1.929 (MET)   from adc_pair0[10]
   g_pair[0].u_input.word[22]$_DFF_P_/D    1.942 (MET)   from adc_pair0[22]

Every converter port's buffer is a delay cell: hold at the fast corner needs
about 1 ns from each port to its register, and the tree step's hold repair
resizes the port buffer first. For these two the register stands 130 um
from the port, and the delay cell drove the 0.047 pF wire in 0.84 ns at the
slow corner, against 0.62 ns for its neighbours.

Fix
---

The repair on routes now ends with a step for the converter inputs
(``flow/top/converter_inputs.tcl``, commits ``83a6609`` and ``2eb0b78``): each
input below 2.10 ns by the flow's own reading (which read these two 0.04 ns
above the timer) has its port's delay cell made an ``sg13g2_buf_2``, if hold
at the fast corner stays at or above the hold margin of 0.15 ns, and only
the two nets at the cell are routed again, every other net held as fixed
shapes.

.. code-block:: text

   converter inputs: adc_pair0[22] input6907 sg13g2_dlygate4sd3_1 -> sg13g2_buf_2, setup 1.980 -> 2.655 ns, hold 0.495 -> 0.241 ns
   converter inputs: adc_pair0[10] input6894 sg13g2_dlygate4sd3_1 -> sg13g2_buf_2, setup 1.968 -> 2.653 ns, hold 0.498 -> 0.242 ns
   converter inputs: 2 port cells changed, 0 below the target left
   converter inputs: 4 nets routed again, 28288 held as fixed shapes
   after the converter inputs: setup 0.753 ns, hold 0.150 ns, limits missed: slew 0, capacitance 0, fanout 0

With a target of 2.25 ns the step would also have taken eleven inputs at
2.17 to 2.24 ns, and it put each back, since hold would have fallen to 0.127
to 0.147 ns. The timer now reads +2.128 ns of setup at the worst converter
input (``adc_pair0[30]``) and +0.207 ns of hold at the fast corner
(``adc_pair2[40]``), and ``core_clk``'s mean insertion is still 2.132 ns. The
top's GDS went from ``b246000c`` to ``7c3fcdc1``, and a clean clone rebuilt
both byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 164)
     - First
     - Second
     - Third, with the converter step
   * - ``core_clk`` mean insertion, slow
     - 2.174 ns
     - 2.120 ns
     - 2.145 ns
     - 2.132 ns
   * - ``core_rst_n`` to ``cmd_ready``, latest, slow
     - 1.303 ns
     - 2.152 ns
     - 1.285 ns
     - 1.535 ns
   * - worst converter input setup, slow (timer)
     - +2.544 ns
     - not read
     - not read
     - +1.929 ns, then +2.128 ns

Not run on the first two layouts: the sign-off command, since the bound on
``cmd_ready`` and the mean insertion decided them.
