149 FIRE_LOW routed below the clock trunk
=========================================

Routed on Metal2 to Metal4, the change left the top's worst setup and hold
as in release 1.3 (+0.5554 and +0.1139 ns against +0.555 and +0.114), and
the endpoints that moved without a changed net on their paths fell from 714
to 76. The largest group, 60 registers of the reference table's write data
and address, gained 0.100 ns:

.. code-block:: text

   FAIL  max setup u_cmd_decode.ref_wr_data[1]$_DFFE_PP0P_/D: 2.072 -> 2.173 (+0.101) with no changed net on its paths
   release 1.3   2    0.062    0.431    0.513    4.463 ^ _19226_/Y (sg13g2_nor2_2)
   run 149       2    0.050    0.356    0.451    4.395 ^ _19226_/Y (sg13g2_nor2_2)

Their common net ``_00836_`` lost 12 fF, because the old route of
``net6597``, the fire flop's net of bit 0, ran beside it for 170 um within
1 um and was routed elsewhere by the change. The next change leaves the
fire flops' nets of bits 0 and 1 as they are and puts the exclusive OR after
the output buffer.

.. list-table::
   :header-rows: 1

   * - Endpoints moved by more than 0.02 ns with no changed net on their paths
     - Run 148
     - Run 149
   * - func, slow / fast
     - 714 / 50
     - 76 / 44
   * - shift, slow / fast
     - 692 / 50
     - 78 / 44

Not run on this layout: decks, function groups and the project's checks.
