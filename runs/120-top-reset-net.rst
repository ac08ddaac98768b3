120 The core reset net held out of timing-driven placement: shift margin worse
=============================================================================

The final top of release 1.1 (run 119) keeps its functional margin but
gives away shift-mode margin on the path from ``core_rst_n`` to the
recovery checks in the partitions. Flat timing of that layout (``make
flat-timing``):

.. code-block:: text

   func  slow_1p08V_125C setup   0.413 hold   0.226
   shift slow_1p08V_125C setup   1.803 hold   0.226
   func  fast_1p32V_m40C setup   2.652 hold   0.068
   shift fast_1p32V_m40C setup   5.493 hold   0.068

against 0.394, 2.503, 2.594 and 5.749 ns of setup in release 1.0 (run 116).
The shift-mode worst path runs from the port through the scan-mode reset
multiplexer and 17 buffers in series at the top (14 ``rebuffer*``, 3
``load_slew*``), then 9 more cells in ``u_channel3``, to ``u_capture.lane[1]``'s ``RESET_B`` (5.746 ns of
arrival against 7.550 ns). The top's buffers are in ``3_place.def`` already:
the repair inside timing-driven global placement keeps them (9.48% more
area, ``3_place.log``), and it splits the reset net into a chain in which
each stage sheds the sinks nearest to it.

The try
-------

In a worktree at ``a9d0c72`` the net behind the multiplexer (the net of
``u_channel0/core_rst_n``) was set dont-touch for global placement and
released after it, so that design repair would buffer it instead. Both
levels were laid out with four threads and timed flat the same way:

.. code-block:: text

   top, after the repair on routes: setup 0.451, hold 0.119 (run 119: 0.410, 0.114)
   func  slow_1p08V_125C setup   0.353 hold   0.301
   shift slow_1p08V_125C setup   0.786 hold   0.301
   func  fast_1p32V_m40C setup   2.707 hold   0.093
   shift fast_1p32V_m40C setup   5.141 hold   0.093

Design repair builds a chain as well: 17 ``load_slew*`` buffers in series
behind two ``rebuffer*``, and the reset arrives 1.0 ns later. The flat
functional slack falls by 0.060 ns. The change was not taken.

Decision
--------

The main flow stays as committed. The shift-mode loss stands as an open
item with this cause: neither the placer's repair nor design repair builds
the core reset net as a tree. A tree built on purpose for that net (the way
the clock tree is built) or a reset buffer per partition in the RTL would
answer it; neither was tried in this release.
