150 FIRE_LOW after the output buffers
=====================================

With all four exclusive ORs after their output buffers, so that no fire
flop's net was touched, only 12 endpoints moved without a changed net on
their paths (func, slow corner). Sign-off's electrical check then failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: pulse_fire[0],
         pulse_fire[1], pulse_fire[2], pulse_fire[3]

A port must be driven by a buffer. Island ``r0c10``, beside the output
buffers, has the only two spare buffers within reach (``buf2`` and
``buf4``), and the ``buf2`` of ``r0c11`` drives payload bit 3. The next
change keeps bits 0 and 1 after their output buffers with these two spare
buffers driving the ports, and puts bits 2 and 3 ahead of their output
buffers in ``r0c11``.

Not run on this layout: decks, function groups and the project's checks.
