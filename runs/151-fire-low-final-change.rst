151 FIRE_LOW, the change of release 1.4
=======================================

The change of release 1.4 (``eco/fire_low/top.eco``) takes 16 spares of five
islands. Bits 0 and 1 of ``pulse_fire`` put their exclusive OR and a spare
buffer after the output buffer, so their fire flops' nets keep their
wiring and a buffer still drives each port, and bits 2 and 3 put theirs in
island ``r0c11`` ahead of the output buffer. The stage routes the 36
touched nets on Metal2 to Metal4 with every other net held.

.. code-block:: text

   make THREADS=4 eco-checks-fire-low
   nets: 36 touched, wires taken off
   held: 30710 untouched nets kept as fixed shapes while routing
   placement: 60586 cells, none added, removed, moved or changed
   checks: router violations 0, antenna violations 0, wiring faults 0
   other nets with changed wiring: 0 of 30710, 0.0 um of wire taken off or added
   special nets: same
   BASE LAYERS SAME: 0 base and 10 metal or via layers of 39 differ between
       build/xta_top/6_final.gds and build/fire_low/metal_eco/7_eco.gds in xta_top

The antenna check after the route found no violation on any net, so the
second antenna pass had nothing to cure (it ran once, in run 144). The
layers that differ are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
Metal5, TopVia1 and TopMetal1. The new wires lie on Metal2 to Metal4 (with
Via1 for pin access), and Via4 to TopMetal1 differ where the old wires of
``net6599`` and ``net6600`` were taken off. Metal1, TopVia2, TopMetal2 and
every base layer are the same.

The equivalence with the patched RTL passed, and the faulty change with the
register's scan enable and scan data swapped failed it:

.. code-block:: text

   make THREADS=4 equivalence-fire-low         exit 0, equivalent, registers free, scan_en and scan_mode at 0
   make THREADS=4 check-fire-low-cases
   check-fire-low-cases: swapped scan pins fail the equivalence as expected (exit 2)

The faulty case ends with no answer (exit 2), because no relation between
the two designs' registers is found, which fails the job as a difference
would.

Sign-off's timing of the changed top (``--only timing,layout``) passed
every item. Against release 1.3's release run (run 142), 12 endpoints at the
slow corner of ``func`` moved by more than 0.02 ns with no changed net on
their paths, the worst ``bin_im_in[2][7]`` by -0.100 ns, whose path net
``_00199_`` runs beside the new ``fire_low_status`` for 167 um within 1 um.
These stay a listed miss of the 0.02 ns goal.

.. code-block:: text

   func/slow_1p08V_125C: 19915 endpoints in both runs, 217 moved by more than 0.02 ns on paths
       that can touch a changed net, 12 moved without
     changed  max output setup  pulse_fire[3]   3.022 ->  2.201 (-0.821) from u_sequencer.pulse_fire[3]$_DFF_PP0_/Q
     changed  max setup  u_result.reply_word0[3]$_DFFE_PP0P_/D   3.596 -> 2.955 (-0.641)
   FAIL  max setup bin_im_in[2][7]$_DFFE_PP_/D: 5.949 -> 5.848 (-0.100) with no changed net on its paths
   func/fast_1p32V_m40C: ... 69 moved ... on paths that can touch a changed net, 2 moved without
   shift/slow_1p08V_125C: ... 201 ... 14 moved without
   shift/fast_1p32V_m40C: ... 65 ... 2 moved without

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 142)
     - Run 151
   * - setup, func slow / fast (sign-off)
     - +0.555 / +2.642 ns
     - +0.555 / +2.641 ns
   * - hold, func fast / slow (sign-off)
     - +0.114 / +0.371 ns
     - +0.114 / +0.371 ns
   * - setup, shift slow / fast (sign-off)
     - +3.786 / +6.293 ns
     - +3.786 / +6.293 ns
   * - ``pulse_fire`` output setup, slow corner, bits 0 to 3
     - +2.911, +2.794, +3.071, +3.022 ns
     - +2.481, +2.335, +2.507, +2.201 ns
   * - ``u_result.reply_word0[3]`` setup, slow corner
     - +3.596 ns
     - +2.955 ns
   * - flat timing, func slow setup / fast hold, shift slow setup
     - +0.350 / +0.091 / +3.756 ns
     - +0.350 / +0.091 / +3.755 ns
   * - power by ``make power-ratios``: idle / single / full load
     - 5.400 / 18.826 / 88.815 mW
     - 5.400 / 18.826 / 88.815 mW
   * - IR drop at the full-load window (sign-off)
     - 0.47%
     - 0.47%
   * - core_clk mean insertion / skew, slow (sign-off)
     - 2.207 / 0.280 ns
     - 2.207 / 0.280 ns
   * - nets routed again / cells added, removed, moved, resized
     - \-
     - 36 / 0, 0, 0, 0

The project's checks on the changed netlist and layout (``make
checks-fire-low``): scan shift passed through all 20 chains (lengths as in
release 1.3, 259 spare flops off the chains, the FIRE_LOW register among
them), the four-state simulations of the patched RTL and of the changed
netlist passed, ``make check-reset-start`` passed three seeds on the patched
synthesis and on the changed netlist, and the IR map gave 0.452% at the top.
The reset check first stopped on a missing cell model, because its script
read the models from the default folder alone; it now takes them from the
check's own folder.

Not run on this layout here: the kit's stricter antenna deck on the top's GDS
(no new wire reaches a partition pin).
